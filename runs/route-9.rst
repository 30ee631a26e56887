route-9: release 1.5 from synthesis to the finished block
=========================================================

Route-9 builds release 1.5's RTL (commit ``e635c41``, run synth-4) through
the whole flow in one empty build folder, ``make gds views
FLOW_THREADS=14``, with the constraints' new bound on the held
configuration word (1176 ps instead of 2500 ps). The floorplan, clock tree
and routing scripts are those of route-8. The ECO stage failed twice and
was changed three times before it passed; the stages before it ran once.

Synthesis to route
------------------

.. code-block:: text

   place_wns: worst slack max 0.20
   cts_tree: core_clk: 9206 register clock pins, SS late 278.3 to 327.3 ps (spread 48.9), FF early 170.2 to 203.2 ps (spread 33.0), worst SS slew 86.7 ps
   cts_setup_wns: worst slack max 5.25      cts_hold_wns: worst slack min 9.58
   grt_tree: core_clk: 9206 register clock pins, SS late 278.3 to 352.1 ps (spread 73.8), FF early 171.2 to 225.6 ps (spread 54.5), worst SS slew 92.1 ps
   repair_before_setup_wns: worst slack max -41.37   repair_before_hold_wns: worst slack min -5.23
   repair_setup_wns: worst slack max 5.72            repair_hold_wns: worst slack min 8.75
   repair_overflow: 0 tracks over capacity in 0 global-route cells
   trunks: 173 markers after the trunk route
   trunk hold: 348 trunk nets held as 22823 special shapes, 2 routed with the signal nets ['core_clk_trunk_0_0_3_net', 'core_clk_trunk_1_3_0_net'], 26447 spacing blockages on M6 and M7
   [INFO DRT-0199]   Number of violations = 24077.  (then 3862 2523 84 2 2 0)
   [INFO DRT-0267] cpu time = 03:26:16, elapsed time = 00:17:05, memory = 14312.34 (MB), peak = 17537.35 (MB)

The 143 new flip-flops of the release engine moved the placed worst slack
from +13.18 ps (place-4) to +0.20 ps, and the repair at global route
started 18.7 ps further behind than route-8's (-41.37 against -22.69 ps)
and still ended at +5.72 ps with no overflow. Two trunk nets were left to
the signal route (route-8: none); the trunk ECO stage later redraws any
trunk wire that this puts below M6.

ECO stage
---------

Before the ECO, with the route's extraction, setup was -27.85 ps at
``u_lookup/c5_far[10]`` and hold -0.98 ps. The stage failed twice:

1. ``[ERROR GRT-0703] No segment was found in the routing that connects to
   the pin position.`` in the first move of the setup repair, a buffer
   removal. Removing a buffer merges the global routes of its two nets, and
   the buffer's pin lay on no end of a segment of the routed net. The
   setup repair now runs with ``-skip_buffer_removal``.
2. A crash (signal 11) in ``odb::dbITerm::setAccessPoint``, called from the
   router's write-back of access points, after the ECO's detailed route
   had finished with 0 violations. The database still held the 21,421
   access points that the route stage wrote, also on the cells that the
   ECO had resized. Running ``pin_access`` on the ECO's database reproduced
   the crash in 27 s, and the same session with those access points
   destroyed first passed. ``flow/eco_route.tcl`` now drops them before
   the route, and ``flow/port_eco_route.tcl`` does the same.

The run that passed both showed a third fault, of the result: after the
detailed route and extraction, setup was -17.96 ps at the same endpoint
(TNS -22.51 ps, three endpoints), although the repair had reported
+5.58 ps. The repair had swapped the path's buffer ``place13314``
(BUFx3, 32 fF of routed load, 96 ps slew) to SLVT, and it timed the
swapped cell's nets from placement, which is optimistic for that net. The
repair's setup margin went from 5 to 30 ps, which covers that 23.5 ps
error, and the stage ran once more.

With the margin of 30 ps the repair resized 419 cells (413 of them to
another threshold voltage, 6 up) and reported +32.16 ps; routed and
extracted, setup was -6.14 ps at ``c5_far[5]`` (TNS -11.11 ps, three
endpoints) and hold +7.18 ps. The worst path now ran through
``place9054``, a BUFx2 with 28.3 fF of routed load and a 190 ps edge, so
the estimate's error had reached at least 38 ps on another net. A larger
margin would only move that error to the next net.

.. code-block:: text

   eco before repair (route's extraction):  setup -27.85 ps   hold -0.98 ps
   ECO with margin 5, routed:                setup -17.96 ps   hold +7.84 ps   (3 endpoints, TNS -22.51)
   ECO with margin 30, routed:               setup  -6.14 ps   hold +7.18 ps   (3 endpoints, TNS -11.11)
   eco: 0 router markers after the ECO, 0 after the detailed route
   markers: 0 router markers after the ECO, 0 nets routed again, 0 markers left

Setup on the routed block
-------------------------

The three threshold voltages of an ASAP7 cell share one footprint and pin
layout, so a swap to SLVT changes no wire. The finish stage
(``flow/finish.tcl``, Routed setup by threshold voltage) now extracts the
routed block first, and swaps every data cell on each path that misses
setup to its SLVT twin, clock tree cells left out, for up to three rounds;
the list goes to ``build/flow/reports/finish_vt_swaps.rpt``. Tried on the
markers stage's database in a session of its own before it went into the
stage: the first version swapped a trunk buffer and a leaf buffer of the
clock tree as well, which took hold from +7.18 to +3.93 ps; with clock
cells left out, 31 cells in one round gave setup +28.92 ps and hold
+6.37 ps.

The first finish stage with the swaps extracted the block in its own
session before saving it, which drops the router's patches and reorders
the wires: the trunk ECO's whole-block check then found 80,004 markers
(10,000 of each kind, the checker's cap). The extraction now runs in a
session of its own (``flow/finish_extract.tcl``), as the ECO's does, and
the same finish stage gave 454 markers.

Shorts at two trunk nets
------------------------

The trunk ECO then stopped on one new marker, a short on M2 between the
trunk net ``core_clk_trunk_0_0_3_net`` and a signal net. The finished
block already had twelve shorts on M2 and M3 between
``core_clk_trunk_0_0_3_net`` or ``core_clk_trunk_1_3_0_net`` and signal
nets or pins. These are the two nets that the route stage routed with the
signal nets because the trunk stage had left markers on them, and the
route and ECO stages routed them clean. The markers stage, though, held
the trunks from the trunk stage's database and put its wires back, so the
two nets got their trunk-stage wires again, shorts included. Route-8 had no
such net, so this never showed. The markers stage now holds and puts back
the trunks of the ECO's block, and the stages from the markers stage on
ran again.
