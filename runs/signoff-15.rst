signoff-15: the whole sign-off on route-11's block
==================================================

The steps of ``make signoff`` on the fourth build of run route-11, run by
hand after ``make gds views`` had finished, as in signoff-13: ``make
dfm_rules``, the DFM report of the views, ``make views_commit``, then
``signoff run signoff/zrr.toml -j 11 --out build/signoff/zrr --record``
and, a minute later, ``make -k own_checks own_bad_cases FLOW_THREADS=4``.
The flow, views and constraints are those of commit ``8cbed83``, with the
marker stage's stream checksum of this build in ``checks/phys.mk``. The
sign-off took 17 minutes.

::

   PASS  frozen       12 of 12 items passed, 224 s
           note: netlist: frozen.except allows 2 changes
   PASS  electrical   13 of 13 items passed, 402 s
   PASS  slack        36 of 36 items passed, 405 s
   PASS  clocks       16 of 16 items passed, 739 s
   PASS  drc          3 of 3 items passed, 762 s
           note: the deck ran on 140 of the die's 696 windows; --seed draws others
           note: 48427 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 827 s
   PASS  routing      6 of 6 items passed, 993 s
   SIGNOFF PASS zrr: 30 passed; not applicable: antenna, levels, faults, record

Antenna is not applicable because the kit has no antenna rules, levels
because no macro is a hardened block, faults because the run lists none,
and record because ``--record`` writes the figures. ``signoff/pending``
held only the ``tool:`` row of the DRC windows during the run.

Slews
-----

The worst data slew is 293.2 ps at SS (a scan input in the mover's ring),
254.7 ps at TT and 258.8 ps at FF, against 320 ps. The worst register
clock pin is 59.885 ps at TT against 60 ps, on the same clock gate cluster
as in signoff-14 (``gen_lane[0].u_pipe/gen_bank_register[1]``'s
``u_icg_cluster5``). That is 0.115 ps of margin: the pin had 59.16 ps on
the ECO's block and its wires were kept, and the rest comes from its
neighbours routed again. A later route near that cluster can take it over
the limit.

Figures
-------

``runs/signoff.csv`` was rewritten by the run and is committed with this
record.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-13 (route-10)
     - signoff-15 (route-11)
   * - setup at SS
     - +7.118 ps
     - +14.641 ps
   * - hold at FF
     - +8.146 ps
     - +6.243 ps
   * - worst data slew
     - 322.2 ps at FF (**over** 320)
     - 293.2 ps at SS
   * - worst register clock pin slew at TT
     - 59.157 ps
     - 59.885 ps (at most 60)
   * - port register skew at SS, core_clk
     - 20.0 ps
     - 19.3 ps (at most 58.8)
   * - routed wire length, vias
     - 895,150 um
     - 892,980 um, 768,066
   * - cell area
     - 9,144.21 um2
     - 9,153.40 um2
   * - power at the workload (TT)
     - 148.39 mW
     - 148.36 mW
   * - static IR drop, VDD and VSS
     - 1.0906%, 1.0393%
     - 1.0906%, 1.0393%
   * - placed cells (the sign-off's count)
     - 65,604
     - 65,667
   * - DRC stock markers in the default draw (140 windows)
     - 49,202
     - 48,427
   * - reads of the bench, largest lookup
     - 11,546, 4 cycles
     - 11,546, 4 cycles

Own checks
----------

``make dfm_rules`` passes: rule 1 on 350 trunk nets with no shape below M6
outside pin access, rule 2 with no signal shape on the 1,113 reserved
tracks, rule 3 on 19,209 padded cells. The floorplan check on the finished
block (22 passed), the scan shift simulation of the 16 chains, the
four-state reset simulation, the clock tree check at SS, TT and FF (skew
71.2, 63.5 and 60.0 ps, insertion 335.4, 276.7 and 246.7 ps), the block
figures (52.0% at the start, 54.0% at the end, SLVT 17.3%), the
timing-model check of the late and early models at every corner (47,024
figures each), the top timed through the models and the base layer check
pass, and every bad case fails as it should. ``make -k`` ended without an
error.

The top timed through the models differs from flat timing by at most
+0.60 ps (hold at ``sb_arready``) at every pair of edges, and by -0.44 to
+0.04 ps in setup::

   top timing: 885 ports, 7 runs of edges, tolerance 2.0 ps of optimism
   top timing: PASS

The survivor of the mutants is 101 at ``zone_next_valid`` again, which
``tb/README.rst`` describes.

Not run here: ``make signoff`` from a clean checkout. The DRC seed draws
are in ``runs/drc-draws-3.rst``.
