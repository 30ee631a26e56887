signoff-3: the whole sign-off on route-3
=========================================

``make signoff FLOW_THREADS=10`` in a fresh clone (runs/route-3.rst) ran
every check of the sign-off on the finished block of route-3
(``signoff run signoff/zrr.toml -j 10 --record``, 27 minutes), then the
project's own checks and their bad cases. This is the first whole run on
the one-pipeline block.

.. code-block:: text

   PASS  lock, size, structure, bench, design, equiv, coverage, placement, crossings, mutants, lvs, gatesim,
         grid, parasitics, corners, rtl, power, macros, ir, clocks, constrained, exceptions, sdc, goals
   OPEN  electrical   11 of 13 items passed, 621 s
         fail slew/func/SS: 1 pins over; worst u_mover/u_crc/_3245_/A 0.3345 ns (at most 0.32)
         fail slew/shift/SS: the same pin
   FAIL  slack        36 of 37 items passed, 627 s
         fail pending/*: nothing fails under the pending row zrr:slack: remove the row
   FAIL  drc          3 of 5 items passed, 1009 s
         fail rule/M6.W.3: 498 of 'M6 vertical width may not be an even integer multiple of its minimum width'
              at (185.76, 30.67) in zrr, (185.65, 30.67) in zrr, (179.82, 61.97) in zrr and 495 more; stock blocks have none
         fail rule/M7.W.3: 24 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
   OPEN  routing      5 of 6 items passed, 1592 s
         routing opens pass 0 of 67478 signal nets open
         fail rules/Metal_Spacing/M4: 1 ... at the notch's west edge (net u_mover/_02313_)
   SIGNOFF FAIL zrr (not signed off): 24 passed; failed: drc, slack; open: routing, electrical;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing item passes: setup +6.62 ps at SS, hold +8.64 ps at FF, in
both modes at SS, TT and FF. The slack check fails only because
``signoff/pending`` still held a hold row that no longer applies; the row
is removed. The clocks check passes all 16 items (port register skew
29.3 ps at SS against 58.8, clock pin slew 56.7 ps at TT against 60).
Static IR drop is 1.09% on VDD and 1.04% on VSS against 3%, and power on
the workload run is 148.2 mW at TT.

The DRC failure is new on this block. The deck bars a metal width that is
an even multiple of the minimum width on M6 and M7, and the trunk rule's
double width (0.064 um) is exactly that: every trunk line end counts. The
rule is now three times the minimum width (``flow/cts.tcl``), and run
route-4 rebuilds from the tree with it. The one M4 marker and the one
slew pin are described in runs/route-3.rst.

Own checks on the same block (``make -k own_checks`` inside
``make signoff``):

.. code-block:: text

   scan_shift_sim: 16 chains, 9210 flops                          PASS
   reset_four_state (one lane)                                    PASS
   core_clk  ss  9063  253.3  331.7  78.4  80  331.7  350          PASS
   core_clk  ff  9063  179.9  239.7  59.7  80  239.7  350          PASS
   rule 1   1523 violations   FAIL   346 trunk and 1044 leaf nets traced, 0 unclassified
   rule 2      0 violations   PASS   1113 reserved tracks, 37181 M7 shapes
   rule 3      0 violations   PASS   18973 instances of 273 padded masters
   utilization at the start     51.6%  52% +- 1    PASS
   SLVT share of cells          18.7%  <= 25%      PASS    12094 of 64784 cells
   floorplan check on the finished block: 22 passed, 1 failed (utilization 53.8%)
   every bad case failed as it should

The finished-block floorplan check judged the starting utilization target
against the block after tree, repair and ECO cells. That row now reports
the figure as not judged there, and block_figures judges it from the
floorplan. The hand-off views were written and the abstract check passed
(0 faults; the stock abstract gave 1,803).

.. list-table::
   :header-rows: 1

   * - check
     - signoff-1 (two pipelines)
     - signoff-2 (eco-1, four checks only)
     - signoff-3 (route-3, whole run)
   * - setup WNS at SS
     - -843 ps
     - +5.78 ps
     - +6.62 ps
   * - hold WNS at FF
     - -259 ps
     - -3.06 ps
     - +8.64 ps
   * - slew pins over the limit at SS
     - 5,670
     - 23
     - 1
   * - open nets
     - not counted
     - 159
     - 0
   * - routing markers
     - 6
     - 1
     - 1
   * - DRC classes beyond a stock block
     - not recorded
     - not run
     - 2 (M6.W.3, M7.W.3)
   * - clocks check
     - fail (port skew 236 ps, clock pin slew 861 ps)
     - pass
     - pass
   * - verdict
     - SIGNOFF FAIL
     - not a verdict
     - SIGNOFF FAIL (24 passed)

The figures that ``--record`` wrote to runs/signoff.csv in that clone are
not committed: route-4 replaces the block.
