================================
ECO 1 functional patch, run size
================================

Run ``eco1-patch`` computed the functional patch of ECO 1 on the routed base revision with
``make eco1-patch-check THREADS=4`` and ``ECO_BASE_eco1`` set to the base revision's build folder.
The same scripts were run by hand on ECO 2, with ECO 1's synthesized netlist as both its base
netlist and its layout netlist, since ECO 1's layout did not exist. That ECO 2 figure is a
measurement of the patch size only.

Cause
=====

224 of the 283 changed functions of ECO 1 are the header parser's row registers, whose fields
change only for a constant-alpha subblock. ABC mapped the new field checks differently from the
base, so few nets inside them equal a base net, and each row register had its whole cone copied
down to the read data: the adder of the row total and the write multiplexer of every register.

Fix
===

The stage now first drives single inputs of base gates from nets of the new netlist, so that the
base multiplexers and adders behind them compute the new fields, and proves every sink behind
those inputs. The gates that are still copied are then mapped again by ABC for the fewest cells,
and the mapping is used only when it is proved equal. ``eco/check_patch.py`` proves the base
layout netlist with the patch applied against the ECO's netlist.

.. list-table:: Patch size
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ECO
     - Gates before
     - Gates after
     - New flops
     - Patch time after
   * - ECO 1 on the base
     - 1,566
     - 1,080
     - 40
     - 1 min 14 s
   * - ECO 2 on ECO 1's netlist
     - 887
     - 532
     - 20
     - 48 s

ECO 1 log line::

    eco patch: 283 next-state and output functions changed, 5079 rebuilt by synthesis and proved
    equal, 3 of those not proved; 14 registers renamed, 40 added, 0 removed; 136 base gate inputs
    driven anew, keeping 170 sinks by proof (166 changed); 1262 gates copied, 1080 after area
    mapping (0 outputs of it not proved), 794 base nets reused by proof of 800 candidates, 253 pins
    reconnected
    check patch: 13986 sinks, 13986 proved equal, 0 not proved

The check was also run on a patch with one reconnected pin moved to another net, and it failed on
that register (``not proved: d:bank_write.channel[3].data_register[7]``, exit status 1).

The patch is the same under two Python hash seeds. Its run time was 1 min 14 s on an idle
machine and up to 2 min 45 s beside other jobs, against 24 s for the copied cones alone. The ECO 2 check proved 13,998 of 13,998 sinks.

Apply stage
===========

``make build/eco1/fbd/6_1_eco.odb`` was run on the new patch and, with ``make -o``, on the patch
of the scripts before this change. The new patch first crashed in the sweep of dead drivers
(``double free or corruption``) because two removed gates shared an input net. The sweep now
follows net names, and the run then legalized the new cells (2.1 um at most). Both patches then
stopped in ``repair_design`` on the same base net, which new gates read and whose other loads are
held::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'segment_aligner.cell_11370/A2' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _69637_

The worst setup slack before repair was -234.6 ps with the new patch and -223.1 ps with the old
one. Repair, routing and the instance count were therefore not reached in this run.

Open points
===========

The patch of ECO 1 is still over the aim of 800 gates and flops. The 80 row registers of two of the
four header rows are still copied with the adder of their row total, and the running offset and
the segment start of the parse stage take about 360 gates. Offering new cones of up to 100 gates
for the inputs gave 1,121 gates, and a multiplexer of two offered nets in front of an input gave
1,084, so neither was kept. The proof of the area mapping was run once on a mapping with one
NAND2 turned into an AND2. It found 9 outputs not proved, and the copied gates were kept.
