route-11: slew split on the ECO's own route
===========================================

Route-10's block failed the sign-off on slew at FF: 7 clock gate ``SE``
pins of ``net15037`` (67 scan enable loads behind ``load_slew15040``, a
BUFx16f, over 155 um of wire) at up to 322.2 ps against the cells' 320 ps.
The ECO stage splits every net above 288 ps before its route, but it
judges them on the route stage's extraction (``net15037``: 285.3 ps) and
then routes every signal net again, which left the net 37 ps slower. The
ECO's own timing report already listed the 7 pins
(``eco_electrical.rpt``), so the ECO's block, not a later stage, is where
the net must be split.

Route-11 builds from the ECO stage on, ``make gds views FLOW_THREADS=14``,
four times. Everything before the ECO is route-10's (and route-9's before
the trunk stage).

First build: the split nets routed alone
----------------------------------------

Commit ``1c492b2`` split, inside the ECO stage, every net above 300 ps on
the ECO's routed extraction, and routed only the split nets, around the
held trunks and every kept wire, as the pin buffer stage does for
``sb_rvalid``. On the ECO's block the split took 4 nets (``net15037``,
``net10048`` and two pipe nets) with 6 buffers. The route stopped once on
DRT-1231 at ``u_mover/r0_data[143]``'s ``SE`` pin, cleared the 104 nets
around it and ran again, then stalled:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 399.  (then 56 55 45 45 ... 45, 64 iterations)
   eco: 45 router markers after the ECO, 0 after the detailed route
   Error: eco_route.tcl, 119 eco: the ECO's detailed route left 45 markers against the routed block's 0

33 of the 45 are shorts between a split net and a kept wire, among them
``net10048`` on M6 against a trunk and its spacing blockage, and
``net15037`` on M2 against flop pins. The router kept the other nets'
wires where the split nets' new guides ran, and did not move them in 60
iterations.

Second build: the block routed again in full
---------------------------------------------

The slew work is now a stage of its own, ``eco_slew``, between the ECO and
the markers stages (commit ``8758ba5``, ``flow/eco_slew.tcl``,
``flow/eco_slew_extract.tcl``). Each round extracts the block in a session
of its own. When a net is above the 320 ps limit, every net above 270 ps is
split by location behind BUFx6f buffers (the ECO's own split procedure,
now in ``flow/eco_split.tcl``), only the new buffers are legalized, and
every signal net loses its wires and is routed again from its guides
around the held trunks, as in the ECO. The third round only checks. The
target lies 50 ps under the limit because a full route moved
``net15037`` by 37 ps in route-10's ECO. The ECO stage itself is as it was,
and its block from the new scripts is byte-identical to route-10's
(SHA-256 ``a60efc2b098ac26c``).

The stage's final check was seen to fail on route-10's ECO block
(``ECO_SLEW_ROUND=3`` on that block and its extraction), with this build's
script and again with the final one of commit ``e4fa230``:

.. code-block:: text

   Error: eco_slew.tcl, 39 eco slew: 1 nets above the 320 ps limit after two splits, e.g. net15037
   Error: eco_slew.tcl, 53 eco slew: 1 nets above the 320 ps limit after two splits, e.g. net15037

.. code-block:: text

   eco slew: round 1, 1 nets above the limit, 38 nets above 270 ps split by 63 buffers
   max displacement           19.4 u
   eco slew: 38 split nets and 68188 more nets lost their wires
   [INFO DRT-0199]   Number of violations = 24076.  (then 3862 2494 72 3 2 2 0)
   [INFO DRT-0267] cpu time = 02:47:27, elapsed time = 00:13:47, memory = 14732.54 (MB), peak = 17460.41 (MB)
   eco: 0 router markers after the ECO, 0 after the detailed route
   eco slew: round 2, no net above the 320 ps limit
   eco_slew_setup_wns: worst slack max 11.12        eco_slew_hold_wns: worst slack min 7.64
   eco_slew_area: Design area 30549 um2 45% utilization.

The stages after it ran as in route-10:

.. code-block:: text

   markers: 0 router markers after the ECO, 0 nets routed again, 0 markers left
   finish: 0 router markers, 854662 instances with fill
   final_setup_wns: worst slack max 11.12           final_hold_wns: worst slack min 7.64
   trunk jogs: 15 places, 15 repaired, 0 left below M6 outside pin access; 1 signal nets in the way lose their wires
   [ERROR DRT-1231] Pin u_mover/r0_data\[59\]$_DFF_P_/SE does not have access point
   trunk eco: detailed route 1 stopped on 1 pins without access, e.g. u_mover/r0_data\[59\]$_DFF_P_/SE; 103 nets around them lost their wires
   trunk eco: 295 router markers on the whole block, 295 on the released block, 0 new
   trunk_eco_setup_wns: worst slack max 11.62       trunk_eco_hold_wns: worst slack min 7.64

The finish stage had no path to swap to SLVT. The trunk ECO's route
stopped on DRT-1231 at another scan flop's ``SE`` pin and passed after
clearing the nets around it, as in route-10. The marker stage confirmed
none of 295 markers, and the pin buffer stage buffered ``sb_rvalid`` again,
with the same load (``u_mover/wire18447``), so ``[frozen]`` stays as it
was.

Its sign-off, signoff-14 (``runs/signoff-14.rst``), found the data slew
met (292.9 ps at SS at worst) but 8 register clock pins of one ICGx1
cluster at 60.882 ps at TT against 60 ps. The same pin had 59.16 ps on
route-10's ECO block, so the full route moved it by 1.7 ps.

Third build: clock drivers sized up
-----------------------------------

A TT session of its own (``flow/eco_slew_clocks.tcl``, commit
``40bb716``) listed every driver of a register clock pin above 57 ps at
TT, and a round that routed again sized those drivers one step up. In the
build, round 1 split the same 38 nets and sized five ICGx1 gates to ICGx2;
round 2 found no register clock pin above 60 ps (57.66 ps at worst) and
no net above 320 ps, with setup +6.88 ps and hold +4.65 ps. But every
clock gate is a load of a clock trunk, and the trunk wires come back from
the trunk stage as they were drawn for the old pins. The trunk ECO then
found four places below M6 outside pin access that it could not redraw,
at the sized gates:

.. code-block:: text

   trunk jogs: 19 places, 15 repaired, 4 left below M6 outside pin access; 1 signal nets in the way lose their wires
   place 12: core_clk_trunk_2_2_1_2_net: not repaired, one M6 end only

Place 12 lies on ``u_icg_cluster5`` at (134.19, 48.87) um. DFM rule 1
would fail, so the build was stopped in the marker stage, and the sizing
was taken out again.

Fourth build: leaf clock wires kept
-----------------------------------

The slew stage now keeps the wires of every leaf clock net, the 905 nets
with a register or macro clock pin, through its full route (commit
``e4fa230``), so the register clock pins keep the ECO's wires, on which
the worst pin had 59.16 ps at TT. The TT session only records the worst
pin. No clock cell is sized.

.. code-block:: text

   eco slew: round 1, 0 register clock pins above 60 ps at TT, worst 59.16 ps
   eco slew: round 1, 1 nets above the limit, 38 nets above 270 ps split by 63 buffers
   eco slew: 38 split nets and 67283 more nets lost their wires, 905 leaf clock nets kept theirs
   [INFO DRT-0199]   Number of violations = 23999.  (then 2951 1608 43 5 4 4 0)
   eco slew: round 2, 0 register clock pins above 60 ps at TT, worst 59.88 ps
   eco slew: round 2, no net above the 320 ps limit
   eco_slew_setup_wns: worst slack max 14.14        eco_slew_hold_wns: worst slack min 6.24
   trunk jogs: 15 places, 15 repaired, 0 left below M6 outside pin access; 3 signal nets in the way lose their wires
   marker summary: 289 markers on the whole block, 289 checker artifacts, 0 confirmed on their own boxes
   [ERROR DRT-1231] Pin u_mover/u_crc/_3202_/B does not have access point
   Error: port_eco_route.tcl, 16 DRT-1231

With the same leaf wires, the worst register clock pin still moved from
59.16 to 59.88 ps at TT, through its neighbours' coupling, which leaves
0.12 ps under the limit. The pin buffer stage's route then stopped on
DRT-1231 at a CRC cell's pin away from the two nets it routes, and the
stage had no guard against it. It now clears the nets around such a pin
and routes again, as the ECO and trunk ECO routes do (commit ``8cbed83``),
and the build went on from the pin buffer stage.

.. code-block:: text

   port eco: detailed route 1 stopped on 1 pins without access, e.g. u_mover/u_crc/_3202_/B; 87 nets around them lost their wires
   port eco: 4 markers left by the route
   port eco: 289 router markers on the whole block
   marker summary: 289 markers on the whole block, 289 checker artifacts, 0 confirmed on their own boxes
   changed nets: 67 of 68361 signal nets differ in their routed shapes
   port_eco_setup_wns: worst slack max 14.64        port_eco_hold_wns: worst slack min 6.24
   port_eco_area: Design area 30549 um^2 45% utilization.

The 65 nets besides the two halves of ``sb_rvalid`` are those cleared
around the CRC cell's pin and taken up by the router, two leaf clock nets
(``core_clk_gated_81`` and ``_82``) among them. The pin buffer's load is
``u_mover/wire18447`` again, so ``[frozen]`` stays as it was, and the
marker stage's stream checksum in ``checks/phys.mk`` is this build's.
DFM rules 1, 2 and 3 hold on the final block (``make dfm_rules``: 350
trunk nets with no shape below M6 outside pin access, 0 shapes on the
1,113 reserved tracks, 19,209 padded cells).

.. list-table::
   :header-rows: 1

   * - figure
     - route-10
     - route-11, second build
     - route-11, fourth build
   * - nets split after the ECO's route
     - 0
     - 38 (63 buffers)
     - 38 (63 buffers)
   * - worst data slew (SS, TT, FF)
     - 322.2 ps at FF
     - 292.9 ps at SS
     - 293.2 ps at SS
   * - worst register clock pin slew at TT
     - 59.16 ps
     - 60.88 ps
     - 59.885 ps
   * - setup at SS, final block
     - +7.12 ps
     - +11.62 ps
     - +14.64 ps
   * - hold at FF, final block
     - +8.15 ps
     - +7.64 ps
     - +6.24 ps
   * - router markers on the whole block (all artifacts)
     - 299
     - 295
     - 289
   * - area (``report_design_area``)
     - 30,540 um2
     - 30,549 um2
     - 30,549 um2

Not checked here: the stages before the ECO did not run again, and this
build is the main build of the session, not a clean clone.
