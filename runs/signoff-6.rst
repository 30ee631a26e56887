signoff-6: the whole sign-off on route-6
=========================================

``signoff run signoff/zrr.toml -j 13 --record`` on route-6's finished
block, after the markers stage had run with the corrected trunk copy and
the views had been committed again (commit ``f532afb``). The own checks
and their bad cases ran beside it, as ``make signoff`` runs them, but
through ``make -o`` on the route, ECO, markers and finish databases, so
that no stage was made again (the route and ECO stamps no longer match
``flow/trunk_hold.py``, see ``route-6.rst``).

.. code-block:: text

   PASS  lock, rebuilt, design, size, structure, bench, coverage, mutants, equiv, crossings, gatesim,
         placement, grid, lvs, rtl, power, electrical, parasitics, corners, slack, macros, drc, ir,
         clocks, constrained, exceptions, sdc, routing, goals
   PASS  routing      6 of 6 items passed, 2509 s
   figures: ... die_area_um2=67745 core_area_um2=67591 cell_area_um2=9049 wire_length_um=9.0105e+05 power_mw=148.21
            period_ns=1.176 setup_slack_ns=0.005231 hold_slack_ns=0.007777 timed_endpoints=44224
   SIGNOFF PASS zrr: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every timing, electrical, clock, power, IR, DRC, LVS and routing item
passes: setup +5.23 ps at SS, hold +7.78 ps at FF, static IR drop 1.09% on
VDD and 1.04% on VSS, 148.21 mW on the workload. The run took 42 minutes.
Route-6 is the new closing block.

Two earlier starts on this block stopped early. The first, before the
markers stage had its own run with the corrected copy, found the 4,310
lost trunk patches (``gds/wires`` and ``rule/V1.M2.EN.2``, see
``route-6.rst``). The second found the committed views out of date after
the markers stage had rerouted two ``sb_rdata`` nets (``rebuilt``), and the
views were committed again.

Five worst endpoints of the finished block, from the finish stage's
reports (SS setup, FF hold, extracted parasitics):

.. code-block:: text

   setup, core_clk
   gen_lane[0].u_pipe/hit_buffer[94]$_DFF_P_/D                       5.23
   gen_lane[0].u_pipe/hit_buffer[68]$_DFF_P_/D                       7.49
   gen_lane[0].u_pipe/hit_buffer[93]$_DFF_P_/D                       8.56
   gen_lane[0].u_pipe/hit_buffer[67]$_DFF_P_/D                      13.27
   gen_lane[0].u_pipe/u_lookup/c5_far[10]$_DFF_P_/D                 14.32
   hold, core_clk
   gen_lane[0].u_pipe/gen_half[1].u_root/u_macro/wd_in[126]          7.78
   gen_lane[0].u_pipe/gen_half[1].u_root/u_macro/wd_in[124]          8.32
   gen_lane[0].u_pipe/gen_half[0].u_root/u_macro/wd_in[126]          8.63
   gen_lane[0].u_pipe/c2_root[76]$_DFF_P_/SI                         8.90
   gen_lane[0].u_pipe/gen_half[1].u_root/u_macro/wd_in[203]          8.92

Own checks on the same block:

.. code-block:: text

   floorplan check: 22 passed, 0 failed
   scan_shift_sim: 16 chains, 9210 flops in the order of build/flow/views/zrr.scandef, 1691 cycles, every flop probed in the last 48
   reset_four_state: PASS
   core_clk    ss       9063      261.3      328.7     67.4      80      328.7     350  PASS
   core_clk    tt       9063      210.5      267.6     57.0      80      267.6     350  PASS
   core_clk    ff       9063      184.0      235.5     51.5      80      235.5     350  PASS
   rule 1   69 violations   FAIL   (36 pin jogs, 2 off-guide, 11 by stack groups, 20 other)
   rule 2    0 violations   PASS   1113 reserved tracks
   rule 3    0 violations   PASS   18973 instances of 273 padded masters
   utilization at the start     51.8%  52% +- 1    PASS
   SLVT share of cells          18.6%  <= 25%      PASS    12045 of 64672 cells
   liberty check ss, tt, ff: 4178 figures compared within 2.0 ps or 0.5%   PASS
   bad cases: every one fails as it should

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5 (route-5)
     - signoff-6 (route-6)
   * - setup at SS, hold at FF (ps)
     - +8.12, +8.88
     - +5.23, +7.78
   * - skew at SS / TT / FF (ps)
     - 51.6 / 44.1 / 40.2
     - 67.4 / 57.0 / 51.5
   * - insertion at SS / TT / FF (ps)
     - 309.5 / 251.4 / 221.1
     - 328.7 / 267.6 / 235.5
   * - DFM rule 1
     - 783
     - 69
   * - cells without taps and macros
     - 64,883
     - 64,672

The clock targets still hold, with less room: 67.4 ps of skew and 328.7
ps of insertion at SS against 80 and 350. The tree stage gave 46.7 and
320.3 ps and global route 48.5 and 322.8 ps, so the routed trunk lost
19 ps of skew, against 4.7 ps on route-5. The trunks now route under
blockages on M2 to M5 and on one M7 track in four; which trunk nets got
longer was not examined.
