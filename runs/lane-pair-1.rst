==================================================
Lane pair 1, the stream term's arbitration margin
==================================================

Two well-formed tiles sent back to back at an idle block, with ``pixel_ready`` high, took 32
cycles from the second tile's last beat to its first pixel beat at L = 20, in the RTL and in the
model (pair 0 of ``LANE_PAIRS`` in ``model/selftest.py``). Random streams found a second pair
(pair 1) that took 32 cycles at L = 15 to 17. The runs below were made on the RTL and model of
commit 6bfed31 and on a copy of the tree before it.

Cause
=====

The second tile's last beat of pair 0 was let in when S stood at its limit of 10, so S + 22 = 32
predicted the first pixel beat 31 cycles later. The lane term read 29 and did not decide. The
second tile's row 0 Cg segment started on its lanes three cycles after the subblock stream
delivered it, so the lanes did not hold it. Its result entered the queue of group bus 2 while the
output still waited for the first tile's row 7, so it was not urgent, and it queued behind a row
3 alpha result that waited three cycles for the alpha bank. It reached its bank in cycle 47
instead of 43. F had the arbitration margin A = 2 for this window and S had none. A lane term
per lane group, modelled as a trial, still gave 32 cycles for the pair.

At L = 20 the output margin m is 0, and the latency search finds streams in which the output of
the tile ahead ends three to four cycles after F (``python3 model/latency_search.py --lanes 20
--evaluations 8000``, seeds 2, 4, 8 and 9: 32 cycles with the fix below). A third cycle of margin
on F fixes them, but back-to-back worst-case tiles then take 17.00 cycles each against 16.32.

Fix
===

S is held two cycles low, as F is (``STREAM_LIMIT`` = 32 - 22 - 2 = 8 in
``fbd_burst_buffer``). P and the load of F do not change, so no rate moves. ``LANES`` accepts 12
to 19, and ``fbd`` fails to elaborate outside that range. At L = 12 the change is one constant of
the ``admit`` compare. The flow's synthesis of commit 6bfed31 gave a ``1_synth.v`` identical to
that of the run ``closure-4`` synthesis, whose RTL differed only by the range check.

.. list-table:: Latency of the second tile of each pair and the worst found, cycles
   :header-rows: 1

   * - L
     - Pair 0, before / after
     - Pair 1, before / after
     - 80,000 random 2 to 4 tile streams, before / after
     - Search worst after
     - Worst-case tile rate
   * - 12
     - 27 / 26
     - 25 / 25
     - 31 / 29
     - 29
     - 22.61
   * - 13
     - 27 / 26
     - 27 / 27
     - 31 / 30
     - 30
     - 23.32
   * - 14
     - 27 / 26
     - 27 / 26
     - 31 / 29
     - 29
     - 22.61
   * - 15
     - 27 / 26
     - 32 / 30
     - 31 / 29
     - 30
     - 21.52
   * - 16
     - 28 / 27
     - 32 / 30
     - 32 / 30
     - 30
     - 17.45
   * - 17
     - 28 / 27
     - 32 / 30
     - 31 / 30
     - 29
     - 18.00
   * - 18
     - 28 / 27
     - 28 / 26
     - 31 / 30
     - 30
     - 17.00
   * - 19
     - 28 / 27
     - 28 / 26
     - 30 / 29
     - 30
     - 16.97
   * - 20
     - 32 / not accepted
     - 28 / not accepted
     - 32 / not accepted
     - 32
     - 16.32

The random streams came from a generator kept outside the repository for this study (0 to 80%
zero subblocks a tile, 5% constant alpha, seed 1), so that column cannot be repeated from the
tree. The search column is ``latency_search.py --evaluations 8000`` with seeds 1 to 3 and 6 to 8
at every L, and also 4 at L = 16 to 19 and 5 at L = 16 and 19. The rates are
``python3 model/fbd_cycle.py --summary`` and are the same before and after.

Checks
======

Before the fix, on a copy of the tree with L = 12 to 20 accepted:

.. code-block:: text

   python3 -m model.selftest
   FAIL lane pair 0 at 20 lanes: latencies [25, 32]
   FAIL lane pair 1 at 15 lanes: latencies [24, 32]
   FAIL lane pair 1 at 16 lanes: latencies [24, 32]
   FAIL lane pair 1 at 17 lanes: latencies [24, 32]
   scripts/lane_pair.sh 20
   pair 0 at LANES = 20: RTL 25 32, model 25 32
   LANE PAIR FAIL: pair 0 takes 32 cycles, above 31
   scripts/lane_pair.sh 16
   pair 1 at LANES = 16: RTL 24 32, model 24 32
   LANE PAIR FAIL: pair 1 takes 32 cycles, above 31

After it, ``make model`` passes and ``make lane-pair`` passes at L = 12 to 19, the RTL equal to
the model in every pair (worst 30, pair 1 at L = 15 to 17). The sign-off bench at L = 12
(``signoff run signoff/fbd.toml --only bench``) passed its 16 items with 22.667 cycles a tile and
a worst latency of 29 cycles, where it had been 30. The mutant check caught 29 of 30 (96.7%, 18
of 20 in control), with survivors 18, 108 and 109 as before, and no drawn mutant touched the
changed compare. The bench has no L = 12 vector that tells S <= 8 from S <= 10;
``scripts/lane_pair.sh 12`` does (26 against the old RTL's 27 for pair 0). ``scripts/xcheck.sh``
passed on the RTL, ``make eco1-model eco2-model`` passed, and ``python3 model/fbd_cycle.py
--aborts 300`` in the final revision's sources kept 29 cycles with and without aborts at L = 12
to 19.

The proofs that the surviving mutants are unobservable were run again on the RTL of commit
6bfed31 (``scripts/mutant_equiv.sh``, default time limit) with the outcomes of run ``mutants-4``:
18 PASS (PDR, 14 s), 108 PASS (PDR, 28 s), 109-shadow PASS (k-induction, 2 s), and on the final
revision's sources 18 PASS (23 s) and 110 PASS (77 s). The cases made to fail did so (18-header,
18-payload, 108-channel0, 109-peek, 109-never, and the final revision's 18-header, 18-payload and
110-channel0), and 109 timed out, undecided as in run ``mutants-2``.

Whether 31 cycles occur at all is still shown by search, not by proof: the worst found is 30 at
L = 13, 15, 16, 18 and 19.
