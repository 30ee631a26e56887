signoff-13: the whole sign-off on route-10's block
==================================================

The steps of ``make signoff`` on the block of run route-10, run by hand
after ``make gds views`` had finished, so that the own checks could run
beside the sign-off: ``make dfm_rules``, the DFM report of the views,
``make views_commit``, then ``signoff run signoff/zrr.toml -j 11 --out
build/signoff/zrr --record`` and, a minute later, ``make -k own_checks
own_bad_cases FLOW_THREADS=4``. The flow, views and constraints are those
of commit ``1f74e7b``. The sign-off took 29 minutes.

::

   PASS  frozen       12 of 12 items passed, 364 s
           note: netlist: frozen.except allows 2 changes
   FAIL  electrical   11 of 13 items passed, 775 s
           fail slew/func/FF: 7 pins over; worst u_mover/gen_queue[0].u_hit_queue/gen_entry[1].gen_gated.u_gate/u_icg_cluster18/SE 0.3222 ns (at most 0.32), u_mover/gen_queue[0].u_hit_queue/gen_entry[0].gen_gated.u_gate/u_icg_cluster19/SE 0.3221 ns (at most 0.32)
           fail slew/shift/FF: 7 pins over; (the same pins)
   PASS  slack        36 of 36 items passed, 781 s
   PASS  drc          3 of 3 items passed, 1211 s
           note: the deck ran on 140 of the die's 696 windows; --seed draws others
           note: 49202 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed, 1264 s
   PASS  ir           2 of 2 items passed, 1314 s
   PASS  routing      6 of 6 items passed, 1743 s
   SIGNOFF FAIL zrr (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record

Slew at FF
----------

The seven pins are ``SE`` pins of clock gates in the hit queue of the
mover, all on ``net15037``. Its driver ``load_slew15040`` (BUFx16f, RVT)
feeds 67 scan enable pins over 155 um of wire in a box of 45 by 22 um. At
the far pins the slew is 322.2 ps at FF and 310.5 ps at TT, while the
buffer's own output slew is 38 ps. The slew therefore comes from the wire
and the load, and a stronger or faster driver would not bring it under
320 ps; the loads must be split. The ECO stage splits every net whose slew
exceeds 288 ps on the route stage's extraction. Timed on the route stage's
database with that extraction, the same pin had 285.3 ps, so the net was
not split, and the ECO's route, which routes 67,021 nets again, added
37 ps after the check. Route-9's worst slew was 318.4 ps, at a scan input.
The ECO stage needs a slew check on its own routed and extracted block,
with a split and route of what it finds; that change was not made here.

The miss is listed as ``zrr:electrical:slew/*/FF`` in ``signoff/pending``
after the run, with its figure. ``signoff run signoff/zrr.toml --only
electrical -j 3 --out build/signoff/electrical`` then reported ``OPEN
electrical`` with the same 7 pins (``SIGNOFF PARTIAL``, since the other
checks did not run). The verdict above is signoff-13's own, from before the
row.

Figures
-------

``runs/signoff.csv`` was rewritten by the run and is committed with this
record.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-12 (route-9)
     - signoff-13 (route-10)
   * - setup at SS
     - +28.911 ps
     - +7.118 ps
   * - hold at FF
     - +6.433 ps
     - +8.146 ps
   * - worst slew, clock pin slew at TT
     - 318.4 ps (at most 320), 59.2 ps (at most 60)
     - 322.2 ps at FF (**over** 320), 59.2 ps (at most 60)
   * - routed wire length
     - 895,191 um
     - 895,150 um
   * - cell area
     - 9,143.22 um2
     - 9,144.21 um2
   * - power at the workload (SS)
     - 148.39 mW
     - 148.39 mW
   * - static IR drop, VDD and VSS
     - 1.0906%, 1.0393%
     - 1.0906%, 1.0393%
   * - core skew, SS, TT, FF
     - 70.9, 63.2, 59.7 ps
     - 70.2, 62.6, 59.2 ps
   * - core insertion delay, SS, TT, FF
     - 335.0, 276.4, 246.4 ps
     - 334.6, 276.0, 246.1 ps
   * - cells without taps and fill, SLVT share
     - 65,594, 17.6% (11,543)
     - 65,604, 17.3% (11,330)
   * - DRC stock markers in the default draw (140 windows)
     - 49,118
     - 49,202
   * - reads of the bench, largest lookup
     - 11,546, 4 cycles
     - 11,546, 4 cycles
   * - longest empty-stripe return of the bench
     - 30 cycles (run ``release``), bound 96
     - 30 cycles (run ``release``), bound 96

The clock figures are those of ``make clock_tree_check``. The survivor of
the mutants is 101 at ``zone_next_valid`` again, which ``tb/README.rst``
describes.

Own checks
----------

``make dfm_rules`` passes: rule 1 on 350 trunk nets with no shape below M6
outside pin access, rule 2 with no signal shape on the 1,113 reserved
tracks, rule 3 on 19,209 padded cells. The floorplan check on the finished
block (22 passed), the scan shift simulation of the 16 chains, the
four-state reset simulation, the clock tree check at SS, TT and FF, the
block figures (52.0% at the start, 53.9% at the end, SLVT 17.3%), the
timing-model check of the late and early models at every corner (47,024
figures each) and the top timed through the models pass.

The top timed through the models differs from flat timing by at most
+0.60 ps (hold at ``sb_arready``) at every pair of edges, and by -0.39 to
+0.04 ps in setup::

   clock  data check  ports  largest port                     next port                 smallest port
       0     0 setup    834     0.04 sb_rdata[52]             0.03 sb_rdata[71]            -0.39 scan_out[0]
       0     0 hold     834     0.60 sb_arready               0.26 miss_ready              -0.00 sb_rready
      15    15 hold     834     0.59 sb_arready               0.28 cmd_zone[5]             -0.02 sb_rready
   top timing: 885 ports, 7 runs of edges, tolerance 2.0 ps of optimism
   top timing: PASS
