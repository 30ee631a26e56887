signoff-9: the whole sign-off on the trunk ECO block
====================================================

``signoff run signoff/zrr.toml -j 10 --record`` on the block of
trunk-eco-1 (``runs/trunk-eco-1.rst``), with its views committed (commit
``616664b``) and ``signoff/pending`` empty. The configuration now reads
``build/flow/trunk_eco`` and has a ``[frozen]`` table whose start is
release 1.1's finished database. A clean clone's ``make signoff`` (at 14
threads) and further DRC draws ran on the machine beside it, so its 39
minutes are no measure of the sign-off alone.

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 416 s
   PASS  drc          3 of 3 items passed, 1826 s
           note: the deck ran on 140 of the die's 696 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1882 s
   PASS  routing      6 of 6 items passed, 2318 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: ... cell_area_um2=9037.8 wire_length_um=9.0082e+05 power_mw=148.14 period_ns=1.176
            setup_slack_ns=0.007252 hold_slack_ns=0.009182 timed_endpoints=44224
   SIGNOFF PASS zrr: 30 passed; not applicable: antenna, levels, faults, record

Every other check passed as on signoff-8. ``frozen`` now applies, and its
figures are ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0 and ``nets_rerouted`` at 20, the 20 trunk nets that
the ECO redrew. Its items ``ports``, ``netlist``, ``logic``,
``clock_tree``, ``placement``, ``base_layers``, ``pins``, ``pin_order``,
``outline`` and the layers M8, V8 and M9 each have 0 changes.

The drc check ran the deck on 140 of the 696 windows of 10 um (the default
draw) with no marker beyond the stock rules. Further draws on the same GDS
are in ``runs/release-3.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8 (route-8, release 1.1)
     - signoff-9 (trunk-eco-1)
   * - setup at SS, hold at FF (ps)
     - +7.26 (7.255), +9.20 (9.202)
     - +7.25 (7.252), +9.18 (9.182)
   * - hold at SS, setup at TT and FF (ps)
     - 
     - +22.78; +215.3, +257.1
   * - port register skew, core_clk at SS (ps)
     - 
     - 22.3 (limit 58.8)
   * - clock pin slew at TT (ps)
     - 
     - 54.22 (limit 60)
   * - static IR drop, VDD / VSS
     - 1.09% / 1.04%
     - 1.09% / 1.04%
   * - power at the workload (SS)
     - 148.14 mW
     - 148.14 mW
   * - wire length
     - 900,818 um
     - 900,817 um
   * - routing rule violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - DRC beyond the stock rules (140 of 696 windows)
     - 0
     - 0

``make -k own_checks`` on the same block, right after the sign-off, with
``FLOW_THREADS=4`` (it exited 0):

.. code-block:: text

   floorplan check: 22 passed, 0 failed
   scan_shift_sim: 16 chains, 9210 flops in the order of build/flow/views/zrr.scandef, 1691 cycles, every flop probed in the last 48
   reset_four_state: PASS
   core_clk    ss       9063      256.7      311.2     54.5      80      311.2     350  PASS
   core_clk    tt       9063      206.6      252.9     46.3      80      252.9     350  PASS
   core_clk    ff       9063      180.6      222.6     42.0      80      222.6     350  PASS
   1               0            0  PASS    350 trunk and 993 leaf nets traced from core_clk fabric_clk, ...
   2               0            0  PASS    1113 reserved tracks from x = 0.208 um every 0.256 um, 38609 M7 shapes
   3               0            0  PASS    18973 instances of 273 padded masters
   utilization at the start     51.8%  52% +- 1    PASS
   SLVT share of cells          18.6%  <= 25%      PASS    12031 of 64559 cells, 16.0% of their area
   liberty check ss late: 4178 figures compared within 2.0 ps or 0.5%, 890 pins, 2 supply pins, 0 asynchronous cells
   liberty check ss early: 4178 figures compared within 2.0 ps or 0.5%, 890 pins, 2 supply pins, 0 asynchronous cells
   (tt and ff alike, each PASS)
   base layers: 17 compared, 0 differ; metal and via layers 18 19 20 21 25 29 30 35 40 45 50 55 60 65 70 75 80 85 90 95 left out
   base layer check: PASS

``make -k own_bad_cases`` then exited 0: every bad case failed as it should
(floorplan, stream, scan shift, scan order, four-state reset, clock tree,
DFM rules, block figures, abstract, timing models with the three early
cases, and the new base layer case)::

   base layer check bad case: PASS (failed on 14 layers, the moved SDFHx1_ASAP7_75t_L at r0 *1 141.264,17.01 named)
