====================================
Mixed rate 1, streams of light tiles
====================================

Worst-case tiles sent back to back left at 22.67 cycles a tile at L = 12, as the interface
states, but streams that mix short, narrow or header-only tiles with worst-case tiles left
slower, and so did short tiles alone. The runs below were made on the model and the RTL of
commits 4a82cdb (the busy margin of run ``lane-pair-2``), 5bd9d8a, 66c0a2a, 2fcc086, a9f54ee
and 7e85e19, with 144 tiles of a repeating pattern back to back and the rate averaged from the
16th pixel beat of tile 24 to that of tile 144. W is a worst-case tile, S a short tile (subblocks 0 to 2 with 8, 9 and 9
planes, 3 beats), N a narrow tile (subblock 1 with 9 planes, 3 beats), H a header-only tile and
R a tile with 8, 9, 9 and 8 planes in row 1 and nothing else (4 beats).

Causes
======

Short tiles back to back took 23 cycles each at L = 12 (17 before the busy margin). Each final
beat was held until F fell to 24, because the busy test compared W - N with 2L, and W - N holds
the newest tile's own row 0, 26 planes in a short tile. The margin so held the tile on its own
row 0, behind a back end that had nothing left of the tiles ahead.

A short tile behind a worst-case tile waited for the lane term, W - N <= L x (32 - D) = 108
planes at D = 23, while nearly all 272 planes of the tile ahead were still in W. The port is in
order, so the next worst-case tile waited behind the held beat, and W, S took 24.00 cycles a
tile. The busy margin then held each final beat that F decided six cycles longer.

Tiles whose planes sit in a later row and not in row 0 (R) took 27 cycles each at every L,
before and after the busy margin, against 16 for the back end without admission control. F was
loaded with P' + 14 + G + m. In such a stream P' is F's own term, the end of the previous tile's
output, and the spread G (10 for R) was added on top of it, so every tile was held until F had
covered the previous tile's gap as well, which made the next gap.

Fix
===

Commit 5bd9d8a keeps a register N0 with the newest tile's row 0 planes and registers the busy
flag B from W - N - N0 > 2L, the backlog ahead of the newest tile's row 0. D is 17 instead of 23,
because at D = 18, the floor of the reasoning in the specification (section Derivation), S, W, W,
W and N, W, W, W took 22.75 cycles a tile at L = 12 on that rule. The latency search then found 31
cycles at L = 14 (seed 2).

Commit 66c0a2a loaded F with the largest of P' + 14 + m, the lane term of the cycle before plus
14 + G + m, and S + d + 4 + 7, the deepest row's last pixel beat after the tile's last stream
cycle. ``python3 model/rate_search.py`` on that model still found patterns up to 1.00 cycle a
tile over the worst-case rate (23.67 at L = 12, 23.33 at L = 14, 22.33 at L = 15), with a
near-worst-case tile whose row 0 is empty in each, which the back end alone sends at 16.7 to 17.7
cycles a tile. The lane term assumes a 9-plane row 0, so G on top of it counted the later rows'
depth twice. Commit 2fcc086 loads F with the larger of P' + 14 + m and S + d + 4 + 7. A tile
cut by an early ``burst_last`` keeps the load of P' + 14 + G + m. On that model the rate search
found a single near-worst-case tile (253 planes, row 0 full) sent back to back at 22.97 cycles a
tile at L = 12, where the back end alone takes 21.67. F paced it: each final beat waited for
F <= 24 under the busy margin, with F loaded with P' + 15 = 45. Commit a9f54ee lowers the busy
margin A_B from 8 to 7, which takes that stream to 21.67.

With A_B = 7 and the new load of F, D = 18 keeps every pattern below at the worst-case rate or
faster (S, W, W, W and N, W, W, W at 22.50), so commit 7e85e19 sets D back to its floor of 18,
where the lane term is an upper bound by the derivation. At D = 19 those two patterns take 22.75.

The first form of commit 66c0a2a gave cut tiles the new load as well. The testbench's errors run
then failed on its run of cut tiles behind a late row 0 ("beats taken after a wait in cycles 4 96
145, expected 4, 96, 147"), which holds the load of cut tiles to the cycle, so cut tiles keep the
old load.

.. list-table:: Cycles a tile at L = 12 (model; ``make rate`` gives the same through the RTL for the patterns it runs)
   :header-rows: 1

   * - Pattern
     - 4a82cdb
     - 5bd9d8a
     - 2fcc086
     - 7e85e19
   * - S
     - 23.00
     - 17.00
     - 17.00
     - 17.00
   * - W
     - 22.67
     - 22.67
     - 22.67
     - 22.67
   * - W, S
     - 24.00
     - 21.00
     - 21.00
     - 21.50
   * - S, W, W
     - 24.33
     - 22.33
     - 22.33
     - 22.33
   * - S, S, W
     - 24.33
     - 20.33
     - 20.33
     - 20.67
   * - N, W, W
     - 24.33
     - 22.33
     - 22.33
     - 22.33
   * - S, W, W, W
     - 24.00
     - 22.50
     - 22.50
     - 22.50
   * - H, S, W
     - 23.67
     - 19.67
     - 19.67
     - 20.00
   * - H, W, W, W
     - 22.75
     - 21.25
     - 21.25
     - 21.25
   * - N, W, S, W
     - 23.25
     - 20.75
     - 20.75
     - 20.75
   * - R
     - 27.00
     - 27.00
     - 17.00
     - 17.00

``make rate`` on commit 4a82cdb failed at every L (S at 23.00, S, W, W at 24.33 at L = 12), on
commit 5bd9d8a it failed on R at 27.00, and on commit 7e85e19 it passed at L = 12 to 15 with the
RTL equal to the model in every pattern.

Latency
=======

Worst-case tiles back to back now take up to 23 cycles each at L = 12 and 28 at L = 13 to 15,
against 20 to 22 before, because the lower D admits their last beats earlier. The searches of
the specification (section Soundness) were run again on the model of commit 7e85e19:

.. code-block:: text

   latency_search.py --seed 1..8 --evaluations 8000: worst 30 at L = 12, 13 and 15, 31 at L = 14 (seed 3)
   queue_search.py --seed 1..3: worst 30 at L = 12 to 15
   fbd_cycle.py --random 300 --seed 1: worst 29, 29, 30 and 29 at L = 12 to 15
   fbd_cycle.py --skewed 300 --seed 1: worst 28, 28, 29 and 28
   fbd_cycle.py --derive: D passing at every lane count 16..27

The search's 31 cycles at L = 14 is at the limit, with no cycle to spare. On the rule of commit
5bd9d8a (D = 17, the old load of F, A_B = 8) the latency search had found 31 at L = 14 as well
(seed 2). ``make lane-pair`` and ``python3 scripts/pause_streams.py`` (with and without
``--framing``) agreed with the model at L = 12 to 15, and ``signoff run signoff/fbd.toml --only
lock,design,bench`` passed on commit 7e85e19 with the latency vectors written again by
``tests/cases/make_cases.py`` (latency_search 15 19 17 17 19 cut 28 28 22 25 cut).

Mutants and coverage
====================

``signoff run signoff/fbd.toml --only lock,design,bench,mutants,coverage`` passed on commit
7e85e19 with nothing in ``tb/pending``:

.. code-block:: text

   mutants    90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   mutants    90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   coverage   99.689 % (at least 90), 1282 of 1286 covered
   coverage   99.433 % (at least 90), 526 of 529 covered

Survivors 18, 108 and 109 are those of earlier draws, shown unobservable by
``scripts/mutant_equiv.sh`` (runs ``mutants-4`` and ``mutants-5``). Survivors 4 (``row0_late``
held at 0) and 17 (the reach of a row's depth inverted) are new. Each was applied by hand to a
copy of the RTL of commit 7e85e19: ``scripts/lane_pair.sh 12`` passed on both, and
``python3 scripts/pause_streams.py --lanes 12`` failed on both (mutant 4 in 1 of 20 streams,
beat 11 of stream 10 accepted a cycle before the model, mutant 17 in 2 of 20 streams), so the
pause streams now run in ``make test``. The locked testbench does not catch them.
