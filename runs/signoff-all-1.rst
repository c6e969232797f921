==========================================
make signoff as one command, signoff-all-1
==========================================

Run ``signoff-all-1`` ran ``make signoff THREADS=8`` once, on 25 December 2026 from 13:30 UTC at
commit 32eaf6e, in the build folder that holds the databases of runs ``closure-3`` (base revision),
``eco1-7`` (ECO 1) and ``eco2-4`` (final revision). It is not a run from a clean checkout: every flow
and ECO stage found its stamp current and none ran, so the run is the sign-off of each configuration
and the project's own checks on each netlist, in the order of the target. A rebuild of the three
revisions from an empty build folder, which the target also does, was not run: by the stage times
of runs ``closure-3``, ``eco1-7`` and ``eco2-4`` it takes about 6 to 7 hours of flow besides the
sign-off.

Each sign-off ran without ``--record``, so its record check compared its figures with
``runs/signoff.csv``.

Before commit 158a9c8 the stamps read the sign-off's SPEF with its ``*DATE`` line, so the base's
sign-off in this target would have given ECO 1's patch, apply and shift stages new stamps and
rebuilt both ECOs. In this run the base's sign-off wrote its parasitics again and no ECO stage ran.

Base revision (``make signoff-base``), 13:30 to about 14:00
=============================================================

.. code-block:: text

   PASS  routing      5 of 5 items passed, 1294 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_lanes=12 bench_tile_cycles=22.667 bench_latency_cycles=29 synth_cells=82072
     die_area_um2=29002 core_area_um2=28226 cell_area_um2=12235 wire_length_um=4.6444e+05
     power_mw=153.11 period_ns=0.8888 setup_slack_ns=0.018238 hold_slack_ns=0.000936
     timed_endpoints=63510 exceptions=13 excepted_endpoints=43 max_delays_ns=2.6664
     tile_cycles_over_target=1
   SIGNOFF PASS fbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN FLUSH PASS: 9 chains, 1664 shift cycles
   XCHECK PASS                      (RTL)
   XCHECK PASS                      (netlist)
   24 passed, 0 failed              (scripts/check_floorplan.py)
   slvt_pct 0.8 (725 of 86303 cells, at most 32)
   1 passed, 0 failed

``scripts/power_sources.py`` wrote ``build/fbd.power.toml`` and ``cmp`` found it equal to
``signoff/fbd.power.toml``.

ECO 1 (``make signoff-eco1``)
=============================

.. code-block:: text

   instances added, moved or resized: 1376 of at most 1500 (fill included)
   SCAN FLUSH PASS: 9 chains, 1669 shift cycles
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_lanes=12 bench_tile_cycles=22.667 bench_latency_cycles=29 synth_cells=82469
     die_area_um2=29002 core_area_um2=28226 cell_area_um2=12411 wire_length_um=4.8775e+05
     power_mw=153.58 period_ns=0.8888 setup_slack_ns=0.015314 hold_slack_ns=0.001371
     timed_endpoints=63710 exceptions=13 excepted_endpoints=43 max_delays_ns=2.6664
     tile_cycles_over_target=1 eco_instances=1355
   SIGNOFF PASS fbd-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   XCHECK PASS
   slvt_pct 1.1 (989 of 87638 cells, at most 32)
   1 passed, 0 failed

Final revision (``make signoff-eco2``)
======================================

.. code-block:: text

   instances added, moved or resized: 281 of at most 1500 (fill included)
   SCAN FLUSH PASS: 9 chains, 1670 shift cycles
   PASS  routing      5 of 5 items passed, 1384 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_lanes=12 bench_tile_cycles=22.667 bench_latency_cycles=29 synth_cells=81739
     die_area_um2=29002 core_area_um2=28226 cell_area_um2=12462 wire_length_um=4.9324e+05
     power_mw=153.73 period_ns=0.8888 setup_slack_ns=0.017068 hold_slack_ns=0.001315
     timed_endpoints=63765 exceptions=13 excepted_endpoints=47 max_delays_ns=2.6664
     tile_cycles_over_target=1 eco_instances=275
   SIGNOFF PASS fbd-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   XCHECK PASS
   slvt_pct 1.2 (1016 of 87913 cells, at most 32)
   1 passed, 0 failed

The target ended at 15:05 with no error from make. Each configuration's record check compared its
figures with those recorded in ``runs/signoff.csv`` from the sign-offs of runs ``closure-3``,
``eco1-7`` and ``eco2-4``, and passed.

Base revision's views
=====================

After the target, ``make views THREADS=4`` (15:07 to 15:12 UTC) built the base revision's views in
``build/fbd/views`` from the ``closure-3`` database, and its check passed for both corners:

.. code-block:: text

   views: 485 signal pins of the abstract in fbd_SS.lib, supplies VSS VDD on M7
   views: 485 signal pins of the abstract in fbd_FF.lib, supplies VSS VDD on M7
   views: base in build/fbd/views

Their clock-to-output at 5.76 fF equals the table of run ``release-1`` in the integration notes to
0.1 ps (``pixel_valid`` 416.8 / 409.1 ps at SS); their clock insertion replaces the figures of run
``views-1`` there, which came from the database of run ``fullpass-1``.
