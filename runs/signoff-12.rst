signoff-12: the whole sign-off on release 1.5's block
=====================================================

The steps of ``make signoff`` on the block of run route-9, run by hand
after ``make gds views`` had finished, so that the own checks could run
beside the sign-off: ``make dfm_rules``, the DFM report of the views,
``make views_commit``, then ``signoff run signoff/zrr.toml -j 11 --out
build/signoff/zrr --record`` and, a minute later, ``make -k own_checks
own_bad_cases FLOW_THREADS=4``. The flow and constraints are those of
commit ``6fb57de``; CI ran at three threads beside them in a clean clone of
that commit. The sign-off took 28 minutes.

::

   PASS  mutants      2 of 2 items passed, 206 s
           note: survivor 101 (control): rtl/zrr_release.sv:452: bit 0 of a constant inverted in 'if (core_reset) begin', in the logic of u_release.zone_next_valid
   PASS  frozen       12 of 12 items passed, 334 s
           note: netlist: frozen.except allows 2 changes
   PASS  slack        36 of 36 items passed, 803 s
   PASS  ir           2 of 2 items passed, 1129 s
   PASS  drc          3 of 3 items passed, 1171 s
           note: the deck ran on 140 of the die's 696 windows; --seed draws others
           note: 49118 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed, 1248 s
   PASS  routing      6 of 6 items passed, 1670 s
   SIGNOFF PASS zrr: 30 passed; not applicable: antenna, levels, faults, record

The survivor is the mutant at ``zone_next_valid`` that ``tb/README.rst``
describes; no run can catch it. ``runs/signoff.csv`` was rewritten by the
run and is committed with this record.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-11 (release 1.4)
     - signoff-12 (release 1.5)
   * - setup at SS
     - +7.253 ps
     - +28.911 ps
   * - hold at FF
     - +9.182 ps
     - +6.433 ps
   * - worst slew, clock pin slew at TT
     - 
     - 318.4 ps (at most 320), 59.2 ps (at most 60)
   * - routed wire length
     - 900,829 um
     - 895,191 um
   * - cell area
     - 9,037.89 um2
     - 9,143.22 um2
   * - power at the workload (SS)
     - 148.14 mW
     - 148.39 mW
   * - static IR drop, VDD and VSS
     - 1.0909%, 1.0393%
     - 1.0906%, 1.0393%
   * - core skew, SS, TT, FF
     - 54.5, 46.3, 42.0 ps
     - 70.9, 63.2, 59.7 ps
   * - core insertion delay, SS, TT, FF
     - 311.2, 252.9, 222.6 ps
     - 335.0, 276.4, 246.4 ps
   * - cells without taps and fill, SLVT share
     - 64,560, 18.6%
     - 65,594, 17.6% (11,543)
   * - DRC stock markers in the default draw (140 windows)
     - 49,656
     - 49,118
   * - reads of the bench, largest lookup
     - 11,225, 5 cycles
     - 11,546, 4 cycles
   * - longest empty-stripe return of the bench
     - 
     - 30 cycles (run ``release``), bound 96

Skew and insertion delay grew by about 16 and 24 ps at SS against
release 1.4, and both stay inside the specification (80 and 350 ps). The
clock figures are those of ``make clock_tree_check``.

Own checks
----------

The floorplan check on the finished block (22 passed), the scan shift
simulation of the 16 chains, the four-state reset simulation, the clock
tree check at SS, TT and FF, the block figures, the timing-model check of
the late and early models at every corner, the top timed through the
models and the base layer check (``17 compared, 0 differ``) pass.
``make dfm_rules`` fails on rule 1 with 4 shapes (``runs/route-9.rst``);
rules 2 and 3 hold. Every bad case failed as it should. The own checks
took 45 minutes at four threads beside the sign-off.

The top timed through the models differs from flat timing by at most
+0.28 ps (hold at ``cmd_offset[3]`` with 15 ps edges), against +0.60 ps on
release 1.4::

   clock  data check  corner group  ports timed      flat     model   worst  largest  smallest  port of the largest
      15    15 hold   ff     cmd       75    75     66.07     66.34    0.27     0.28     -0.02  cmd_offset[3]
