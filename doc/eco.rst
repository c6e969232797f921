==========
ECO stage
==========

A functional ECO is applied to the routed database of the revision before it, so that macros,
pins, the power grid, the clock tree and every cell that the change does not replace keep their
places. ECO 1 follows the base revision (``build/fbd``) and ECO 2 follows ECO 1 (``build/eco1/fbd``).
Each ECO is built in ``build/ecoN/fbd`` from a patched copy of the RTL in ``build/ecoN/src``, which
must exist before the stage runs.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Output
     - Script
     - Step
   * - ``1_synth.v``
     - ``flow/synth.tcl``
     - The patched RTL, synthesized with the flow's own settings.
   * - ``6_0_patch.json``
     - ``eco/patch.py``
     - The functional patch, computed from the base and new synthesized netlists and the base
       revision's final netlist, with the base's timing on its sign-off parasitics.
   * - ``6_1_eco.odb``
     - ``eco/apply.py``
     - The patch is applied, new cells are placed and legalized, new flops join clock leaves and
       scan chains, the changed logic is repaired in mode ``func``, and the changed nets are
       routed again globally. The chain record ``3_2_scan_chains.json`` is written here.
   * - ``6_2_shift.odb``
     - ``eco/shift_hold.py``
     - The scan links that the ECO made, and the flop data inputs on the nets it changed, are
       timed in mode ``shift`` and buffered where hold is under the margin. In that mode both
       clocks come from the scan clock, so a new crossing into the register clock's domain is a
       hold path with the register clock's later branch (ECO 2's ``reg_port.abort_ack`` to its
       synchronizer).
   * - ``6_3_route.odb``
     - ``eco/route.tcl``
     - Detailed route of every signal net along its guides, antenna rounds, and timing on the new
       extraction (``reports/6_3_route_*``).
   * - ``6_4_repair.odb``
     - ``eco/route_repair.py``
     - Tie cells of their own for the ECO's new loads on tie nets, setup and hold repair of the
       ECO's cells on the route stage's extraction (``6_3_parasitics``), and taps on earlier nets of
       base buffer chains for inputs still under the setup margin.
   * - ``6_5_route.odb``
     - ``eco/route.tcl``
     - The second detailed route, as the first, with its reports in ``6_5/reports``.
   * - ``6_3_refill.odb``
     - ``eco/refill.py``
     - The fill of the revision before, put back wherever no cell covers it.
   * - ``6_final.odb``, ``.def``, ``.v``, ``.gds``
     - ``flow/final.tcl``, ``flow/gds.sh``
     - Fill of the remaining gaps, supply connection, netlist and stream-out, as for the base
       revision.

Functional patch
================

Synthesis names registers after the RTL, but gate and net names change with any edit, and ABC
maps unchanged modules differently once the net numbering before them moves. The patch is
therefore computed on functions, not names.

Registers are paired by name first. Registers that only one netlist names (enumerated names such
as ``burst_buffer.cell_5615``, and twins that synthesis merged under the other name) are paired
by clock source and next-state function, and a base register that pairs with a new name keeps
its base name in the layout. The patch records these layout names (``layout_names`` in
``6_0_patch.json``). ECO 2's base netlist carries the layout's names (below) and needs none of them.
Synthesis can also give one name to another register in each netlist: ECO 2's packs
``pixel_out.transform_third`` two words to a name and ECO 1's one, so ECO 2's
``transform_third[1][0]`` holds ECO 1's ``transform_third[2][0]``. When base registers are left
without a pair, the registers of both netlists whose next state differs join the pairing, by
their next state and by their next state with their own output held at 0 (a register that loads
itself when disabled); one that pairs with no other keeps its name as a register the ECO changed
(``match_swapped`` in ``eco/patch.py``). Every next-state function, clock gate enable, macro input and output
port of the new netlist is then compared with the base's, with register outputs, ports and macro
outputs as shared inputs. Equal structure settles most of them. The rest with equal signatures
under 4,096 random patterns are proved equal by SAT sweeping in ABC (``fraig``), and anything not
proved counts as changed.

The base netlist of ECO 1 is the base revision's synthesis, whose gates keep their names in the
layout. The base netlist of ECO 2 is not ECO 1's own synthesis, which names every gate afresh, but
the base revision's synthesis with ECO 1's patch applied (``ECO_EARLIER_SYNTH_eco2`` and
``patched`` in ``eco/patch.py``): the logic that ECO 1's layout holds, under the layout's names. A net
of the layout that ECO 1's patch names is taken as the synthesis net on the same driver pin, a new
flop gets the clock net of its first reference flop, and a net or instance that can't be found, or
a new flop whose clock is not the one the patch records, stops the stage; both faults were seen to
stop it on a changed copy of ECO 1's patch. With ECO 1's synthesis as the base, no gate of the base
netlist would have its name in the layout, and no base gate input could be driven anew.

A small change often reaches many sinks through base logic that stays correct, such as the row
registers of the header parser behind the field checks. The stage therefore first drives single
gate inputs of the base anew. The gates in the base cones of the changed sinks are visited from
the registers and ports towards the sinks. An input is driven by a net of the new netlist, by its
complement through an inverter (``ECO_INVERTER``) or by a constant when, on the random patterns,
the sinks behind it then differ from the new functions less often and no sink that matched stops
matching. Only new nets whose cones cost at most ``ECO_POINT_GATES`` (8) copied gates are offered,
and only where the new net's estimated arrival leaves ``ECO_POINT_SLACK`` (50 ps) of the base's
required time at the input. The arrival is the base's at the net's twin in the base, by structure or
by signature, and ``ECO_STAGE_DELAY`` a gate on from its inputs where it has none; a new register's
output counts as arriving at 400 ps. Without this estimate ECO 1 drove segment aligner inputs, which
the base fed from early signals, with cones behind the shifter, and missed setup at
``sub_data[80]`` by 35.4 ps (run eco1-apply).
Inputs that fix no sink are dropped. Every sink behind the remaining inputs is then proved against
the new netlist in ABC with the inputs in place. When a sink that matched on the patterns fails the
proof, the inputs in front of it are taken back and the proof is repeated. A sink that is still not
proved is driven from a copied cone like any other changed sink. The layout must hold the gate with
that input on the same net, through buffers, because repair may swap the inputs of a gate. Buffers
are never driven anew, because repair may clone them.

For every other changed function the gates of the new netlist are copied into the database, down
to the first net that is known equal to a base net: by structure, or by an ABC proof of a
candidate with the same signature. Base nets behind an input driven anew are not reused. Such a
base net is found in the layout by the name of its driving cell, which placement repair and the
clock tree keep. Buffers of the new netlist are not copied. New cells are named
``ecoN_cell_K`` and new nets ``ecoN_net_K``.

The copied gates are then mapped again by ABC (``ECO_AREA_SCRIPT``) on the synthesis library and
don't-use list. Because the ECO's limit counts instances, every cell's area is set to one plus a
hundredth of its true area, so that the mapper finds the fewest cells and breaks ties by area. The
mapped gates replace the copied ones only when ABC proves every output equal and there are fewer of
them. Otherwise the copied gates stay.

The area mapping makes some cones much deeper than synthesis did. A row total of the header parser,
which synthesis maps as a parallel-prefix adder, became a ripple of 19 gates in series. Each output
of the area mapping therefore gets an estimated slack: the base's arrival time at the nets its cone
reads, plus ``ECO_STAGE_DELAY`` (35 ps) for every gate on the longest way through the cone, against
the base's required time at the pins and ports it drives (``eco/base_timing.tcl`` on the base
database and its sign-off parasitics at SS). An output under ``ECO_DELAY_SLACK`` (50 ps) keeps the
cone that synthesis mapped for delay, where that cone is the shallower one, and the rest of the
copied gates are mapped for area with the kept nets as inputs. A new flop takes the required time of
its first reference flop. ``ECO_DELAY_SLACK`` set empty turns the estimate off.

.. list-table:: ECO 1 on the base revision, run eco1-patch
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Gates
     - Pins reconnected
     - Run time
   * - Copied cones alone
     - 1,566
     - 283
     - 24 s
   * - With inputs driven anew
     - 1,262
     - 253
     - 1 min 14 s
   * - With area mapping
     - 1,080
     - 253
     - 1 min 14 s

The 40 new flops come on top. The run drove 136 base inputs anew and kept 170 sinks (166 of them
changed) without a copied cone.

``make ecoN-patch-check`` (``eco/check_patch.py``) applies the patch to the final netlist of the
revision before and proves every next-state function, clock gate enable, macro input and output
port of the result against the ECO's synthesized netlist. Scan outputs are left out, because the
chains are stitched after synthesis and the scan flush checks them. The check fails on any sink
that is not proved.

New flops are the flow's scan flop (``SCAN_FLOP``) under the new netlist's register name.

The stage stops when the change adds a clock gate or a macro, moves a register to another clock,
removes a port's function or adds a port, since the clock tree and the pins are frozen.

Placement, clocks and scan
==========================

A new cell is placed at the mean position of the drivers of its inputs and the loads of its
output, over eight rounds, and then legalized with every other cell locked, so that only new cells
move. The other loads of a base net are not counted, because they pull a new cell away from the
driver and lengthen the base net. Fill is removed first and placed again in the final stage.

Each legalization is followed by a snap (``Session.snap`` in ``eco/session.py``): every moving cell
goes to the nearest run of whole fill cells of the database read whose width is its own, within
``ECO_SNAP_ROWS`` (6) rows and ``ECO_SNAP_UM`` (10 um), inside its lane region, and the cells that
find none are legalized again around the others. The final stage then puts the fill of the revision
before back in place wherever no cell covers it (``eco/refill.py``), and the filler placer fills only
what is left. The filler placer names a fill cell by its row and site, so a cell that covered part of
a fill cell, or one fill pass over the whole block, changed the fill beside it: on ECO 1's first
apply stage that came to about 2,400 fill cells with the old fill put back, and 5,700 without.

The base gates whose loads the patch took stay in place, unloaded, with their inputs on the base
nets as before. Removed, each left a gap that needed new fill; ``ECO_SWEEP = 1`` removes them. Their
input loads stay on the base nets, which is one reason why more of those nets get an isolation
buffer.

A base net that feeds new logic can get one buffer (``ECO_BUFFER``, named ``ecoN_isolation_K``) at
its driver, with the new loads on the buffer. The base paths through the net then see one more pin
and a short stub instead of the wire to the new cells, and the new logic sees one buffer delay more.
The buffer is kept only where the worst slack at the net's base loads is under
``ECO_ISOLATION_SLACK`` (30 ps) with the new loads on, and the buffer raises it by at least
``ECO_ISOLATION_GAIN`` (2 ps). Nets are tried one at a time, and the new cells are taken out of
timing (``set_disable_timing``) while the slack is read. The new paths are not repaired yet at
that point, and through a base load they would show their own slack instead of the base path's.

A new flop takes the clock leaf net and scan enable net of the nearest base flop with the same
clock source: the same clock gate for a gated register, the register clock mux, or the ``clk``
port. Among those, the flops of the same unit (the longest common name prefix) are preferred.
The leaf is chosen again once the new cells are legal, by each flop's legal place, and a leaf takes at
most ``ECO_LEAF_NEW`` (8) new flops, the flops nearest to a base flop of theirs choosing first. A leaf chosen only before legalization
could take many new flops that legalization then spreads far from its sinks, over the clock slew
limit.

A new flop farther than ``ECO_CLOCK_FAR_UM`` (20 um) from every base sink of the leaf it joined goes
beside the nearest of them, and the other new cells settle again around it before the scan stitching,
so that the first route, which takes every signal net anew, carries its data and scan nets. A flop
moved only after the first route would take its scan links and data nets across whatever lies between,
such as a bank memory whose grid leaves few tracks on M6. The new loads of a base tie net
get tie cells of their own in the apply stage as well (below).

New cells settle at the middle of the pins they connect to, a macro's pins counted where they lie. A cell
whose middle falls on a macro or its halo (``MACRO_HALO``) leaves it by the side with the least wire to
those pins, not by the nearest side, which the legalizer would take. ECO 1's bank write logic for
``plane_banks.macro[6]``, whose pins all lie on its east edge, had settled over the memory and gone to
both sides in turn, so that 61 nets had M6 guides across it (19 in the base) where its grid straps leave
four or five M6 tracks in every 1.08 um. Every incremental global route of an ECO also lowers the global
router's capacity over each macro by ``ECO_MACRO_ADJUSTMENTS`` (M6 by half), set before the route starts:
set later, it changed nothing. In a trial of ECO 1's apply stage on the base's global route
(``ECO_TRIAL_FROM``), 38 nets took M6 guides across the memory with the new settling and 27 with the
adjustment as well; the adjustment alone, at 0.5 or 0.7, gave 40.

New flops join the chains by location, each at the link of any chain of its domain where it adds the least
scan wire; a register-domain flop goes to chain 8. A flop whose only load is the D pin of another flop,
such as a synchronizer's first stage, is inserted directly ahead of that flop, and no flop is inserted
between such a pair. A removed register leaves its chain. The core chains each cover one region of the
die, so the new flops gather in the chains of their regions; the core chains are then balanced to within
one flop: while one chain is at least two longer than another, one flop passes from it to the shorter
one along the cheapest path of single moves between chains, each hop costing the scan wire that its
cheapest move adds (a move that shortens the wire counts as free). When each new flop instead went to
one of the shortest chains, a trial of ECO 1's apply stage on the base's global route added 1,549 um of
scan wire, with links of up to 349 um; with the paths, the same trial made 145 single-flop moves of at
most 0.5 um each, and the scan wire came out 316.5 um shorter than the base's, at the cost of 58 more
hold buffers on the new short links (69 against 11).

Repair and routing
==================

Timing is repaired on the sign-off parasitics of the revision before
(``build/signoff/NAME/parasitics``), read for every net whose pins did not change. The changed
and new nets get a lumped wire load from the span of their pins. ``estimate_parasitics`` is not
used, because the resizer would then estimate every net again and drop the extraction.

Repair may change only new cells and changed nets, and in one later pass the sizes of the
drivers of changed nets. Setup repair first sizes the new cells alone, because every changed base
cell counts against the instance limit and a new cell counts once however it is sized. Hold repair
may also buffer ahead of the loads of changed nets, since the resizer refuses a held load cell
(RSZ-3009). Clock and scan enable nets are held.

A base cell made wider by repair keeps its new size only where its row has room at the same place,
because its neighbours are locked. Every other change to a base cell is then undone, one cell at a
time, where the slack at the cell's outputs and flop input and at the outputs that drive it stays
at ``SETUP_MARGIN``, or at the pin's own slack in the base less ``ECO_ISOLATION_GAIN`` where that
was lower (never under zero unless the base was), or where the change gained less than 0.1 ps. The
base slack is read at every cell output and flop input before the patch is applied. The new cells
are then sized once more for what the base cells gave back.

Hold on new scan links in shift mode is repaired by buffers inserted one at a time at the scan
input (``ECO_BUFFER``), because ``repair_timing`` spends its passes on the block's worst shift
endpoint.

The route repair (``eco/route_repair.py``) frees each base net with new loads of the ECO for slew
and capacitance repair, and each base net that the first route's extraction reads over its slew or
capacitance limit: the full first route lays every base wire anew, so a base net that stood at its
limit can cross it. A buffer that this repair inserts farther than ``ECO_BUFFER_UM`` (5 um) from
the middle of its loads (median x and y) moves there before timing repair, since the resizer puts it
beside the driver. ECO 1's bank write logic lies on both sides of the bank memory
``plane_banks.macro[6]``: with a buffer at a driver on one side, both the driver's net and the
buffer's net cross the memory on M6, where its grid straps leave four or five tracks in every
1.08 um, and the global router, which counts the tracks between the straps, sees no overflow.

The wires of every net whose pins changed are removed, and the router routes those nets again
between ``global_route -start_incremental`` and ``-end_incremental``. The detailed route stage then
runs in one of two ways, set for each ECO by ``ECO_ROUTE_eco1`` and ``ECO_ROUTE_eco2`` in
``eco/eco.mk``:

- ``full`` (``eco/route.tcl``) removes the wires of every signal net and routes the whole block along
  the guides, as the flow's route repair does: the guides of untouched nets are those of the revision
  before. ECO 1's first route runs so, because a first route that keeps the untouched wires can stop
  with DRT-1231 on a base pin that has lost its access point.
- ``keep`` (``eco/route_keep.py``) keeps every wire of the routed database before the stage's changes,
  except on the nets of each cell that is new, moved, resized or turned since then, and of each cell
  within ``ECO_CLEAR_UM`` (1 um) of one, so that the neighbours of a changed cell get new pin access
  as well. Each run stops after ``ECO_KEEP_ITERATIONS`` (20) iterations of the router, since its
  last violations sit in one spot that the router then works on one thread at a time. A macro is
  nobody's neighbour: its pins lie on its left edge, and its write-data pins hold
  the base revision's thinnest hold margin. ``eco/route_keep.sh`` runs it at most ``ECO_ROUTE_RUNS`` (4) times. A run that the router
  stops with DRT-1231 writes the pins it names to ``route_pins.txt`` in the stage's folder, and the
  next run clears those cells' nets and their neighbours' too. A run that ends with violations in the
  router's report is followed by one on its own result, which routes again the signal nets that the
  markers name, the nets of the cells within ``ECO_CLEAR_UM`` of each marker and the nets with a wire
  within ``ECO_CLEAR_UM`` of it, since the wires in the way around a marker often belong to nets whose
  cells lie elsewhere. A result that still
  has violations after the last run is moved to a name ending in ``_failed.odb``, and the stage
  fails. ECO 2's first route and every ECO's second route run so.

DRT-1231 can name pins on nets that the keep route keeps, with no changed cell on them and neither
cell cleared: the router names them later, when it takes those nets up again in its repair
iterations. Clearing the neighbours of every pin of every net routed again would cover such a case
but add about 39,000 nets to some 4,000 cleared. Instead ``eco/NAME_route2_pins.txt`` and
``eco/NAME_route1_pins.txt`` (``PINS_SEED``), where they exist, list pins that DRT-1231 named in
earlier builds, copied from their ``route_pins.txt``; the route clears their cells from its first run,
which saves a run of about 30 minutes. ECO 1 has a list for its second route; ECO 2 has one for each
route. The pins in them were named on earlier base layouts, so a route on another base can stop on
other pins and take another run. Each list is an input of its route's stamp.

Both ways share the route with its antenna rounds and the extraction with its reports
(``eco/route_common.tcl``). ``eco/route_log.py`` reads the router's marker report and the pins of
DRT-1231 in its log, and refuses a report without violation, a marker without box and a log that
names no new pin; ``make eco-test`` (part of ``make test``) runs it on good and bad text
(``eco/route_log_test.py``).

The router runs at ``ECO_THREADS`` (the flow's ``THREADS`` unless set). It needs about 28 GB on this
block, so no other detailed route may run beside it.

The first route's own extraction then drives a repair, as the flow's route repair does for the base
(``eco/route_repair.py``). The apply stage's lumped wire loads are light on base nets with many
new loads, and the base's tie-high net also drives the macros' tie pins, so the first route's
extraction can read setup, hold and slew misses that the apply stage did not. The ECO's new loads on a
base tie net get a tie cell of their own for the loads within ``ECO_TIE_UM`` (15 um) in the apply
stage (and in the repair, for any such load left), and on each clock leaf where a new
flop's clock pin reads more than ``ECO_CLOCK_SLEW`` (60 ps at SS) it moves each new flop further than
``ECO_CLOCK_UM`` (5 um) from every other sink of the leaf beside the nearest one. It repairs slew, setup
(``ROUTE_SETUP_MARGIN``) and hold (``ROUTE_HOLD_MARGIN``) on the ECO's cells, its nets and the base
drivers of the nets it reads; for slew and capacitance, each base net with new loads is free too, with
its driver and loads (a held base driver whose loads are mostly new would keep its slew miss), and buffers the scan inputs of new flops still under the hold margin one
at a time, since the resizer does not buffer the held base net that feeds them. Every cell of the
routed database read stays locked in legalization except the moved flops and the cells made wider that
overlap their locked neighbours, which move onto whole fill cells (a base cell so counts as moved and
resized), so that the second route changes little of the first. The second route then keeps the
first route's wires away from the cells that the repair changed.

After the setup repair, an input on a path still under the setup margin whose net is driven by the
last of a chain of base buffers moves to an earlier net of that chain: every net of the chain carries
the same value. The tap is the earliest net of the chain, two buffers up or more, with a pin within
``ECO_TAP_UM`` (10 um) of the input's cell, and it must be at least ``ECO_TAP_GAIN`` (20 ps) earlier
at SS; the setup repair then runs again. The moved input counts as a pin reconnected, not as a cell
moved or resized, and both nets are routed again by the second route. The flop
``header_parser.group[1]`` drives about 400 loads through a chain of large buffers, and ECO 1's patch
reuses a base gate at the end of that chain.

Last, the base logic cells on the worst setup paths (one to an endpoint) that run through a cell of
the ECO and are still under the setup margin may be sized too: other sizes and threshold voltages of
the same function, with no buffers, pin swaps or cloning, and each counts as a base cell resized. The path
from ``header_parser.group[1]`` to ``header_parser.offset[1]`` spends most of its delay in buffers of
that flop's chain and base gates before the patch, which the earlier steps hold.

The patch, apply and shift stages run with Python's string hashing fixed (``PYTHONHASHSEED=0``):
with it free, two runs of the patch gave the same gates and inputs driven anew, named in another
order.

Checks
======

``make ecoN-check`` runs ``eco/count.py`` and the scan flush on the ECO's netlist and chain
record. The count lists added, moved, resized and removed instances by kind against the revision
before, fill included, and fails when the added, moved and resized instances exceed
``ECO_MAX_INSTANCES`` (1,500).

Each ECO has its own sign-off configuration (``signoff/fbd_eco1.toml``, ``signoff/fbd_eco2.toml``).
``files.synth`` is the ECO's own synthesized netlist, so that ``equiv`` proves the layout against
the patched RTL. ``[frozen]`` compares the layout with the revision before it, and the goal
``eco_instances`` bounds ``cells_added + cells_moved + cells_resized`` at 1,500. ``[frozen]`` keeps
the ports, pins, pin order, outline and clock tree. The clock tree check reports each new flop as a
new sink, so the new flops, printed at the end of ``reports/6_1_eco.txt``, are listed under
``[frozen] except``. Placement is not kept, because new cells take the places of fill cells; moved
cells count toward the instance goal instead, which is the limit that the requirements set.

Commands
========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Does
   * - ``make eco1``, ``make eco2``
     - The ECO from its patched RTL to GDS.
   * - ``make eco1-patch-check``, ``make eco2-patch-check``
     - The proof of the patch on the layout netlist of the revision before.
   * - ``make eco1-check``, ``make eco2-check``
     - The instance count and the scan flush.
   * - ``signoff run signoff/fbd_eco1.toml``
     - The ECO's sign-off.

ECO 2 reads the sign-off parasitics of ECO 1, so ECO 1's sign-off runs before ECO 2 is built.
Every stage is redone when the content of one of its inputs changes (``flow/stamp.py``). A SPEF is
read without its ``*DATE`` line, so a sign-off run again on an unchanged database, as ``make signoff``
does, leaves the ECO stages that read its parasitics current.

Trial on an unrouted base
=========================

For a trial before the base revision is routed, ``ECO_TRIAL_FROM`` names a build folder that has
reached global route. ECO 1 then runs on a stand-in base in ``build/trial-base``: its
``6_final.odb`` is that folder's ``5_1_grt.odb``, its ``6_final.v`` is written from that database
(``eco/trial_base.tcl``), and its parasitics at both corners are estimated from the global route
(``estimate_parasitics -global_routing``) instead of the sign-off extraction. The option is off
when ``ECO_TRIAL_FROM`` is empty, which is the default, and figures from a trial must name it::

    make build/eco1/fbd/6_2_shift.odb ECO_TRIAL_FROM=FOLDER THREADS=4
    openroad -python -exit eco/count.py build/trial-base/6_final.odb build/eco1/fbd/6_2_shift.odb 1500

