=================================================
Final revision on ECO 1 of eco1-10, eco2-7
=================================================

Run ``eco2-7`` builds ECO 2 (tile abort) on ECO 1's database of run ``eco1-10``, with the RTL of
commit 7e85e19, the flow of commit a6144f8 and the ECO stages of commit ca53337. It ran on 28
December 2026 in a clone of the project at 8 threads (``make eco2 THREADS=8``, 21:44 to 22:56 UTC).

.. code-block:: text

   eco patch: 320 next-state and output functions changed, 8502 rebuilt by synthesis and proved
     equal, 0 of those not proved; 38 registers renamed, 11 added, 0 removed; 289 gates copied
   check patch: 14005 sinks, 14005 proved equal, 0 not proved          (make eco2-patch-check)
   first route: 0 violations; 6_3_route_wns_setup.txt: worst slack max 1.2; hold min 3.9
   route repair: 0 base cells on paths through the ECO under 10 ps free for sizing
   6_4_repair_wns_setup.txt: worst slack max 14.7; 6_4_repair_wns_hold.txt: worst slack min 3.9
   second route: DRT-0199 Number of violations = 0
   instances added, moved or resized: 295 of at most 1500 (fill included)   (eco/count.py)

``signoff run signoff/fbd_eco2.toml -j 10 --out build/signoff/fbd-eco2 --record`` from the
project's tree (22:57 to 23:19 UTC), with the scan flush, the four-state check of the final netlist
and the SLVT share beside it:

.. code-block:: text

   SIGNOFF PASS fbd-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup/func SS +13.8 ps, bank_write.channel[3].address_register[3] to pixel_out.kill_active;
     TT +121.0 ps; FF +161.2 ps
   hold/func SS +23.1 ps, TT +12.8 ps, FF +3.9 ps (burst_buffer.input_data[210] to
     burst_buffer.memory[3] wdata); hold/shift SS +23.1 ps, FF +3.9 ps
   clock slew 40.4 ps at TT; slew/func/SS worst 0.301 ns (at most 0.32)
   figures: synth_cells=82298 cell_area_um2=12261 power_mw=152.88 setup_slack_ns=0.013834
     hold_slack_ns=0.003947 eco_instances=289
   scan flush: 9 chains, 1671 shift cycles; xcheck exit 0; slvt_pct 1.4 (1162 of 83851 cells)

The figures went to ``runs/signoff.csv`` in place of ``eco2-5``'s. The mutant and coverage
percentages and the IR figure of this run were not copied into this record.

.. image:: ../doc/images/eco2_7_final.png
