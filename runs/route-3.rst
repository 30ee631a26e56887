route-3: the one-pipeline block rebuilt from a clean checkout
==============================================================

The block of route-2 came from stages run in turn in one build folder, with
an earlier draft of the repair stage and the tree scripts of ``7e73549``.
Route-3 is the first block built by one command from a fresh clone
(``make signoff FLOW_THREADS=10``, commit ``26ab3d6``, empty build folder;
the clone took ``e3793de`` and ``57bbcf4`` during the run, which touch only
the reset bench and the checks' bad cases). Changes against route-2:

- the tree stage repairs slew and capacitance with a 20% margin, because
  the enable and scan enable nets of the cloned gates reach hundreds of
  clones and route longer than the placement estimate;
- the ECO opens its incremental global route before the first repair
  move, so its repair buffers get guides and wires (route-2's 159 open
  nets);
- the trunk list for the stream check is taken from the clock_trunk rule
  (346 nets; route-2 listed 337), and the finish stage counts markers from
  the ECO's own report.

Synthesis to the hand-off views took 1 hour 43 minutes. Synthesis,
placement and the tree came out exactly as synth-3, place-4 and the tree
run of the 20% margin, which shows the flow repeats with pinned threads.

.. code-block:: text

   cts: core_clk: 53 gates into 888 clusters, 124 free register clusters, 21 macros, 1033 trunk sinks, 6 trunk levels
   cts: core_clk: 9063 register clock pins, SS late arrival 269.4 to 330.7 ps, FF early 165.6 to 201.1 ps, worst SS slew 80.3 ps
   [INFO RSZ-0034] Found 78 slew violations.
   [INFO RSZ-0038] Inserted 214 buffers in 77 nets.
   [INFO RSZ-0032] Inserted 3042 hold buffers.
   cts_setup_wns: worst slack max 5.11
   cts_hold_wns: worst slack min 9.34
   grt_setup_wns: worst slack max -57.36
   grt_setup_tns: tns max -193.41
   grt_hold_wns: worst slack min -4.15
   Total   6054005   1577386   26.06%   0 / 0 / 0      (global route, no overflow)
   [INFO RSZ-0038] Inserted 113 buffers in 67 nets.   (repair stage)
   [INFO RSZ-0032] Inserted 357 hold buffers.
   repair_setup_wns: worst slack max 6.60
   repair_hold_wns: worst slack min 9.60

Global-route timing before repair was 25 ps worse than cts-3's (-57.4
against -32.0 ps), on the same placement: the 214 margin buffers of the
tree stage sit on enable nets that the global router then detoured. It is
within the 59 ps allowed before repair, and the repair stage closed it.

Detailed route and ECO
----------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24716.   (first pass; route-2: 5168)
   [INFO DRT-0199]   Number of violations = 4553.
   [INFO DRT-0199]   Number of violations = 1.       (last pass)
   [INFO DRT-0267] cpu time = 05:27:05, elapsed time = 00:38:26, memory = 13477.34 (MB), peak = 16702.95 (MB)
   Total wire length = 902165 um.
   Total number of vias = 777107.
   eco_before_setup_wns: worst slack max 6.32
   eco_before_hold_wns: worst slack min -10.40
   eco_before_hold_tns: tns min -61.78
   eco: 336 cells added or resized
   eco: 337 nets on edited cells lost their wires here, 675 nets in all are left to route in detail
   [INFO RSZ-0032] Inserted 158 hold buffers.
   eco: detailed_route  1005 s
   eco: 1 router markers after the ECO, 1 after the detailed route
   eco_setup_wns: worst slack max 6.62
   eco_hold_wns: worst slack min 8.64
   finish: 1 router markers, 859103 instances with fill

The detailed route ran beside an ECO trial of five threads, so its 38
minutes are not comparable with route-2's 34. The ECO now leaves no open
net and meets hold: the -3.06 ps of route-2 was a hold buffer whose nets
had no wires, so it carried no wire delay. One slew violation is left in
the flow's own report (``u_mover/u_crc/_3245_/A``, 334.5 ps against 320).

The router's one marker is again an M4 spacing at the notch's west edge,
on another net (``u_mover/_02313_``, at y = 202.7 um) and again after the
ECO's reroute, one track from where the detailed route left it:

.. code-block:: text

   violation type: Metal Spacing
     srcs: obstruction: ... net:u_mover/_02313_
     bbox = (171.0110, 202.6560) - (171.0720, 202.6800) on Layer M4

The net joins two mover registers whose right edges lie 0.16 and 0.43 um
from the notch's west edge: the core reaches the die edge there, unlike
the south and north edges, which keep a free row. A wire that reaches the
pins from the east ends on the edge. The ECO now moves the cells beside a
marker before it reroutes (see eco-3 below); the cause at the floorplan, a
keep-out strip along the notch's west edge, needs a new placement and was
not tried.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1 (two pipelines)
     - route-2 after its ECO
     - route-3 after its ECO
   * - cells (no taps or fill)
     - 100,494
     - 64,768
     - 64,805
   * - WNS at SS, extracted
     - -843 ps
     - +5.78 ps
     - +6.62 ps
   * - TNS at SS
     - -413,134 ps
     - 0
     - 0
   * - hold WNS at FF
     - -259 ps
     - -3.06 ps
     - +8.64 ps
   * - slew violations at SS, flow report
     - 5,670 (sign-off count)
     - 27
     - 1
   * - global-route overflow
     - 0
     - 0
     - 0
   * - open nets in the sign-off's routing check
     - not counted
     - 159
     - see signoff-3
   * - router markers
     - 6
     - 1
     - 1
   * - area with macros and taps
     - not recorded
     - 30,532 um2
     - 30,529 um2
   * - SLVT share of cells
     - not recorded
     - 18.6%
     - 18.7%

ECO trial on route-2's database (eco-2)
---------------------------------------

The ECO script of ``26ab3d6`` was first run on route-2's routed database
(five threads, 39 minutes beside route-3), with route-2's tree:

.. code-block:: text

   eco: 370 nets on edited cells lost their wires here, 674 nets in all are left to route in detail
   eco: detailed_route  1881 s
   eco: 0 router markers after the ECO, 1 after the detailed route
   eco_setup_wns: worst slack max 5.78
   eco_hold_wns: worst slack min 8.58

The sign-off's slack, electrical and routing checks on it
(``signoff run --only slack,electrical,routing``, 14 minutes) found no
open net and no hold miss. They found 16 slew violations at SS, all on
one scan enable net (``net14775``, 42 cloned gates over 60 x 35 um, wire
41.6 fF, 374 ps at the far pins), and one M7 spacing between a trunk net
and a signal net that the router had not reported:

.. code-block:: text

   fail slew/func/SS: 16 pins over; worst gen_lane[0].u_pipe/gen_bank_register[2].u_words_gate/u_icg_cluster15/SE 0.3709 ns (at most 0.32)
   fail rules/Metal_Spacing/M7: 1 in violations.txt: core_clk_trunk_3_3_2_net and net18373 at 168.272 172.819 um

``repair_design`` on that database, with the routed SPEF read, found the
net and added nothing: it judges a buffer by the net's Steiner estimate,
which is well under the limit. The ECO now splits the loads of each net
whose routed slew is over the limit by location, each half behind a
buffer at its centre (on eco-2's database: three buffers, no violation
left on the estimates).

ECO trial on route-3's database (eco-3)
---------------------------------------

The ECO of ``c124be2`` (routed-slew split and the move of cells beside a
marker) ran on route-3's routed database, five threads, beside signoff-3:

.. code-block:: text

   eco: slew round 1 split 4 nets, 6 buffers in all
   eco: slew round 2 split 0 nets, 6 buffers in all
   eco: 2 cells beside router markers moved
   eco: 344 cells added or resized
   eco: 348 nets on edited cells lost their wires here, 692 nets in all are left to route in detail
   eco: detailed_route  2011 s
   eco: 0 router markers after the ECO, 1 after the detailed route
   eco_setup_wns: worst slack max 6.60
   eco_hold_wns: worst slack min 8.63
   finish: 0 router markers, 859079 instances with fill

The two mover registers moved 1.5 um west and the marker did not come
back. One slew violation was left in the flow's report, on a net that met
the limit before the ECO and was rerouted after its neighbours moved
(``net870``: an INVx2 driving three loads 51 and 56 um away, 329 ps). The
split now works to 90% of the limit (288 ps); on eco-3's finished block
that takes 31 nets and 47 buffers, and no pin is left over 320 ps on the
estimates. Route-4 is the first run with it. eco-3's block was not signed
off.
