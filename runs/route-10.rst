route-10: every trunk net held in the signal route
==================================================

Route-9's block failed DFM rule 1 at one place, 4 shapes of
``core_clk_trunk_0_0_3_net`` (an M4 and an M5 wire with a VIA45 and a
VIA56, 0.66 um, outside the 0.5 um of pin access). Route-10 runs the same
build again from the trunk stage on, ``make gds views FLOW_THREADS=14``,
with the trunk stage of commit ``07be94f``. Synthesis, placement, the
clock tree and the repair at global route are route-9's, unchanged, and
their figures are in ``route-9.rst``.

Cause
-----

Route-9's trunk route ended its seven iterations with 173 markers. Most lie
between one trunk net and the blockages of its own stage, but five are
shorts on M2 between a trunk net and a signal net:

.. code-block:: text

   violation type: Short
     srcs: net:gen_lane\[0\].u_pipe/u_lookup/_00236_ net:core_clk_trunk_0_0_3_net
     bbox = (41.6690, 47.6640) - (41.7920, 47.6820) on Layer M2
   violation type: Short
     srcs: net:net13705 net:core_clk_trunk_1_3_0_net
     bbox = (17.9070, 179.4960) - (18.0180, 179.5140) on Layer M2

The signal nets have no wires in the trunk stage. The shorts are with pin
shapes: ``SDFHx1``'s ``D``, ``SI`` and ``SE`` pins are drawn on M2 as well
as M1. Both shorts lie beside the ``A`` pin of a trunk buffer
(``core_clk_trunk_0_0_3_1`` and ``core_clk_trunk_1_3_0_1``) next to such a
flop, and each of these pins lies within 1 um of the buffer's own output
pin and of clock gate pins of the next trunk level, so the stage had cut
its access window against theirs. The route stage then released both nets
to the signal route, which took one of them below M6 outside its window.

Fix
---

The trunk stage now routes in two steps (``flow/trunks.tcl``,
``flow/trunks_again.tcl``). After the first route, the trunk nets without a
marker against another net or the supply are held as special wiring
(``flow/trunk_hold.py``), the marked nets lose their wires, and they are
routed again alone with only their own pin windows open on M2 to M5. Those
windows are cut against each other only, so they keep the full 0.5 um
beside the pins of other trunk nets.

We tried the second route first on route-9's trunk database. It ended with
0 markers in 7 s and then crashed in ``odb::dbITerm::setAccessPoint``
while writing its access points back over the first route's (signal 11),
as the ECO stage's route did on route-9, so the stage drops them before
the second route. With that, DFM rule 1 on the trial's result listed no
shape of either net. In route-10:

.. code-block:: text

   trunks: 173 markers after the trunk route
   trunks: 2 trunk nets routed again core_clk_trunk_0_0_3_net core_clk_trunk_1_3_0_net
   trunks: 10 pin windows, 1 pairs cut apart
   trunks: 0 markers after routing them again
   trunk hold: 350 trunk nets held as 22975 special shapes, 0 routed with the signal nets [], 26642 spacing blockages on M6 and M7

Route to the finished block
---------------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24013.  (then 3914 2589 61 1 1 0)
   [INFO DRT-0267] cpu time = 03:24:28, elapsed time = 00:16:41, memory = 14829.60 (MB), peak = 17592.39 (MB)
   eco_before_setup_wns: worst slack max -28.78     eco_before_hold_wns: worst slack min 3.65
   eco: 560 cells added or resized
   eco: 0 router markers after the ECO, 0 after the detailed route
   eco_setup_wns: worst slack max 6.62              eco_hold_wns: worst slack min 8.15
   finish: 0 router markers, 854906 instances with fill
   final_setup_wns: worst slack max 6.62            final_hold_wns: worst slack min 8.15

The ECO's repair estimate held this time: the routed and extracted block
met setup, so the finish stage swapped no cell to SLVT
(``finish_vt_swaps.rpt`` is empty; route-9 swapped 31).

Trunk ECO
---------

.. code-block:: text

   trunk jogs: 15 places, 15 repaired, 0 left below M6 outside pin access; 1 signal nets in the way lose their wires
   [ERROR DRT-1231] Pin u_mover/r0_data\[143\]$_DFF_P_/SE does not have access point
   trunk eco: detailed route 1 stopped on 1 pins without access, e.g. u_mover/r0_data\[143\]$_DFF_P_/SE; 104 nets around them lost their wires
   trunk eco: 1 nets routed again, 8 markers left
   trunk eco: 299 router markers on the whole block, 299 on the released block, 0 new
   trunk_eco_setup_wns: worst slack max 7.12        trunk_eco_hold_wns: worst slack min 8.15

The 15 places are the M5 jogs between M6 tracks that the first trunk route
leaves, as in route-9. The stage's route stopped twice on DRT-1231 at the
``SE`` pin of ``u_mover/r0_data[143]``, at (167.56, 189.07) um, 134 um from
the nearest pin of the one signal net that it had to route
(``gen_lane[0].u_pipe/gen_bank[0].gen_half[0].macro_write``): the first
time with the stale access points in the database, the second time with
them dropped (commit ``cd79991``). Dropping them alone did not help. The
stage now does what the ECO stage does on DRT-1231: the nets of the cells
within 1.5 um of the pin lose their wires and the route runs again, which
passed. Commit ``cd79991``'s comment in ``flow/trunk_eco_route.tcl`` gave
the distance as 52 um, the distance from the repaired place instead of
from the net; a later commit corrects the comment alone.

Marker and pin buffer stages
----------------------------

.. code-block:: text

   marker summary: 299 markers on the whole block, 299 checker artifacts, 0 confirmed on their own boxes
   marker eco: no marker confirmed on its own box, the block goes on with its wires as they are
   port eco: sb_rvalid buffered by pin_buffer1 (BUFx4_ASAP7_75t_L) at 167.724 232.740, 3.27 um from the pin, driving 1 loads
   port_eco_setup_wns: worst slack max 7.12         port_eco_hold_wns: worst slack min 8.15
   port_eco_area: Design area 30540 um^2 45% utilization.

The pin buffer's load is ``u_mover/wire18447`` again, so ``[frozen]``'s
exceptions stay as they were. The marker stage's stream has a new checksum,
which ``checks/phys.mk`` now names.

.. list-table::
   :header-rows: 1

   * - figure
     - route-9
     - route-10
   * - trunk nets left to the signal route
     - 2
     - 0
   * - DFM rule 1 on the final block
     - 4 shapes at one place
     - 0 shapes (350 trunk nets)
   * - setup at SS after the ECO's route
     - -6.14 ps
     - +6.62 ps
   * - SLVT swaps in the finish stage
     - 31
     - 0
   * - setup at SS, final block
     - +28.91 ps
     - +7.12 ps
   * - hold at FF, final block
     - +6.43 ps
     - +8.15 ps
   * - router markers on the whole block (all artifacts)
     - 429
     - 299
   * - area (``report_design_area``)
     - 30,539 um2
     - 30,540 um2

Not checked here: the stages before the trunk stage did not run again, and
this build is the main build of the session, not a clean clone.
