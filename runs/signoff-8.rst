signoff-8: the whole sign-off on route-8
=========================================

``signoff run signoff/zrr.toml -j 11 --out build/signoff/zrr --record`` on
route-8's finished block, with the views of that block committed
(commit ``0743b96``). ``make -k own_checks`` and then ``make -k
own_bad_cases`` ran beside it with ``FLOW_THREADS=4``. Every stage was up
to date, so neither rebuilt anything.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, bench, equiv, coverage, mutants, crossings, lvs, gatesim,
         grid, placement, electrical, rtl, parasitics, slack, corners, power, macros, drc, ir,
         exceptions, clocks, constrained, sdc, routing, goals
   PASS  routing      6 of 6 items passed, 1563 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: ... cell_area_um2=9037.8 wire_length_um=9.0082e+05 power_mw=148.14 period_ns=1.176
            setup_slack_ns=0.007255 hold_slack_ns=0.009202 timed_endpoints=44224
   SIGNOFF PASS zrr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The drc check's deck ran on 140 of the die's 696 windows of 10 um, the
sign-off's default draw of a fifth, and found no marker beyond the stock
rules there. The other 556 windows were not checked by this run
(``runs/release-3.rst`` has further draws on release 1.2's block).

The run took 26 minutes. Static IR drop is 1.09% on VDD and 1.04% on VSS
at the workload's 148.14 mW. The routing check's note is the reason for
the trunk neighbour report of ``route-8.rst``: the sign-off holds the
trunk nets to the LEF, so only the project's report shows that no signal
wire lies within the rule's 0.072 um.

Own checks on the same block:

.. code-block:: text

   floorplan check: 22 passed, 0 failed
   scan_shift_sim: 16 chains, 9210 flops in the order of build/flow/views/zrr.scandef, 1691 cycles, every flop probed in the last 48
   reset_four_state: PASS
   core_clk    ss       9063      256.9      311.8     54.9      80      311.8     350  PASS
   core_clk    tt       9063      206.8      253.5     46.6      80      253.5     350  PASS
   core_clk    ff       9063      180.8      223.1     42.4      80      223.1     350  PASS
   1              69            0  FAIL    350 trunk and 993 leaf nets traced from core_clk fabric_clk, ...
   2               0            0  PASS    1113 reserved tracks from x = 0.208 um every 0.256 um, 38565 M7 shapes
   3               0            0  PASS    18973 instances of 273 padded masters
   utilization at the start     51.8%  52% +- 1    PASS
   SLVT share of cells          18.6%  <= 25%      PASS    12031 of 64559 cells, 16.0% of their area
   liberty check ss: 4178 figures compared within 2.0 ps or 0.5%, 890 pins, 2 supply pins, 0 asynchronous cells
   (tt and ff alike, each PASS)

Every bad case failed as it should (floorplan, stream, scan shift, scan
order, four-state reset, clock tree, DFM rules, block figures, abstract
and timing models). ``make -k own_checks`` exited 2 on DFM rule 1 alone,
which stays in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-6 (route-6)
     - signoff-8 (route-8)
   * - setup at SS, hold at FF (ps)
     - +5.23, +7.78
     - +7.26, +9.20
   * - skew at SS / TT / FF (ps)
     - 67.4 / 57.0 / 51.5
     - 54.9 / 46.6 / 42.4
   * - insertion at SS / TT / FF (ps)
     - 328.7 / 267.6 / 235.5
     - 311.8 / 253.5 / 223.1
   * - DFM rule 1
     - 69
     - 69
   * - signal wires within 0.072 um of a trunk
     - 465
     - 0
   * - power on the workload (mW)
     - 148.21
     - 148.14
   * - cells without taps and macros
     - 64,672
     - 64,559

Route-8 becomes the closing block. It is the first closing block that the
committed flow built in one pass from synthesis.
