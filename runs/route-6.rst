route-6: clock trunks routed first and held
===========================================

Route-6 carries the steps of dfm-4 into the flow and rebuilds the block
from the tree stage on route-5's placement, with ``FLOW_THREADS=14``
(commits ``843c7a6`` and ``2fbe638``). Changes against route-5:

- Tree stage (``flow/trunk_cells.tcl``): trunk cells whose trunk pins lie
  under an M6 strap or beside an M5 strap move by whole sites and by two or
  four rows to a clear spot, and every trunk cell is locked.
- Trunk stage (``flow/trunks.tcl``, new): the 350 trunk nets are routed
  alone, with M2 to M5 blocked outside the pin-access windows, windows cut
  apart where they meet, and M7 kept out over the V6/V7 stack groups.
- Route and ECO stages: the trunk wires are held as special wiring while
  the signal nets are routed, then copied back and compared
  (``flow/trunk_hold.py``). The ECO runs in three sessions for this
  (``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/eco_timing.tcl``).
- Markers stage (``flow/markers.tcl``, new, below).

``flow/clock_trunks.rst`` describes the method.

The route and ECO stages of this run ran with the first version of
``flow/trunk_hold.py``, whose copy lost the wires' patches (see Trunk
patches below). The markers stage and everything after it ran with the
corrected script (commit ``e0dbcee``), with ``make -o`` keeping the route
and ECO databases, so a plain ``make`` would now route those two stages
again. A rebuild with the corrected script throughout was not run.

Tree, global route and repair
-----------------------------

.. code-block:: text

   cts: 1341 trunk cells, 728 moved off the straps, 0 without a free spot
   cts: 0 trunk pins left in a strap shadow
   cts_tree: core_clk: 9063 register clock pins, SS late 273.5 to 320.3 ps (spread 46.7), FF early 167.8 to 198.1 ps (spread 30.3), worst SS slew 84.2 ps
   cts_setup_wns: worst slack max 4.98
   cts_hold_wns: worst slack min 9.30
   Total          6054870       1573436           25.99%             0 /  0 /  0
   grt_setup_wns: worst slack max -22.69
   grt_tree: core_clk: 9063 register clock pins, SS late 274.3 to 322.8 ps (spread 48.5), FF early 168.7 to 201.2 ps (spread 32.5), worst SS slew 93.2 ps
   repair_setup_wns: worst slack max 6.46
   repair_hold_wns: worst slack min 9.06
   repair_overflow: 0 tracks over capacity in 0 global-route cells

The moves cost the tree nothing: the spread at the tree stage is 46.7 ps
against route-5's 46.9 ps, and 48.5 ps at global route against 51.3 ps.
A first start of the tree stage moved no cell, because the strap test
compared a shadow's missing name with the empty name of the cell being
tested; it was stopped after the tree figures and fixed.

Trunk stage
-----------

.. code-block:: text

   trunks: 350 trunk nets, guides of 66510 other nets cleared
   trunks: 1691 pin windows, 1118 pairs cut apart
   trunks: 1899 slabs, 81100 blockages on M2 to M5
   trunks: 30520 M7 stack pads in 3815 groups kept out
   [INFO DRT-0199]   Number of violations = 636.  (then 171 150 117 114 113 113 113)
   trunks: 113 markers after the trunk route
   [INFO DRT-0267] cpu time = 05:17:24, elapsed time = 00:26:17, memory = 10430.58 (MB), peak = 11402.90 (MB)

Every one of the 113 markers lies between one trunk net and the stage's
own blockages, so every trunk net was held
(``trunk hold: 350 trunk nets held as 19464 special shapes, 0 routed with
the signal nets``). On the trunk nets alone, rule 1 counts 69 shapes.

Detailed route and ECO
----------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23250.  (then 4017 2792 113 8 1, and 1 to iteration 64)
   [INFO DRT-0267] cpu time = 07:01:47, elapsed time = 00:33:58, memory = 14068.71 (MB), peak = 17290.79 (MB)
   trunk hold: 350 trunk wires copied back, 0 differ from their source []
   eco_before_setup_wns: worst slack max -11.15
   eco_before_hold_wns: worst slack min -12.11
   eco_before_hold_tns: tns min -144.93
   eco: slew round 1 split 43 nets, 71 buffers in all
   [INFO RSZ-0032] Inserted 159 hold buffers.
   eco: 520 cells added or resized
   [INFO DRT-0199]   Number of violations = 23268.  (then 3767 2746 142 11 2 2 1, and 1 to iteration 64)
   eco: 1 router markers after the ECO, 1 after the detailed route
   trunk hold: 350 trunk wires copied back, 0 differ from their source []
   eco_setup_wns: worst slack max 5.23
   eco_hold_wns: worst slack min 7.75

With the trunks fixed, the signal route took 34 minutes (route-5: 85 at
ten threads) and the ECO's 39 (route-5: 87). The routed block before the
ECO missed hold on 467 endpoints (route-5: -3.02 ps), which the ECO's
bounded hold repair closed with 159 buffers. Why the held trunks change
the hold picture this much was not examined.

Both routes left one marker of the same kind, an M4 spacing at the notch's
west edge (``payload_half_data[205]`` at y = 172.80 um, then
``payload_half_data[172]`` at y = 164.69 um). The net runs from a payload
bank pin down the edge on the last M5 track before the notch to a cell
south of it, and its V45 on that track puts the M4 enclosure 0.061 um from
the notch, inside the 0.072 um that the LEF's spacing table asks beside a
wide shape. Route-2 to route-4 had the same marker, and route-5 none.

Markers stage
-------------

The new stage holds the trunks again, takes the wires off the signal nets
with a shape within 2 um of each marker (``flow/marker_nets.py``) and
routes them again. A first trial with that alone (106 nets) stayed at one
marker from its third iteration on and was stopped. The stage therefore
also bars M4 from the last M5 track for the reroute (a minimum-width M4
blockage 0.048 um inside the edge) and takes the wires off the nets within
0.096 um of the edge:

.. code-block:: text

   marker nets: 1 markers in build/flow/reports/eco_drc.rpt, 107 signal nets within 2.0 um of one or the notch strip lost their wires
   [INFO DRT-0199]   Number of violations = 151.  (then 5 3 0)
   markers: 1 router markers after the ECO, 107 nets routed again, 0 markers left
   finish: 0 router markers, 856909 instances with fill

The stage took 13 minutes at 14 threads, most of it in the router's two
sweeps of the whole block.

DFM rule 1
----------

``make dfm_rules`` on the finished block:

.. code-block:: text

   1              69            0  FAIL    350 trunk and 993 leaf nets traced from core_clk fabric_clk, 350 of them listed, 350 trunk nets routed, 0 unclassified, 13543 trunk shapes below M6
   2               0            0  PASS    1113 reserved tracks from x = 0.208 um every 0.256 um, 38421 M7 shapes
   3               0            0  PASS    18973 instances of 273 padded masters
    class                       shapes   vias    wire um
    a  pin jog                      36     24      2.052
    b  off-guide run                 2      1      0.192
    c  under a stack group          11      7      0.704
    d  other                        20     14      1.088

The count is the trunk stage's own, shape for shape: the signal route, the
ECO and the markers stage left the held trunks as they were.

.. list-table::
   :header-rows: 1

   * - rule 1 shapes
     - route-4
     - route-5
     - dfm-4 (trunks alone)
     - route-6
   * - a, pin jog
     - 
     - 557
     - 39
     - 36
   * - b, off-guide run
     - 
     - 63
     - 2
     - 2
   * - c, under a stack group
     - 
     - 108
     - 6
     - 11
   * - d, other
     - 
     - 55
     - 7
     - 20
   * - all
     - 3,097
     - 783
     - 54
     - 69

Nearly all 69 are one form: 22 short M5 jumpers (0.07 to 0.38 um, a VIA56
at each end, 45 vias in all) where an M6 trunk wire changes track, and one
M4 step with its VIA45. They are the shapes behind the trunk stage's 113
markers against its own blockages.
``runs/route-6/jumper.png`` shows one (``core_clk_trunk_1_0_net`` at
x = 11.44 um, y = 150.0 um) beside the M5 supply straps, and
``runs/route-6/trunks.png`` the trunk nets over the outline.

What limits them was read from the trunk wires. Every M7 trunk wire of
route-6 (1,254 of them) and of route-5 (831) lies on the M7 track midway
between two reserved tracks, and none on the two tracks beside a reserved
one. A reserved track is an obstruction 0.032 um wide, and the trunk
rule's 0.072 um spacing closes both tracks next to it (0.032 um apart), so
the trunks have one M7 track in four. A change of M6 track that finds that
track taken nearby goes down to M5 against the trunk stage's blockages.
Not tried: a trunk rule with the kit's own spacing on M7, which would open
three tracks in four but leave a trunk 0.032 um from a chip net on a
reserved track.

Trunk patches
-------------

The first sign-off of the finished block (stopped once the failures below
were read) failed the GDS check and the DRC:

.. code-block:: text

   fail gds/wires: 4310 wires, vias or pins of the database are missing from the GDS: on M2 at 0.000 0.000 um, ...
   fail rule/V1.M2.EN.2: 299 of 'enclosure of V1 by M2 on one side : 5nm' ...
   fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (120.52, 139.22) in zrr, (120.52, 155.42) in zrr
   fail rule/V1.S.3: 2 of 'Min. corner-to-corner spacing between two V1 instances ...' at the same places

The trunk wires carry 4,310 patches (small rectangles that the router adds
for minimum area and via enclosure). The copy in ``flow/trunk_hold.py``
took each patch from the wire's shape list, which has none, and so wrote
every one as an empty box at the origin. Its shape-by-shape comparison
walked the wire's paths, which leave patches out, and passed. The copy now
reads the four offsets from the wire's data, the hold adds the patches to
the special wiring, and the comparison runs over the decoded opcodes. Run
on route-6's ECO database against the trunk stage's, it finds all 350
trunk wires different; on the trunk stage's against itself, none.

The held trunks of the route and ECO stages therefore lacked their
patches, and the signal nets were routed without them in the way. The
markers stage now holds the trunk stage's wires, patches included, and
puts them back from there. Run again so, it found and cleared the signal
wires that crowded the patches:

.. code-block:: text

   trunk hold: 350 trunk nets held as 23774 special shapes, 0 routed with the signal nets []
   marker nets: 1 markers in build/flow/reports/eco_drc.rpt, 107 signal nets within 2.0 um of one or the notch strip lost their wires
   [INFO DRT-0199]   Number of violations = 338.  (then 189 2 0)
   markers: 1 router markers after the ECO, 107 nets routed again, 0 markers left
   trunk hold: 350 trunk wires copied back, 0 differ from their source []
   final_setup_wns: worst slack max 5.23
   final_hold_wns: worst slack min 7.78

Its block passed the whole sign-off (``signoff-6.rst``). (The stopped first start of that stage also
began the route stage again, because ``make -o`` does not pass to the
sub-make of ``make signoff``; it was stopped before it wrote anything but
its hold database and logs, and the route database stayed as it was.)
