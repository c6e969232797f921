=========================================================
ECO 2's first physical stages on a stand-in, eco2-trial-1
=========================================================

Run ``eco2-trial-1`` ran ECO 2's patch, apply and shift stages for the first time, on 24 December
2026 from 22:00 UTC, while ECO 1 was being routed again (run ``eco1-7``). Its base was a stand-in for
ECO 1's layout: ECO 1's ``6_2_shift.odb`` of run ``eco1-7`` (ECO 1's cells placed, not routed) with
parasitics estimated from its global route by ``eco/trial_base.tcl``, in
``/var/cache/rugbyne-fbd/trial-eco2-base``::

    make build/eco2/fbd/6_2_shift.odb ECO_BASE_eco2=<stand-in> ECO_PARASITICS_eco2=<stand-in>/parasitics \
      ECO_PATCH_eco2=<stand-in>/6_0_patch.json THREADS=4

The stand-in has no fill and no detailed routes, so its timing is the global route's estimate. It
read ``worst slack max -3.7``, ``worst slack min 6.0`` before any ECO 2 change. The trial found two
faults in the patch stage and a timing fault in ECO 2's RTL. Each was fixed and the stages ran again.

Patch stage faults
==================

1. ``eco/base_timing.tcl`` stopped with ``22 port objects do not have a arrival_max_rise
   property``: ECO 2's patch asks for the arrival at the input port ``burst_valid``, and the timer
   keeps arrivals on a port's pin, not on the port. The script now reads the port's pin
   (``sta::get_port_pin``) and fails on a name that matches no port or several. ECO 1's patch names
   no port, so its result is unchanged.
2. The apply stage stopped with ``removed register pixel_out.transform_third[2][0]$_DFFE_PP_ still
   has loads``. ECO 2's synthesis packs ``pixel_out.transform_third`` two words to a name, ECO 1's one
   word to a name, so the same name holds another register in each netlist: ECO 2's
   ``transform_third[1][0]`` holds ECO 1's ``transform_third[2][0]`` (both read ``beat_green[2]``),
   and ECO 2's ``transform_third[0][8]`` holds ECO 1's ``transform_third[1][0]``. The patch paired
   registers by name first, so it counted 8 registers removed, 8 added and 16 changed. In
   ``eco/patch.py``, ``match_swapped`` now runs when registers are left removed after the pairing by
   clock and next state: the registers of both netlists whose next state differs join the pairing,
   by their next state and by their next state with their own output held at 0 (a register that
   loads itself when disabled), and one that pairs with no other keeps its name as a changed
   register. On ECO 2 it pairs all 16 (38 renamed, 12 added, 0 removed, in 17 s). On ECO 1 no
   register is left removed, so the new step does not run and ECO 1's patch is unchanged.

Timing of the planes report
===========================

The RTL of ``eco/eco2.patch`` at the start sent a killed entry past the lanes with zero planes and
added its planes to ``lanes_active`` in the next cycle, which took a fifth bit. The apply stage after
the two fixes, with its repair, read:

.. code-block:: text

   worst slack max -345.0   (lanes_active[3] from lanes[3].decode_lane.current_planes, 701 endpoints)

The path runs through the queue's accept (``accepted_count``, 1,050 ps) and then a 5-bit adder of
eleven ECO gates. With the skipped planes registered first and added a cycle later, the accept left
the path, but the fifth bit of ``lanes_active`` changed the W sums of ``fbd_burst_buffer``, whose base
setup slack is 40.7 ps (``work``) and 45.0 ps (``ahead``) on the stand-in, and the patch put the
correction for the fifth bit after the base's sum:

.. code-block:: text

   6_1_eco_wns_setup.txt: worst slack max -518.9   (burst_buffer.work[6], from plane_quad0[3])
   6_1_eco_tns_setup.txt: tns max -9975.3

The final RTL keeps ``lanes_active`` as in the base revision. A killed entry enters the dispatch
queue with its data cleared and its planes kept, the lanes decode it to zero coefficients, and the
lanes report its planes as for any entry, so W, admission control and ``fbd_burst_buffer``'s sums are
not touched. doc/plan.rst, section Killed tile, gives the rule and why the report was dropped.

With that RTL:

.. code-block:: text

   eco patch: 320 next-state and output functions changed, 7762 rebuilt by synthesis and proved equal,
   0 of those not proved; 38 registers renamed, 11 added, 0 removed; ... 1028 gates copied, 859 after
   area mapping (0 outputs of it not proved), 83 base nets reused by proof of 227 candidates,
   320 pins reconnected
   isolation: 519 base nets feed new logic, 6 under 30 ps with the new loads on, 6 of them gain 2 ps
   or more from a buffer
   6_1_eco_wns_hold.txt: worst slack min 6.0
   6_1_eco_wns_setup.txt: worst slack max -8.8
   6_1_eco_tns_setup.txt: tns max -53.6
   chain lengths 1541 1541 1542 1542 1542 1542 1542 1542 55

The 320 changed functions are the D inputs of ``lane_dispatch.queue_data``; the last misses sit on
them (``queue_data[2][20]`` at -6.7 ps in the apply stage's last repair), against -3.7 ps on the
stand-in before the patch.

Function checks of the final RTL
================================

On the sources of ``make eco2-src`` with the final ``eco/eco2.patch``:

.. code-block:: text

   make eco2-model: selftest: pass, revision base / eco1 / eco2
   signoff run signoff/fbd_eco2.toml --only lock,design,bench -j 4 --out build/signoff/eco2-bench
     figures: bench_lanes=12 bench_tile_cycles=22.667 bench_latency_cycles=29
     SIGNOFF PARTIAL fbd-eco2 (not signed off): 3 passed
   make eco2-synth: 81672 cells, 12389 flops (ECO 1: 82481 cells, 12378 flops)
   python3 model/fbd_cycle.py --aborts 300 (seed 1): the tiles not killed keep the worst latency of
     the same streams without aborts at every L from 12 to 20 (29 cycles; 32 at L = 20), W ends at 0
     in every stream, 158 to 198 tiles killed at L = 12 to 19, 168 at L = 20

Coverage and mutants of the final RTL did not run in this trial; they run in ECO 2's sign-off.
The registered report of skipped planes (the intermediate RTL) also passed the bench and the model's
abort runs before it was dropped for the timing of ``fbd_burst_buffer``.
