==========================
Release run, release-1
==========================

``signoff run signoff/fbd.toml --release -j 4 --out build/signoff/fbd-release`` was run on the base
revision's database of run ``closure-3`` at commit 5320790. It took 32 min 29 s and ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 335 s
   PASS  lvs          7 of 7 items passed, 417 s
   PASS  slack        36 of 36 items passed, 827 s
   PASS  ir           2 of 2 items passed, 1179 s
   PASS  routing      5 of 5 items passed, 1812 s
   PASS  drc          3 of 3 items passed, 1838 s
   PASS  mutants      2 of 2 items passed, 1939 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_lanes=12 bench_tile_cycles=22.667 bench_latency_cycles=29 synth_cells=82072 die_area_um2=29002
     core_area_um2=28226 cell_area_um2=12235 wire_length_um=4.6444e+05 power_mw=153.11 period_ns=0.8888
     setup_slack_ns=0.018238 hold_slack_ns=0.000936 timed_endpoints=63510 exceptions=13 excepted_endpoints=43
   SIGNOFF PASS fbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of the ``closure-3`` record. The run was not recorded into ``runs/signoff.csv``,
which holds the ``closure-3`` sign-off of the same database.

``make views`` was run on the same database in this session and built every view of the base
revision in ``build/fbd/views``, with its check passing for SS and FF:

.. code-block:: text

   views: 485 signal pins of the abstract in fbd_SS.lib, supplies VSS VDD on M7
   views: 485 signal pins of the abstract in fbd_FF.lib, supplies VSS VDD on M7
   views: base in build/fbd/views

No release run was made on the final revision, whose layout does not exist yet (ECO 2's physical
stage has not been run).
