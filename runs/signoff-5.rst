signoff-5: the whole sign-off on route-5
=========================================

The sign-off ran twice on route-5's finished block, from the build folder of
route-5 with ``FLOW_THREADS=10``: once right after the views were written and
committed, and once more after the pending list was brought up to date.
Both ran ``signoff run signoff/zrr.toml --record`` on the same files.

First run (``-j 10``, 47 minutes):

.. code-block:: text

   PASS  lock, rebuilt, size, design, structure, bench, coverage, equiv, mutants, crossings, placement,
         gatesim, lvs, grid, electrical, parasitics, slack, corners, power, rtl, ir, macros, drc,
         exceptions, clocks, constrained, sdc, goals
   FAIL  routing      6 of 7 items passed, 2838 s
         fail pending/*: nothing fails under the pending row zrr:routing: remove the row
   figures: ... die_area_um2=67745 cell_area_um2=9131 wire_length_um=9.1645e+05 power_mw=148.34
            period_ns=1.176 setup_slack_ns=0.008123 hold_slack_ns=0.008876 timed_endpoints=44224
   SIGNOFF FAIL zrr (not signed off): 28 passed; failed: routing

The routing check found no spacing and no open net: the minimum-width trunk
rule with 0.072 um spacing removed route-4's 35 M6 spacings. The run failed
only because the pending list still carried that row. The row and the clock
tree row were taken out, and the second run is the closing run:

.. code-block:: text

   SIGNOFF PASS zrr: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every timing, electrical, clock, power, IR and DRC item passes. Setup is
+8.12 ps at SS and hold +8.88 ps at FF. The committed text views equal the
rebuilt ones (``rebuilt``, 7 items).

Five worst endpoints of the finished block, from the finish stage's
reports (SS setup, FF hold, extracted parasitics):

.. code-block:: text

   setup, core_clk
   gen_lane[0].u_pipe/u_lookup/c5_far[14]$_DFF_P_/D          8.12
   gen_lane[0].u_pipe/hit_buffer[68]$_DFF_P_/D              10.25
   gen_lane[0].u_pipe/u_lookup/c5_far[9]$_DFF_P_/D          10.96
   gen_lane[0].u_pipe/hit_buffer[67]$_DFF_P_/D              12.80
   gen_lane[0].u_pipe/u_lookup/c5_far[5]$_DFF_P_/D          13.51
   hold, core_clk
   u_mover/gen_queue[0].u_hit_queue/gen_entry[4].entry_data[7]$_DFF_P_/SI    8.88
   u_mover/gen_queue[0].u_hit_queue/gen_entry[5].entry_data[55]$_DFF_P_/SI   8.92
   u_mover/gen_ring[5].entry_data[106]$_DFF_P_/SI                            8.94
   gen_lane[0].u_pipe/gen_half[1].u_root/u_macro/wd_in[117]                  9.16
   u_mover/gen_queue[0].u_hit_queue/gen_entry[4].entry_data[4]$_DFF_P_/SI    9.20

Own checks on the same block (``make -k own_checks``, ``make -k
own_bad_cases``):

.. code-block:: text

   floorplan check on the finished block: 22 passed, 0 failed
   scan_shift_sim: 16 chains of 9210 flops, every flop at its position      PASS
   reset_four_state                                                          PASS
   core_clk    ss   9063   257.8   309.5   51.6   80   309.5   350   PASS
   core_clk    tt   9063   207.3   251.4   44.1   80   251.4   350   PASS
   core_clk    ff   9063   181.0   221.1   40.2   80   221.1   350   PASS
   rule 1   783 violations   FAIL   (557 pin jogs, 63 off-guide, 108 by stack groups, 55 other)
   rule 2     0 violations   PASS   1113 reserved tracks
   rule 3     0 violations   PASS   18973 instances of 273 padded masters
   utilization at the start     51.8%   52% +- 1   PASS
   SLVT share of cells          18.6%   <= 25%     PASS   12062 of 64883 cells
   liberty check ss, tt, ff: every clock-to-output arc fails (worst 14.75, 9.79, 7.10 ps)   FAIL
   bad cases: every one fails as it should, except liberty_check_bad_case

The clock targets are met on extracted parasitics: skew 51.6 ps and
insertion 309.5 ps at SS (route-4: 93.8 and 375.0). The tree stage gave
46.9 and 320.9 ps and global route 51.3 and 327.3 ps, so the routed trunk
at the minimum width lost 4.7 ps of skew and gained nothing in insertion,
where route-4's triple-width trunk lost 15 and 43 ps.

The timing-model check, run on a finished block for the first time, fails
on the clock-to-output arcs only, by a nearly constant amount for each
output across the three loads. Setup, hold and clock tree arcs agree
exactly. The cause was not found in this run; it stands in
``signoff/pending`` as ``liberty_check``, and its bad case, which needs the
good arcs to pass, fails with it. The cause, the SDC's output load counted
twice in the models, was found and mended afterwards (``views-1.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (route-4)
     - signoff-5 (route-5)
   * - setup WNS at SS
     - +9.66 ps
     - +8.12 ps
   * - hold WNS at FF
     - +1.00 ps
     - +8.88 ps
   * - routing markers in the sign-off
     - 35 (M6, trunk to signal)
     - 0
   * - core skew at SS, extracted
     - 93.8 ps
     - 51.6 ps
   * - insertion at SS, extracted
     - 375.0 ps
     - 309.5 ps
   * - DFM rule 1
     - 3,097
     - 783
   * - cells without taps (macros included)
     - 64,997
     - 64,904
   * - verdict
     - SIGNOFF FAIL (routing)
     - SIGNOFF PASS
