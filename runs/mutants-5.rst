==================================================
Mutants 5, the survivors of the final revision
==================================================

The final revision is the base RTL of the second freeze with the ECO 1 and ECO 2
patches applied, built by ``make eco2-src`` in ``build/eco2/src`` on commit
9cc00b3. Its mutant check was run with ``signoff run signoff/fbd_eco2.toml
--only lock,design,bench,coverage,mutants -j 3 --out build/signoff/mut-eco2``.
The 12 bench runs passed, and the check caught 29 of 30 mutants over all modules
and 19 of 20 in control logic (96.7% and 95.0%), as in run mutants-4. The tool
judged two mutants of the first draw and one of the second equivalent. The two
survivors change the same expressions as base survivors 18 and 108 (paths
shortened)::

    PASS  mutants      2 of 2 items passed, 401 s
            note: survivor 18 (all): build/eco2/src/rtl/fbd_burst_buffer.sv:778: reg_port.core_reset stuck at 0 as the condition of 'if (core_reset) begin', in the logic of burst_buffer.read_enable
            note: survivor 110 (control): build/eco2/src/rtl/fbd_lane_dispatch.sv:388: lane_dispatch.zero_send[3] inverted as the condition of 'if (zero_send[c]) begin', in the logic of lane_dispatch.zero_row

Both are now proved unobservable on the final revision's sources by
``scripts/mutant_equiv.sh``, with the same methods as base 18 and 108.

Script change
=============

The script's one-copy models did not elaborate on the final sources. ECO 2 adds
the ``tile_count`` output to the burst buffer and the ``kill_active`` and
``kill_slot`` inputs to the lane dispatch, and ECO 1 adds the ``zero_constant``
output to the lane dispatch. The pair modules connect by ``.*``, which needs a
signal of every port's name.

The script now takes ``--rtl DIR``, the RTL folder that the copies are made
from (``rtl`` by default, so the base cases run as before). A run on another
folder works in its own folder, ``build/mutant_equiv/eco2`` for
``build/eco2/src/rtl``. Both pair modules declare the new signals. The kill
inputs are free inputs of the pair, which covers every pattern of kills the
pixel side can give. On the base sources these signals meet no port and stay
unconnected. Cases ``110`` and ``110-channel0`` are the final revision's names
for cases ``108`` and ``108-channel0``.

Final revision
==============

The reads that the proofs rest on were read again in the final RTL and have not
changed. ``read_enable`` drives only the enable pins of the four macros,
``memory_data`` is read only by the read register, and ``read_data`` only by
the header parser's ``arriving_rows`` (stored under ``header_valid``) and the
aligner's ``window_input`` (stored under ``window_load``). ``zero_row`` is read
only by the bank write's zero queue under ``zero_valid``. ECO 1's constant
alpha reaches the lane dispatch as an entry without planes, and ECO 2's kill
turns an entry into one without planes before it enters the queue. Both change
only which entries take the direct path. The proof of 110 has the final
revision's aligner and lane dispatch with the kill free, so it covers both.

.. list-table::
   :header-rows: 1
   :widths: 16 12 30 26 16

   * - Mutant
     - Revision
     - Method
     - Result
     - Time
   * - 18
     - final
     - ``--rtl build/eco2/src/rtl 18``, read register flags (PDR)
     - PASS
     - 10 s
   * - 18
     - final
     - ``18-header``, flags set at header reads
     - FAIL, ``parser_waits`` at step 7
     - 6 s
   * - 18
     - final
     - ``18-payload``, flags set at payload reads
     - FAIL, ``window_waits`` at step 10
     - 15 s
   * - 110
     - final
     - ``--rtl build/eco2/src/rtl 110``, shadow of ``zero_row[3]`` (PDR)
     - PASS
     - 35 s
   * - 110
     - final
     - ``110-channel0``, shadow loaded at channel 0's sends
     - FAIL, ``shadow_agrees`` at step 6
     - 3 s
   * - 18
     - base
     - ``18``
     - PASS
     - 18 s
   * - 18
     - base
     - ``18-header`` and ``18-payload``
     - FAIL at steps 7 and 11
     - 5 s and 11 s
   * - 108
     - base
     - ``108``
     - PASS
     - 27 s
   * - 108
     - base
     - ``108-channel0``
     - FAIL at step 15
     - 3 s
   * - 109
     - base
     - ``109-shadow`` (k-induction)
     - PASS
     - 2 s
   * - 109
     - base
     - ``109-peek`` and ``109-never``
     - FAIL at steps 5 and 8
     - 1 s and 15 s

Times are the script's wall time with up to three cases running side by side,
and every case was given 600 s (final) or 300 s (base). From
``mutant-equiv-eco2-18.log`` and ``mutant-equiv-eco2-110.log`` in this folder::

    SBY  8:08:27 [build/mutant_equiv/eco2/18/proof] summary: engine_0 (abc pdr) returned PASS
    SBY  8:08:27 [build/mutant_equiv/eco2/18/proof] DONE (PASS, rc=0)
    SBY  8:08:53 [build/mutant_equiv/eco2/110/proof] summary: engine_0 (abc pdr) returned PASS
    SBY  8:08:53 [build/mutant_equiv/eco2/110/proof] DONE (PASS, rc=0)

and from ``mutant-equiv-eco2-110-channel0.log``::

    summary:   failed assertion pair.\lane_dispatch.shadow_agrees at build/mutant_equiv/eco2/110-channel0/fbd_lane_dispatch.sv:412.7-412.57 step 6

The logs of the final revision's five cases are ``mutant-equiv-eco2-*.log``,
with the paths shortened as in the earlier logs. The base cases were run again
after the change with the same verdicts as in run mutants-4. Their logs were not
kept, so the logs of mutants-4 stay. The counterexamples of ``108-channel0``
(step 15, step 12 before) and ``109-never`` (step 8, step 7 before) are other
traces of PDR.

Open
====

* The tool does not read the proofs, so its report still lists 18 and 110 as
  survivors of the final revision.
* The lists of reads are made by reading the RTL and are not checked by a tool.
  Proof 18 holds with ``scan_en`` low.
* The miter case ``109`` was not run, as in run mutants-4.
