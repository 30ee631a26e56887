signoff-4: the whole sign-off on route-4
=========================================

``make signoff FLOW_THREADS=10`` ran the whole sign-off on route-4's
finished block (``signoff run signoff/zrr.toml -j 10 --record``, 28
minutes), then the project's own checks and their bad cases. The figures
it recorded are committed in runs/signoff.csv.

.. code-block:: text

   PASS  lock, size, structure, bench, design, equiv, coverage, crossings, mutants, lvs, placement, gatesim,
         power, grid, rtl, parasitics, electrical, slack, corners, ir, macros, drc, constrained, clocks,
         exceptions, sdc, goals
   FAIL  routing      5 of 6 items passed, 1658 s
         fail rules/Metal_Spacing/M6: 35 in routing/violations.txt: core_clk_trunk_3_0_3_net and
              eco_slew_net2318364 at 112.572 159.264 um, core_clk_trunk_3_1_1_net and net18327 at
              112.500 176.480 um, ... and 32 more
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: ... setup_slack_ns=0.009665 hold_slack_ns=0.000999 power_mw=148.3 wire_length_um=9.0439e+05
   SIGNOFF FAIL zrr (not signed off): 27 passed; failed: routing;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

The triple-width trunk rule cleared the DRC failure of signoff-3, and the
ECO's routed-slew split and marker move cleared its slew pin and its
router marker. Every timing, electrical, clock, power, IR and DRC item
passes. Setup is +9.66 ps at SS and hold +1.00 ps at FF. The worst slew is
292.7 ps against 320. Clock pin slew is 59.1 ps at TT against 60, and port
register skew 27.3 ps at SS against 58.8. Static IR drop is 1.09% on VDD
and 1.04% on VSS.

The one failure is 35 M6 spacings between trunk nets and signal nets, on
15 signal nets. Six of those nets were made by the ECO, and 15 of the 35
lie along the port net ``core_clk_trunk_net``. The kit's LEF asks 0.072 um
of spacing beside an M6 or M7 wire wider than 0.033 um. The router held the
trunk nets to the rule's own 0.064 um, and the sign-off holds them to the
LEF's 0.072 um. Double width had the same shortfall (eco-2's one M7
spacing). Triple width makes the wires longer in the non-preferred
direction and more of them face signal wires. A rebuild from the tree takes about two hours to sign-off. The trunk rule
was not changed again, so that the committed scripts rebuild route-4 as
signed off here.

Own checks on the same block (``make -k own_checks`` inside
``make signoff``):

.. code-block:: text

   floorplan check on the finished block: 22 passed, 0 failed (utilization not judged there)
   scan_shift_sim: 16 chains, 9210 flops, 1691 cycles                 PASS
   reset_four_state (one lane)                                        PASS
   core_clk  ss  9063  281.1  375.0  93.8  80  375.0  350              FAIL
     earliest u_release/held_end[32]$_DFF_P_/CLK, latest .../gen_bank[2].gen_half[0].u_payload_bank/u_macro/clk
   core_clk  ff  9063  204.3  279.7  75.4  80  279.7  350              PASS
   rule 1   3097 violations   FAIL   346 trunk and 1044 leaf nets traced, 0 unclassified
   rule 2      0 violations   PASS   1113 reserved tracks, 34521 M7 shapes
   rule 3      0 violations   PASS   18973 instances of 273 padded masters
   utilization at the start     51.6%  52% +- 1    PASS
   SLVT share of cells          18.5%  <= 25%      PASS    12049 of 64976 cells
   every bad case failed as it should

The wider trunk costs the clock targets. At SS the skew is 93.8 ps against
80 and the insertion delay 375.0 ps against 350 (route-3: 78.4 and 331.7
ps). The tree stage sized and trimmed the trunk from placement estimates
that do not depend on the rule's width, so it built the same tree as
route-3, and the routed trunk now carries half as much wire again. The
buffers that drive it are slower, most of all on the long branches to the
payload macros. The trunk also found less room on M6 and M7, and DFM rule 1
doubled (3,097 shapes below M6 against 1,523). The clocks check of the
sign-off, which judges port register skew and clock pin slew, still
passes.

Two changes follow from this run, and neither was tried:

- Keep the trunk at the minimum width with twice the minimum spacing. That
  is an odd multiple (M6.W.3, M7.W.3), and 0.064 um is above the LEF's
  0.032 um for such a wire. Its resistance is higher, so the tree stage
  must then time the trunk with the rule's own wire resistance and
  capacitance.
- Or keep triple width, with 0.072 um spacing, and have the tree stage
  balance against the wider wire.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-1 (two pipelines)
     - signoff-3 (route-3)
     - signoff-4 (route-4)
   * - setup WNS at SS
     - -843 ps
     - +6.62 ps
     - +9.66 ps
   * - hold WNS at FF
     - -259 ps
     - +8.64 ps
     - +1.00 ps
   * - slew pins over the limit
     - 5,670
     - 1
     - 0
   * - open nets
     - not counted
     - 0
     - 0
   * - routing rule markers
     - 6
     - 1 (M4 at the notch edge)
     - 35 (M6, trunk to signal)
   * - DRC classes beyond a stock block
     - not recorded
     - 2 (M6.W.3, M7.W.3)
     - 0
   * - checks passed
     - not recorded
     - 24
     - 27
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL
     - SIGNOFF FAIL (routing only)
