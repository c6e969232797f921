=============================================
Mutants 4, the survivors of the base answered
=============================================

The mutant check was run on the base revision (RTL of the second freeze,
unchanged) with ``signoff run signoff/fbd.toml --only
lock,design,bench,mutants,coverage -j 4 --out build/so``, once on the testbench
of addd3ee and once on that of 5ef2b8d. The RTL was not changed. Mutant 18 is
proved unobservable by a new case of ``scripts/mutant_equiv.sh``, and mutants 19
and 92 are caught by two timed streams added to the errors run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Bar
     - Before (addd3ee)
     - After (5ef2b8d)
   * - Mutants caught, all modules
     - 85%
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - Mutants caught, control logic
     - 70%
     - 17 of 20 (85.0%)
     - 18 of 20 (90.0%)
   * - Survivors
     -
     - 18, 19, 92, 108, 109
     - 18, 108, 109
   * - Line and branch coverage
     - 90%
     - 99.69% and 99.42%
     - 99.69% and 99.42%
   * - Bench runs
     - pass, at most 12
     - 12 of 12
     - 12 of 12
   * - Core cycles of the errors run
     -
     - 10,475
     - 11,544
   * - Time of the mutant stage
     -
     - 286 s
     - 310 s

The tool judged the same two mutants of the first draw and one of the second
equivalent in both runs. From the second run::

    PASS  mutants      2 of 2 items passed, 310 s
            note: survivor 18 (all): rtl/fbd_burst_buffer.sv:774: reg_port.core_reset stuck at 0 as the condition of 'if (core_reset) begin', in the logic of burst_buffer.read_enable
            note: survivor 108 (control): rtl/fbd_lane_dispatch.sv:362: lane_dispatch.zero_send[3] inverted as the condition of 'if (zero_send[c]) begin', in the logic of lane_dispatch.zero_row
            note: survivor 109 (control): rtl/fbd_burst_buffer.sv:508: 'position == SIZE' stuck at 1 as the condition of 'tile_beats <= total_beats;', in the logic of burst_buffer.tile_beats

and from ``mutants/mutants.csv``::

    19,all,caught,test=errors,...
    92,control,caught,test=errors,...

The tool does not read the proofs, so it still lists 18, 108 and 109. All three
are proved unobservable by ``scripts/mutant_equiv.sh``.

Mutant 18
=========

The mutant keeps ``read_enable`` out of the core reset, so a read issued in the
first cycle of a reset still reaches the macros one edge later. The mutation
drives only the enable pin of the four macros (read from the mutated netlist of
the tool). The macro output then differs from the original's until the next
read, and the read register a cycle after that.

The new case ``18`` proves on one copy that nothing takes the read register
while it can differ. The copy is the burst buffer, the header parser and the
segment aligner wired as in the block. The SRAM macros are cut out, so their
read data is free, and the lanes, the pixel side and ``burst_ready`` are free
inputs. A flag is set at the edge of the mutant's extra read and cleared by the
original's next read, and a second flag follows it a cycle later. While the
second flag is set, ``header_valid`` must be low and no window place of the
aligner may load. The reads behind these two assertions are the only ones:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Read by
   * - ``read_enable``
     - the enable pins of the four macros, nothing else
   * - ``memory_data``
     - ``read_register``, nothing else
   * - ``read_register`` (``read_data``)
     - the header parser's ``arriving_rows``, stored in ``entry_rows`` only
       under ``header_valid``, and the aligner's ``window_input``, stored in a
       window place only under its ``window_load``

That list was made by reading ``rtl/fbd_burst_buffer.sv``,
``rtl/fbd_header_parser.sv``, ``rtl/fbd_segment_aligner.sv`` and ``rtl/fbd.sv``
and is not checked by the tool. The window clock gates are written as enables,
which takes ``scan_en`` as low.

The cases ``18-header`` and ``18-payload`` set the flag at header and payload
reads outside reset instead. They mark data that the consumers do take, and
each assertion fails on one of them.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Command
     - Result
     - Time
   * - ``scripts/mutant_equiv.sh 18 300``
     - PASS (PDR)
     - 21 s
   * - ``scripts/mutant_equiv.sh 18-header 300``
     - FAIL, ``parser_waits`` at step 7
     - 6 s
   * - ``scripts/mutant_equiv.sh 18-payload 300``
     - FAIL, ``window_waits`` at step 11
     - 17 s

The logs are ``mutant-equiv-18.log``, ``mutant-equiv-18-header.log`` and
``mutant-equiv-18-payload.log`` in this folder, with the paths shortened. From
the first::

    summary: engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)

The one-copy methods of the script now share one edit step. After that change
the other cases were run again: ``108`` PASS (PDR, 29 s), ``108-channel0`` FAIL
at step 12 (step 8 in ``mutants-3``, a different counterexample of PDR),
``109-shadow`` PASS (k-induction, 2 s), ``109-peek`` FAIL at step 5 and
``109-never`` FAIL at step 7. The case ``109``, undecided at 900 s in
``mutants-2``, was not run again.

Mutant 19
=========

The mutant sticks bit 4 of the fetcher's index for the closing test that follows
an issue. When a tile's last two payload reads are issued back to back, the
fetcher passes the tile a cycle after its last read instead of at it, so the
tile's beats are freed a cycle late. A comparison of the frozen RTL and of the
tool's mutated netlist on one scratch testbench, which printed the cycle of
every beat on both ports, showed this only where the source waited on a full
buffer. Eight or ten LENGTH tiles with no planes and every length 127 (18 beats
each) behind a pixel port held for 140 to 300 cycles moved one or three beats of
the burst port a cycle later. With the port held for 120 cycles none moved.

The errors run now sends ten such tiles behind a pixel port held for 200
cycles and checks, for every beat taken after the source waited on
``burst_ready``, its cycle counted from the stream's first beat. The expected
cycles are those of the frozen RTL. The first six, 21 cycles apart, are the
port's n + 3 cycles of an 18-beat tile::

    original: 4 25 46 67 88 109 130 132 ... 162 227 231 ... 243 248 260 281
    mutant:   4 25 46 67 88 109 130 132 ... 162 227 231 ... 243 249 261 282

The tool's run of mutant 19 fails the errors run on that line.

Mutant 92
=========

The mutant takes row 0 of a one-payload-beat tile with o > 176 at a payload beat
1 that never comes, so R reads 30 from that beat until the next header beat 0
instead of counting down from 28. Only a tile cut to header beat 0 has its last
beat in that window, and its F is then loaded up to 7 higher (P is never below
D = 23). A rerun of the stream kind of ``mutants-3`` (one-beat tile with legal
lengths, so row 0 deep and the spread 0) showed the first cut tile's F 4 higher,
but S + 22 above it, so the difference never entered P.

A search was run with a scratch testbench on the frozen RTL and on a copy with
the mutant as a text change, comparing the cycle of every beat on both ports.
The one-beat tile had its row 0 in LENGTH subblocks without planes (lengths 100
and 100, or 90 and 100) and a 9-plane subblock in row 1 of length 40 or 50, so
its spread is 10. It was followed by one to five tiles cut to header beat 0
(with empty fields, or with rows 1 to 3 at full precision on channels 1 and 2
or on all four channels), the first 20 to 60 cycles later and the others 0 to 24 cycles apart,
and then a header-only, one-segment or worst-case tile. Of 36,855 streams, 1,104
differed, all with four or five cut tiles and the first at least 28 cycles
later. A first search of 9,072 streams with the one-beat tile of legal lengths
found none.

The errors run now sends the one-beat tile, four cut tiles with 9 planes on
channels 1 and 2 of rows 1 to 3, the first 40 cycles later and the others 15
apart (differences were found at 13 to 17), and a header-only tile. The cut
tiles raise F without reaching the limit of P, so once they have left, header
beat 1 of the header-only tile waits on F::

    original: 4 96 147
    mutant:   4 96 154

The tool's run of mutant 92 fails the errors run on that line.

Both streams start after a core reset. In a first version without it, the
original RTL gave mutant 19's cycles (249, 261, 282) when the errors run was made
with seeds 4 to 8, so the cycles depended on the state that the earlier traffic
left, which was not traced. With the reset, seeds 1 to 8 give the cycles above on
the original, and the mutated copies of 19 and 92 fail on every one of them. The
bench itself runs seed 1 only.

Checks and limits
=================

The bench of the final revision (``make eco2-src``, both patches applied to
these sources) was built and its errors run passed with the same cycles as
above. Its mutant check, ``signoff run signoff/fbd_eco2.toml --only
lock,design,bench,coverage,mutants -j 4``, passed its 12 runs and caught 29 of 30
mutants and 19 of 20 in control logic (96.7% and 95.0%, 28 of 30 and 18 of 20
in ``eco2-function``). Mutants 19 and 93 (the expressions of base 19 and 92)
fail its errors run, and 18 and 110 (base 18 and 108) survive. The proofs were
not repeated on the final revision's sources. Run there, the script's copies of
the block for cases ``18`` and ``108`` do not elaborate, because ECO 2 adds ports
to the burst buffer and the lane dispatch. Its line and branch coverage read
99.70% and 99.27%.

* The expected cycles of both streams were read from the frozen RTL, not
  derived from the model, whose take cycles after a cut tile differ from the
  RTL's. Any change of the front end's timing fails them, and the cycles must
  then be read again from a run of the changed RTL.
* Mutant 18's proof depends on the list of reads of the read register, made by
  reading the RTL, and holds with ``scan_en`` low.
* The scratch testbenches, the mutated copy and the search scripts were not
  kept.
