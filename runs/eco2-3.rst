=================================================
ECO 2 rebuilt from its apply stage, eco2-3 and -4
=================================================

Run ``eco2-3`` built ECO 2 again from its apply stage on ECO 1's database, with the shift stage's
buffer names of commit b9970b6 (``ecoN_shift_hold_K``), at 8 threads, on 25 December 2026 from
08:33 UTC, after run ``eco2-2`` (``runs/eco2-2.rst``)::

    make build/eco2/fbd/6_final.gds build/eco2/fbd/6_final.v THREADS=8

Every stage gave the figures of run ``eco2-2``: apply stage setup +15.3 ps and hold +1.4 ps with 190
gates, 11 flops, 6 isolation buffers and 60 repair cells; 8 hold buffers in the shift stage; the
first route, with its pin list, clean at its fifth iteration with setup +17.2 ps and hold +1.4 ps;
nothing to do in the route repair; the second route clean at its fifth iteration with setup
+17.1 ps and hold +1.3 ps; GDS at 09:59. ``eco/count.py``: 281 instances added, moved or resized
of at most 1,500 (fill included).

The netlist again did not compile. ``insert_buffer`` had been given one name for the buffer and its
net, so each of the eight names was declared as a net and as an instance:

.. code-block:: text

   6_final.v:154478: error: 'eco2_shift_hold_017804' has already been declared in this scope.
   6_final.v:88174:      : It was declared here as a net.
   SCAN FLUSH FAIL: iverilog did not compile the netlist
   XCHECK FAIL: iverilog did not compile the design

The sign-off run (``signoff run signoff/fbd_eco2.toml -j 8 --record``) was stopped at 10:09, before
its verdict, once its parasitics check had failed on the same names and the scan flush had shown
the cause. Its checks that had ended by then:

.. code-block:: text

   PASS  lock, size, design, bench, coverage, placement, lvs, grid, electrical, slack, corners, macros
   FAIL  parasitics   0 of 3 items passed

``scripts/slvt_share.py`` passed with 1.2 %.

Run ``eco2-4`` started at 10:10 from the shift stage, with the buffer's net named apart from the
buffer (``ecoN_shift_hold_K_net``, commit 4197612).

Layout
======

.. image:: ../doc/images/eco2_final.png

``doc/images/eco2_final.png`` is drawn by ``flow/picture.py`` from ``build/eco2/fbd/6_final.odb`` of
this run, in which ECO 2 added 277 cells to ECO 1's layout (``eco/count.py``).
