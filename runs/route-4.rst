route-4: triple-width trunk rule, routed-slew split and marker moves
=====================================================================

Signoff-3 failed DRC on the trunk rule's double width (M6.W.3 and M7.W.3,
522 line ends), so the block was rebuilt from the clock tree with the rule
at three times the minimum width, and with the ECO of ``eba16e5``
(routed-slew split to 90% of the limit, and the move of cells beside a
router marker). ``make signoff FLOW_THREADS=10`` ran in a fresh clone at
commit ``9fdf70a``. The synthesis to stitch outputs were copied from
route-3's build folder: their content stamps matched, so the flow started
at the tree stage. The clone took ``eba16e5`` (ECO split margin) and the
pending rows and checks of ``171b456`` before its ECO stage ran.

.. code-block:: text

   cts_setup_wns: worst slack max 5.11
   cts_hold_wns: worst slack min 9.34
   grt_setup_wns: worst slack max -52.69
   grt_setup_tns: tns max -173.38
   grt_hold_wns: worst slack min -2.08
   Total   6054005   1582716   26.14%   0 / 0 / 0      (global route, no overflow)
   [INFO RSZ-0038] Inserted 171 buffers in 96 nets.   (repair stage)
   [INFO RSZ-0032] Inserted 261 hold buffers.
   repair_setup_wns: worst slack max 6.87
   repair_hold_wns: worst slack min 8.71
   [INFO DRT-0199]   Number of violations = 30048.   (first pass)
   [INFO DRT-0199]   Number of violations = 3.       (last pass)
   [INFO DRT-0267] cpu time = 05:55:20, elapsed time = 00:39:40, memory = 14329.66 (MB), peak = 16749.62 (MB)
   Total wire length = 905608 um.
   eco_before_setup_wns: worst slack max 10.08
   eco_before_hold_wns: worst slack min -19.49
   eco_before_hold_tns: tns min -560.33
   eco: slew round 1 split 39 nets, 61 buffers in all
   eco: slew round 2 split 0 nets, 61 buffers in all
   eco: 1 cells beside router markers moved
   eco: 567 cells added or resized
   eco: 540 nets on edited cells lost their wires here, 1109 nets in all are left to route in detail
   [INFO RSZ-0032] Inserted 98 hold buffers.
   eco: detailed_route  1024 s
   eco: 0 router markers after the ECO, 3 after the detailed route
   eco_setup_wns: worst slack max 9.66
   eco_hold_wns: worst slack min 1.00

The wider trunk costs nothing in global routing (26.14% of the resources
against 26.06%, no overflow) and changed the tree's hold picture after
the detailed route: 547 endpoints missed hold before the ECO, against 294
on route-2, and the ECO's bounded hold repair closed them with 98 buffers
to +1.00 ps on a scan input hop. The detailed route left three markers:
the notch-edge M4 spacing again (``payload_half_data[210]`` of half 0's
bank 3, y = 173.96 um) and two end-of-line keep-outs at the read data pins
of half 1's pointer file (``pointer_half_data[61]`` and ``[62]``). The ECO
rerouted those nets, moved the one cell beside the notch-edge marker, and
ended without a marker. The flow's own report after the ECO lists no
slew, capacitance or fanout violation.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1 (two pipelines)
     - route-3 after its ECO
     - route-4 after its ECO
   * - cells (no taps or fill)
     - 100,494
     - 64,805
     - 64,997
   * - WNS at SS, extracted
     - -843 ps
     - +6.62 ps
     - +9.66 ps
   * - TNS at SS
     - -413,134 ps
     - 0
     - 0
   * - hold WNS at FF
     - -259 ps
     - +8.64 ps
     - +1.00 ps
   * - slew violations at SS, flow report
     - 5,670 (sign-off count)
     - 1
     - 0
   * - global-route overflow
     - 0
     - 0
     - 0
   * - router markers after the ECO
     - 6
     - 1
     - 0
   * - area with macros and taps
     - not recorded
     - 30,529 um2
     - 30,559 um2
   * - SLVT share of cells
     - not recorded
     - 18.7%
     - 18.5%

The clock tree check on the finished block failed at SS: skew 93.8 ps and
insertion 375.0 ps, against 78.4 and 331.7 ps on route-3 with the same
tree. DFM rule 1 rose from 1,523 to 3,097 shapes. Both come from the wider
trunk (runs/signoff-4.rst).
