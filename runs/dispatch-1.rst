========================================
Dispatch 1, streams of nearly full tiles
========================================

Worst-case tiles sent back to back left at 22.67 cycles a tile at L = 12, but some streams of
nearly full tiles left slower, in the back end itself, with and without admission control. The
specification (section Mixed streams) requires every stream that mixes lighter tiles with
worst-case tiles to leave no slower than worst-case tiles alone. The runs below were made on the
model and the RTL of commit 72e36b0 (before) and of the commit that adds this record (after),
with 144 tiles of a repeating pattern sent back to back and the rate averaged from the 16th pixel
beat of tile 24 to that of tile 144. W is a worst-case tile, and Ws-p is W with p planes in
subblock s (coded length 8p + 8, every coefficient nonzero, 12 beats).

Cause
=====

Rule 3 of dispatch took a group with an idle lane first, the home group before the others. The
four entries of a row with planes have four different home groups, so an entry that took an idle
lane of another group took the home group of a later entry of its row. That entry then took the
lowest group left (rule 4), often the first entry's home: the two swapped groups, and the group
that got the 9-plane entry of the pair decoded one plane more than in a worst-case tile.

In W1-4 at L = 12, group 1 gets 4 planes instead of 9 in row 0, so its lanes go idle. In row 2,
the Y entry (subblock 8, 8 planes, home group 0) takes group 1's idle lane, and the Co entry
(subblock 9, 9 planes, home group 1) then takes group 0, which gets 69 planes of that tile
instead of 68. A group of three lanes needs 22.67 cycles for 68 planes, so each such swap slows
the stream: W1-4 took 22.76 cycles a tile and W, W0-7, W5-3 23.00.

At L = 13 the same swaps move planes from the group of four lanes to the groups of three.
Worst-case tiles took 23.33 cycles a tile there, and the rate search, once it compared with the
worst-case tiles' rate alone (below), found streams at 23.50.

A trial that took the home group first whenever it had a free lane, and an idle lane of another
group only when it had none, met 22.67 at L = 12 but left worst-case tiles at 21.60 cycles a
tile at L = 15 against the stated 21.50. At L = 15 three groups have four lanes and one has
three, and moving work off the group of three is what gives 21.50: with no group preferred for an
idle lane, worst-case tiles at L = 15 take 22.67.

Fix
===

Rule 3 now applies only where two or three groups have a fourth lane, at L = 14 and 15
(``IDLE_FIRST`` in ``rtl/fbd_lane_dispatch.sv``, ``idle_groups`` in ``model/fbd_cycle.py``). At
L = 12 and 13 every entry goes to its home group and waits for a free lane there, and the last
case of rule 4 does not arise. At L = 14 and 15 dispatch is unchanged. The ECO patches apply to
the mended sources as before (``make eco1-src eco2-src``).

Worst-case tiles at L = 13 now leave at 22.67 cycles a tile, faster than the 23.33 that the
interface stated before; the stated rates at L = 12, 14 and 15 are unchanged. At L = 14, with
two groups of four lanes, worst-case tiles take 22.67 cycles a tile with rule 3 and without it,
and the searches below pass with it.

Checks
======

``make rate`` now runs W, W0-7, W5-3 and W1-4 as well, at every accepted L. On the RTL and
model of commit 72e36b0 with the two new patterns, ``scripts/rate_runs.sh 12`` failed:

.. code-block:: text

   rate W,W0-7,W5-3 at LANES = 12: RTL 23.00, model 23.00, limit 22.67 cycles a tile
   RATE FAIL: W,W0-7,W5-3 takes 2760 cycles over tiles 24 to 144, above 2720
   rate W1-4 at LANES = 12: RTL 22.76, model 22.76, limit 22.67 cycles a tile
   RATE FAIL: W1-4 takes 2731 cycles over tiles 24 to 144, above 2720

``python3 model/rate_search.py`` compared a stream's rate with the larger of the worst-case
tiles' rate and the back end's own rate without admission control, so a stream that the back end
itself sent too slowly scored 0 and passed. It now compares with the worst-case tiles' rate
alone, with ``RATE_LIMIT`` at 22.67 for L = 13, and prints the back end's rate beside it.
Before the fix it failed at L = 12 and 13 (seeds 1 to 3 each):

.. list-table:: Slowest stream found by the rate search, cycles a tile (seeds 1 to 3)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Rules
     - L = 12
     - 13
     - 14
     - 15
   * - Before, against the new limits
     - 24.00
     - 23.50
     - 22.67
     - 21.50
   * - After
     - 22.67
     - 22.67
     - 22.67
     - 21.50

The runs at L = 14 and 15 were made on the rule as fixed, which is the earlier rule there.
Before the fix, seeds 2 and 3 at L = 12 ended on single near-worst-case tiles repeated at 24.00
cycles a tile (seed 3: W with 5 planes in subblock 4, 2 in subblock 12 and 6 in subblock 31)
and seed 1 at 23.67, each as slow without admission control; every seed at L = 13 found 23.50.
The rate search with the earlier comparison, at commit 72e36b0, had ended on W, W0-7, W5-3
(seed 3, 23.00) and W1-4 (seed 1, 22.76) with an excess of 0.

On the fixed sources, ``make test`` without its flow targets (``make model lane-pair rate
pause-streams eco-test speed-grade-sdc-check bench-check xcheck``) passed:

* the model's self-test;
* the lane pairs through the RTL at L = 12 to 15, every tile as the model; the last tile of
  pair 2 now takes 22 cycles at every L (27, 23, 22 and 22 before);
* the rate runs at L = 12 to 15, every pattern equal to the model and within the worst-case
  tiles' rate (specification, section Mixed streams, table of the rate runs);
* the pause streams, 20 at each L, worst latency 30;
* ``signoff run signoff/fbd.toml --only lock,design,bench,mutants,coverage``: design, bench,
  coverage and mutants passed, lock not applicable in the work tree outside the project's
  folder. The bench gave 22.67 cycles per worst-case tile and a worst latency of 29 cycles;
  mutants 90.0% over all modules and 90.0% in control logic; coverage 99.69% of lines and
  98.87% of branches (99.43% before: with ``IDLE_FIRST`` off at L = 12 the idle branch of
  ``choose_group`` and its last case are not reached);
* the four-state check of the RTL.

The model's searches on the fixed rule, at L = 12 and 13 where the rule changed:

.. list-table:: Model searches after the fix, worst latency in cycles
   :header-rows: 1
   :widths: 52 24 24

   * - Search
     - L = 12
     - L = 13
   * - ``latency_search.py --seed N --evaluations 8000``, seeds 1 to 8
     - 29 (30 before)
     - 30 (30 before)
   * - ``queue_search.py --seed N``, seeds 1 to 3
     - 30
     - 30
   * - ``queue_search.py --countdown-margin 2``, seeds 1 to 3
     - 37 (36 before)
     - 37 (34 before)
   * - ``queue_search.py --busy-planes 3 --seed 1``
     - 30
     - 30
   * - ``latency_search.py --seed 1 --evaluations 12000 --stream-depth 0
       --arbitration-margin 0 --drain 0``
     - 64 (61 before)
     - not run

The random and skewed streams (``python3 model/fbd_cycle.py --random 300 --seed 1`` and
``--skewed 300 --seed 1``) give the same worst latencies as before at every L. ``--derive``
gives the same ranges of D at L = 12, 14 and 15; at L = 13 the back end alone takes 22.61 cycles
a tile over the 48-tile window (23.32 before) and D from 13 to 29 passes (15 to 30 before).
``--summary`` changes only at L = 13: worst-case tiles back to back reach 25 cycles (28 before)
and sustain 22.67 cycles a tile (23.33 before). At L = 14 and 15 the model is unchanged, so the
searches there were not repeated, and their earlier figures stand.

``tests/cases/make_cases.py`` wrote the latency file of the vectors ``latency_search`` again. The
model of the fixed sources gives its tiles 15, 19, 17, 16, 18, 28, 28, 22 and 25 cycles (tiles
6 and 11 are cut; 17 and 19 before for tiles 4 and 5), and the testbench's cases run held the
RTL to them. The other vector files are unchanged.

On the patched copies of the fixed sources, ``make eco1-model eco2-model`` passed in every
revision, and ``signoff run signoff/fbd_eco1.toml`` and ``signoff/fbd_eco2.toml`` with ``--only
design,bench,mutants,coverage`` passed: ECO 1 with 90.0% and 90.0% of mutants and 99.69% of
lines and 98.90% of branches, the final revision with 90.0% and 95.0% and 99.70% and 98.92%.
Both benches gave 22.67 cycles per worst-case tile and a worst latency of 29 cycles.
