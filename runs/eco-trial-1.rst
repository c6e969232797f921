=========================================
First trial of the ECO stage on fullpass-1
=========================================

The ECO stage ran on the routed database of run ``fullpass-1`` with a trial change that is not
part of the design and was kept out of the repository. The change was made to exercise every
kind of new flop:

* in each bank write channel, a 2-bit register on the channel's gated clock loads address bits
  1:0 XOR 3:2, and channel 3 XORs it into data register bits 1:0;
* in the register port, a register-domain level is set by a write to address 2, passes a new
  ``fbd_sync`` into the core and is ORed into flag 0.

The stage was run as ``make trial`` and ``make trial-check`` with ``ECOS=trial``, the base
revision in ``build/fbd`` and its sign-off parasitics, at 4 threads, then
``signoff run --only equiv,frozen,placement,routing,timing -j 4`` with a trial configuration made
from ``signoff/fbd_eco1.toml`` (scripts of commit 7811f02).

Patch and placement
===================

Synthesis mapped 6,203 next-state functions of the new netlist differently from the base,
although only two modules changed. Three of them differ; the other 6,200 were proved equal by
ABC. Twelve enumerated registers of the burst buffer and one merged twin
(``trial_register[0]`` for ``address_register[0]`` of channel 3) were paired by function. The
patch is 26 gates and 5 flops, reuses 71 base nets by proof, and removes one gate.

.. list-table:: Stage figures
   :header-rows: 1

   * - Stage
     - Result
     - Time, memory
   * - patch
     - 3 changed functions, 5 flops, 26 gates
     - 27 s
   * - apply (func)
     - 32 isolation buffers, 1 repair resize, 108 nets routed again
     - 3 min 26 s with the shift stage, 3.3 GB
   * - shift
     - 8 new scan inputs, all over the 10 ps margin (worst +10.1 ps), no buffer
     - (above)
   * - detailed route
     - 631 violations after the first pass, 0 after the fifth
     - 39 min 49 s, 27.5 GB at 4 threads
   * - fill, netlist, GDS
     - 536,153 cell instances in the GDS
     - 43 s

The two gated flops took leaves of the channel 3 write gate, the register-domain flop a leaf of
the register clock mux, and the synchronizer pair leaves of ``clk`` near the register port.
Chains 6, 7 and 8 took one flop each and chain 5 the synchronizer pair, 141.2 um of scan wire
more, which leaves the core chains at 1,535 and 1,536 flops.

Count and scan flush (``make trial-check``)::

    kind                     added     moved   resized   removed
    buffer or inverter          39         0         0         0
    fill                       441         0        28       673
    flop                         5         0         0         0
    logic                       20         0         1         1
    instances added, moved or resized: 534 of at most 1500 (fill included)
    SCAN FLUSH PASS: 9 chains, 1664 shift cycles

Sign-off
========

``equiv``, ``frozen``, ``placement``, ``parasitics``, ``routing``, ``corners``, ``sdc``,
``constrained`` and ``exceptions`` pass. ``frozen`` needs the five new flops and the removed gate
under ``except``. Its figures are 64 cells added, 1 resized, 0 moved, 1 removed and 214 nets
routed again.

.. list-table:: Against fullpass-1
   :header-rows: 1

   * - Figure
     - fullpass-1
     - Trial
   * - Setup, func, SS
     - -2.0 ps, 11 endpoints
     - -21.0 ps, 38 endpoints, TNS -196.7 ps
   * - Setup, func, TT / FF
     - +67.5 / +89.5 ps
     - +67.3 / +89.7 ps
   * - Hold, func, SS / TT / FF
     - +15.1 / +9.2 / +4.3 ps
     - +14.9 / +9.2 / +4.3 ps
   * - Hold, shift, SS
     - -105.2 ps, one endpoint
     - -104.6 ps, the same endpoint
   * - Clock slew at TT
     - 85 pins over
     - 86 pins over
   * - Signal slew at SS / FF
     - 29 / 21 pins over
     - 36 / 21 pins over

The worst setup path is the trial's own: channel 3's data register bit 0 had 22 ps in the base,
and the XOR and its isolation buffer took 34 ps of it in the placed estimate. The other new misses are bank write channel 1
data registers at up to -9.0 ps, against -0.9 ps in the base. Their path runs through a base net
(``_04040_``) that now also drives an isolation buffer, and whose wire the router laid again.

Faults found and mended
=======================

The first routed trial left 10 nets with no or partial parasitics at sign-off. The new gated
flops had been created with plain brackets in their names, while the database keeps them escaped,
so extraction did not find their pins. They are now created under escaped names.

In the same run the new gates hung directly on base nets, and the wire to them cost base paths
up to 14 ps (channel 1 data register 44 from -0.9 to -14.5 ps). Each such base net now drives one
isolation buffer at its driver, which brought that path to -9.0 ps. Hold repair then stopped with
RSZ-3009, because a load of a changed net was held, and it may now buffer ahead of such loads.

The detailed route was stopped twice from outside (SIGTERM after 39 and 10 minutes) while other
runs routed the base block, and once by hand while another route started beside it. It was run
again each time only with at least 30 GB free and no other detailed route running.

Not checked
===========

The trial ran only the listed checks. Bench, gate simulation, crossings, structure, grid, power,
IR drop, DRC and LVS were not run on it, nor ``goals`` (``eco_instances`` read 31 on the placed
database before routing). The remaining setup misses are the trial's; no ECO of the design has
been through the stage yet.
