=================================
Lane pair 2, the busy margin of F
=================================

Three well-formed tiles sent back to back from an idle block at L = 12, with ``pixel_ready``
high, took 32 cycles from the third tile's last beat to its first pixel beat: a header-only tile
A, a tile B with deep segments in rows 0 to 2 and light ones in rows 3 to 5, and a header-only
tile C. With A's header beat 1 offered two to four cycles late, a similar stream took 33 cycles at
L = 14 and 32 at L = 19. The runs below were made on the RTL and model of commit 3758c4e, and on
the branch of the model and lane-pair bench before the RTL change for the figures marked as such.

Cause
=====

C's last beat (its header beat 1) was let in at cycle 38 with F = 30, the lane term at its limit
(W - N = 108 planes), R = 30 and S = 7. B's output ran from cycle 49 to 69, 21 cycles where the
load of F allows 17, with ``pixel_valid`` low in cycles 51 and 54 to 57, so C's first beat came in
cycle 70. The model's trace of the stream shows the cause in the back end. B's row 2 result for
channel 1 left its lane in cycle 42, entered group bus 1's queue behind a row 5 result for channel
2, and reached its bank in cycle 51. The row 5 result waited from cycle 44 to 49 for bank 2,
which wrote B's row 7 direct write, results from group buses 2 and 3 and C's row 0 direct write in
cycles 45 to 48. A result in a group bus queue is never urgent, even when its row is the one
the output waits for, so the output stalled until the queue head was written. The arbitration
margin A = 2 on F did not cover the six cycles.

The model did not reproduce the streams with a late header beat 1, because it took that beat in
the cycle in which it was offered and started a header-only tile's rows 11 cycles after header
beat 0. Merge commit 2f3e09e brought in the model's port timing of the RTL: header beat 1 in the
third cycle after it is first offered, rows 0 to 3 nine cycles after a late header beat 1, the
aligner's beat window and the zero beats after an early ``burst_last``. The lane-pair bench got
per-beat pauses and compares each tile's last-beat cycle too.

Fix
===

F is held eight cycles low, not two, while the lanes' backlog W - N is above 2L planes
(``COUNTDOWN_MARGIN`` = 8 and ``BUSY_PLANES`` = 2 in ``fbd_burst_buffer``): the admit term of F
is (F <= 30) & (~lanes_busy | F <= 24), where ``lanes_busy`` compares the registered W - N with
24 at L = 12. P and the load of F do not change. ``LANES`` accepts 12 to 15.

A margin of 8 in every cycle was tried first (commit 352ec48). It kept the worst-case rates at
L = 12 to 15, but tiles that F paces slowed down, because F decides their every last beat:

.. list-table:: Cycles per tile, model, 60 tiles back to back, tiles 12 to 59
   :header-rows: 1

   * - Tiles, L = 12
     - F held 2 low
     - F held 8 low
     - F held 8 low while W - N > 2L
   * - header-only
     - 17.00
     - 23.00
     - 17.00
   * - random pixels
     - 21.23
     - 21.34
     - 21.34
   * - sparse
     - 21.60
     - 25.00
     - 21.91

With the busy condition, back-to-back worst-case tiles take 22.67, 23.33, 22.67 and 21.50 cycles
at L = 12 to 15 over tiles 60 to 239 of 300, as before. At L = 16 to 19 F paces them and they
would take 19.67, 19.67, 19.50 and 19.50 cycles against 17.50, 18.00, 17.00 and 17.00, so those
counts were dropped.

Results
=======

.. code-block:: text

   make lane-pair (L = 12 to 15), RTL and model equal in every latency and last-beat cycle
   pair 2 at LANES = 12: RTL 19 22 24, model 19 22 24
   pair 3 at LANES = 14: RTL 21 30 27, model 21 30 27
   LANE PAIR PASS (each of L = 12, 13, 14, 15)

   scripts/pause_streams.py --lanes 12 13 14 15, seeds 1 to 3
   lanes 12: 20 of 20 streams agree on every beat's acceptance and every tile's first pixel beat ...

.. list-table:: Last tile of the lane pairs with header-only tiles, cycles, RTL equal to the model
   :header-rows: 1

   * - Pair, rule
     - L = 12
     - 13
     - 14
     - 15
   * - 2, F held 2 low (branch before the RTL change)
     - 32
     - 28
     - 27
     - 27
   * - 3 to 5, F held 2 low (same)
     - 28
     - 29
     - 33
     - 31
   * - 2, this rule
     - 24
     - 20
     - 19
     - 19
   * - 3 to 5, this rule
     - 23
     - 23
     - 27
     - 25

.. list-table:: Worst latency found, cycles
   :header-rows: 1

   * - Search
     - L = 12
     - 13
     - 14
     - 15
   * - ``model/queue_search.py``, seeds 1 to 3, this rule
     - 30
     - 30
     - 30
     - 30
   * - the same, ``--countdown-margin 2``
     - 35
     - 34
     - 35
     - 34
   * - ``model/latency_search.py --evaluations 8000``, seeds 1 to 3 and 6 to 8
     - 29
     - 29
     - 29
     - 29
   * - ``model/fbd_cycle.py --random 300`` / ``--skewed 300``, seed 1
     - 29 / 28
     - 29 / 28
     - 29 / 28
     - 29 / 28

The backlog level was chosen with the queue search at seed 3: 30 cycles at 2 and 3 planes a lane,
31 at 5 planes (L = 14) and 32 at 7 planes (L = 12 and 14). ``--derive`` passes D = 15 to 24 at
every accepted L, so D = 23 stands. ``--aborts 300`` in the final revision's sources gives 29
with and without aborts at L = 12 to 15.

The sign-off's function checks at commit 3758c4e (``signoff run signoff/fbd.toml --only
lock,bench,coverage,mutants``):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   OPEN  bench        15 of 16 items passed
         fail run/test=cases: BENCH FAIL: tile 30 (latency_search 2): latency 11 cycles, expected 15
   OPEN  coverage     error run: run test=cases of fbd_tb does not pass
   OPEN  mutants      error run: with no mutant on, run test=cases of fbd_tb does not pass
   figures: bench_lanes=12 bench_tile_cycles=22.667 bench_latency_cycles=29

What stays open
===============

The specification's ``tests/cases/latency_search.latency.hex`` holds the latencies of the rule
before this change. The bench's cases run gives 15 11 17 10 18 cut 28 22 25 25 cut for that
stream, as the model does, against the file's 15 15 16 15 19 cut 28 28 30 25 cut, so the item is
open in ``tb/pending``, and coverage and mutants, which need that run to pass with no mutant on,
are open with it. The mutant score and coverage of the changed RTL are therefore not measured.
``tests/cases/make_cases.py`` with this model writes the new latencies and leaves the other five
latency files as they are. The errors run's timed stream behind the cut tiles is unchanged
(cycles 4, 96 and 147): with F held eight cycles low in every cycle it gave 153, because the
header-only tile waits on F there, and the busy condition keeps the margin of 2 for it.

``scripts/pause_streams.py --framing`` found that a tile cut to header beat 0 loads F with the row
spread of the tile before it, and with an unknown value after a reset, in the RTL; the model uses
the cut tile's own spread. That was not changed here.
