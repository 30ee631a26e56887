dfm-3: trunk nets routed inside pin-access windows
=================================================

This is the third attempt at DFM rule 1, tried on the trunk nets alone.
Route-5's trunks, routed alone from their own guides, left 749 shapes
below M6 outside pin access, and a routing floor at M6 could not be routed
at all (``dfm-2.rst``), because every climb from a pin needs short planar
steps on M4 and M5. A floor removes those steps everywhere. Routing
blockages on M2 to M5 that cover the block everywhere except the rule's
pin-access windows keep the steps near the pins and forbid them elsewhere.

The trial ran on route-5's repaired database, outside the flow, at first
with four threads and then with twelve:

.. code-block:: tcl

   read_db build/flow/repair/zrr.odb
   set_routing_layers -signal M2-M7 -clock M6-M7
   # every net but the 350 trunk nets loses its guides
   # one window a trunk pin: its box grown by 0.5 um, as the rule check draws it
   # M2 to M5 blocked outside the windows, in horizontal slabs
   odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
   detailed_route -output_drc trunk_drc.rpt -droute_end_iter 4 -verbose 1

.. code-block:: text

   trial: 350 trunk nets, 1691 pin windows, guides of 66915 nets cleared
   trial: 1508 slabs, 44288 blockages on M2 to M5
   [INFO DRT-0199]   Number of violations = 533.
   [INFO DRT-0199]   Number of violations = 96.
   [INFO DRT-0199]   Number of violations = 72.
   [INFO DRT-0199]   Number of violations = 62.
   [INFO DRT-0199]   Number of violations = 62.
   Viol/Layer          M5     M7
   Metal Spacing        2     55
   Short                0      5

The first run was stopped in the router's stubborn-tiles pass, whose
memory grew by about 4 GB for each tenth of the block (23 GB at half),
beside the release rebuild; the second stopped on a script error before
writing its database. The third, limited to the regular passes, is the one
measured here. With the blockages the first pass took about 35 minutes at
four threads, against 7 minutes for route-5's trunk pass at ten.

Rule 1 on the trial's trunk wiring
----------------------------------

``checks/dfm_rules.py`` on the trial's DEF, with route-5's trunk list and
guides:

.. list-table::
   :header-rows: 1

   * - class
     - route-5, trunks routed alone
     - dfm-3, trunks routed alone
   * - a, pin jog
     - 521
     - 182 (115.3 um)
   * - b, off-guide run
     - 13
     - 3
   * - c, under a stack group
     - 160
     - 7
   * - d, other
     - 55
     - 11
   * - total
     - 749
     - 203

The blockages removed the M5 jumpers beside the supply stack groups and
most short joins. The pin jogs that remain are joins between trunk pins
less than about 1 um apart, whose windows overlap: the free region is then
their union, and the router joins the pins through it with one M2 or M3
wire up to 2 um long (for example ``core_clk_trunk_1_3_3_3_net``, an M3
wire from (69.840, 218.916) to (69.858, 220.986)), which lies wholly in
neither window.

The 62 router markers are all between trunk wires and the supply: 57 M7
spacings and 5 shorts beside the M7 pads of the V6/V7 stack groups (for
example ``core_clk_trunk_2_3_2_1_net`` at x = 180.0 um, at y = 34.6, 40.0,
45.4 and 50.8 um, one stack row after another). With M5 closed, a trunk can
cross an M6 strap pair only on M7, and where its M7 track runs through a
stack group it keeps too little space to the pads.

Result and next step
--------------------

Rule 1 on the trunk nets fell from 749 to 203 shapes, but the trial left
62 router markers and was not carried into a full route. It is the best
count of the three attempts, on trunks alone. What it shows is needed
next:

- windows that never touch: each pin's free region cut back where it
  meets another pin's, so that two pins are joined above M5;
- M7 channels through the stack groups for the trunk, by keeping the
  stacks off the M7 tracks that the trunk needs (the static IR drop is
  1.09% against 3%, so the grid has room);
- the trunk wiring held while the signal nets are routed, then the
  blockages removed. With the blockages in place the signal nets cannot be
  routed, and without them the router moves trunk wires (route-5's full
  route added 35 shapes to the trunk pass).

None of these was run.
