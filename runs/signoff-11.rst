signoff-11: the whole sign-off on the pin buffer block
======================================================

``make signoff FLOW_THREADS=6`` at commit ``af87f00`` on the main build,
whose stages were up to date, so it rebuilt nothing. It ran the sign-off
with ``--record`` on the block of run port-eco-1 (``port_eco/zrr.odb``,
``169d213a``, stream ``11feec7e``), then the own checks and their bad cases.
Three DRC draws of other seeds ran beside it at three threads each. It
took about 55 minutes.

::

   PASS  frozen       12 of 12 items passed, 338 s
   PASS  slack        36 of 36 items passed, 853 s
   PASS  ir           2 of 2 items passed, 1111 s
   PASS  routing      6 of 6 items passed, 1599 s
   PASS  drc          3 of 3 items passed, 1715 s
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zrr: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` from release 1.1's database passed with ``except`` holding the
new buffer and its load (``note: netlist: frozen.except allows 2
changes``). Every own check passed: the floorplan check on the finished
block, the scan shift simulation of the 16 chains, the four-state reset
simulation, the clock tree check at SS, TT and FF, DFM rules 1, 2 and 3,
the block figures, the model check of all six models, the top timed
through the models at seven pairs of edges, and the base layer check.
Every bad case failed as it should, the new ``port_nets_bad_case`` and
``changed_table_point`` among them. The marker stage's own bad case is not
part of ``make signoff`` (run marker-eco-2).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-10 (release 1.3)
     - signoff-11
   * - setup at SS
     - +7.252 ps
     - +7.253 ps
   * - hold at FF
     - +9.182 ps
     - +9.182 ps
   * - routed wire length, vias
     - 900,817 um, 789,466
     - 900,829 um, 789,529
   * - cell area
     - 9,037.79 um2
     - 9,037.89 um2
   * - power at the workload (SS)
     - 148.14 mW
     - 148.14 mW
   * - static IR drop, VDD and VSS
     - 1.0909%, 1.0393%
     - 1.0909%, 1.0393%
   * - core skew, SS, TT, FF
     - 54.5, 46.3, 42.0 ps
     - 54.5, 46.3, 42.0 ps
   * - core insertion delay, SS, TT, FF
     - 311.2, 252.9, 222.6 ps
     - 311.2, 252.9, 222.6 ps
   * - cells without taps and fill, SLVT share
     - 64,559, 18.6%
     - 64,560, 18.6% (12,031)
   * - DRC stock markers in the default draw (140 windows)
     - 49,642
     - 49,656

The clock figures are those of ``make clock_tree_check``, which equal
release 1.3's to 0.1 ps. ``runs/signoff.csv`` was rewritten by the run and
is committed with this record.
