Runs
====

One row a run that decided something. Slacks are at SS (0.63 V, 100 C) in
mode ``func`` with 5% OCV and the specification's uncertainty; hold is at FF.
Placement rows use ideal clocks, clock tree rows placement estimates, global
route rows the global routes' parasitics, and the route row the extracted
parasitics. Cell counts leave out taps and fill. Area is OpenROAD's
``report_design_area``, which counts the 21,136 um2 of macros and the taps.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - synthesis
     - 82,888
     - 
     - 
     - 
     - 
     - 
     - 31,337 with macros
     - ``synth-1.rst``
   * - place-1
     - placement repair
     - 83,577
     - +22.75
     - 0
     - not timed
     - not routed
     - 
     - 33,089
     - ``place-1.rst``
   * - synth-2
     - synthesis
     - 86,504
     - 
     - 
     - 
     - 
     - 
     - 31,720 with macros
     - ``synth-2.rst``
   * - place-2
     - placement repair
     - about 87,000
     - +16.10
     - 0
     - not timed
     - not routed
     - 
     - 33,698
     - ``place-2.rst``
   * - place-3
     - placement repair
     - 87,496
     - +3.91
     - 0
     - not timed
     - not routed
     - 
     - 33,698
     - ``place-3.rst``
   * - cts-1
     - clock tree and repair
     - 
     - -1,028
     - -1,525
     - -135
     - 
     - 
     - 
     - ``cts-1.rst``
   * - grt-1
     - global route
     - 
     - -1,021
     - -185,771
     - -466
     - 0
     - not routed
     - 34,890
     - ``cts-1.rst``
   * - cts-2
     - clock tree and repair
     - 100,494
     - -1.6
     - -2.3
     - +0.0
     - 
     - 
     - 35,306
     - ``cts-2.rst``
   * - grt-2
     - global route
     - 100,494
     - -857
     - -374,708
     - -295
     - 0
     - not routed
     - 35,306
     - ``cts-2.rst``
   * - route-1
     - detailed route, fill, GDS
     - 100,494
     - -843
     - -413,134
     - -259
     - 0
     - 6 router markers
     - 35,306
     - ``route-1.rst``
   * - signoff-1
     - whole sign-off run on route-1
     - 100,494
     - -843
     - -277,900
     - -259
     - 0
     - 43,565 judged markers
     - 35,306
     - ``signoff-1.rst``

   * - signoff-1, layout again
     - routing, DRC, LVS, structure and crossings after the ECO stage fix
     - 100,494
     - 
     - 
     - 
     - 0
     - 0 judged DRC markers, 6 router markers
     - 35,306
     - ``signoff-1.rst``
   * - synth-3
     - synthesis, one lookup pipeline
     - 56,527
     - 
     - 
     - 
     - 
     - 
     - 27,928 with macros
     - ``synth-3.rst``
   * - place-4
     - placement repair
     - 59,317
     - +13.18
     - 0
     - not timed
     - 0 (estimate)
     - 
     - 29,685
     - ``place-4.rst``
   * - cts-3
     - clock tree and repair
     - 63,909
     - +5.11
     - 0
     - +9.75
     - 
     - 
     - 30,411
     - ``cts-3.rst``
   * - grt-3
     - global route
     - 63,909
     - -32.0
     - -154
     - -1.30
     - 0
     - not routed
     - 30,411
     - ``cts-3.rst``
   * - repair-1
     - repair with global-route parasitics
     - 64,465
     - +5.49
     - 0
     - +9.79
     - 0
     - not routed
     - 30,498
     - ``cts-3.rst``
   * - route-2
     - detailed route
     - 64,465
     - -1.63
     - -1.63
     - -10.09
     - 0
     - 1 router marker
     - 30,498
     - ``route-2.rst``
   * - eco-1
     - ECO on route-2
     - 64,768
     - +5.78
     - 0
     - -3.06
     - 0
     - 1 router marker
     - 30,532
     - ``route-2.rst``
   * - eco-2
     - ECO of ``26ab3d6`` on route-2
     - 64,768
     - +5.78
     - 0
     - +8.58
     - 0
     - 0 router markers; 1 M7 spacing in the sign-off's routing check
     - 30,532
     - ``route-3.rst``
   * - route-3
     - clean-checkout rebuild, detailed route and ECO
     - 64,805
     - +6.62
     - 0
     - +8.64
     - 0
     - 1 router marker; 522 trunk line ends against M6.W.3 and M7.W.3
     - 30,529
     - ``route-3.rst``
   * - signoff-3
     - whole sign-off on route-3
     - 64,805
     - +6.62
     - 0
     - +8.64
     - 0
     - 1 routing marker; M6.W.3 498, M7.W.3 24
     - 30,529
     - ``signoff-3.rst``
   * - eco-3
     - ECO of ``c124be2`` on route-3
     - 64,811
     - +6.60
     - 0
     - +8.63
     - 0
     - 0 router markers
     - 30,529
     - ``route-3.rst``
   * - route-4
     - tree to ECO with the triple-width trunk rule
     - 64,997
     - +9.66
     - 0
     - +1.00
     - 0
     - 0 router markers after the ECO
     - 30,559
     - ``route-4.rst``
   * - signoff-4
     - whole sign-off on route-4
     - 64,997
     - +9.66
     - 0
     - +1.00
     - 0
     - 35 M6 trunk-to-signal spacings; DRC clean
     - 30,559
     - ``signoff-4.rst``
   * - route-5
     - synthesis to ECO, minimum-width trunk rule; the ECO routes every net again
     - 64,904
     - +8.12 (the ECO's extraction)
     - 0
     - +8.74
     - 0
     - 0 router markers after the detailed route and after the ECO
     - 30,526
     - ``route-5.rst``
   * - signoff-5
     - whole sign-off on route-5, the closing run
     - 64,904
     - +8.12
     - 0
     - +8.88
     - 0
     - 0 routing rule violations; DRC clean
     - 30,526
     - ``signoff-5.rst``
   * - dfm-2
     - trial on route-5's repaired database: trunk nets alone with the routing layers at M6-M7
     - 
     - 
     - 
     - 
     - 
     - DRT-0255 in 203 route boxes of the first iteration; no route
     - 
     - ``dfm-2.rst``
   * - views-1
     - views of route-5 again, timing models written without the SDC's output loads
     - 64,904
     - 
     - 
     - 
     - 
     - timing-model check passes at SS, TT and FF (worst 1.02 ps)
     - 30,526
     - ``views-1.rst``
   * - release-1
     - clean-clone rebuild of release 1.0 with make signoff and the release run
     - 64,904
     - +8.12
     - 0
     - +8.88
     - 0
     - 0 routing rule violations; DRC clean; rebuilt views check fails on the SDC's derate order
     - 30,526
     - ``release-1.rst``
   * - dfm-3
     - trial on route-5's repaired database: trunk nets alone, M2 to M5 blocked outside the pin-access windows
     - 
     - 
     - 
     - 
     - 
     - 62 router markers (M7 beside the supply stack groups); rule 1 at 203 on the trunks
     - 
     - ``dfm-3.rst``
   * - dfm-4
     - trial on route-5's repaired database: trunk cells moved off the supply straps, trunk nets alone in windows cut apart, M7 kept out at the stack groups; trunk hold tested on one region
     - 
     - 
     - 
     - 
     - 
     - 82 router markers: 80 against the trial's blockages, 2 M2 shorts between trunk nets, none with the supply; rule 1 at 54 on the trunks
     - 
     - ``dfm-4.rst``
   * - release-2
     - clean-clone rebuild of release 1.0.1 with make signoff and the release run
     - 64,904
     - +8.12
     - 0
     - +8.88
     - 0
     - 0 routing rule violations; DRC clean; every view as in the release notes, GDS included; release run SIGNOFF PASS
     - 30,526
     - ``release-2.rst``
   * - route-6
     - tree stage to finish on route-5's placement: trunk cells off the straps, trunks routed first and held, markers stage
     - 64,672
     - +5.23 (the finish stage's extraction)
     - 0
     - +7.78
     - 0
     - 0 router markers after the markers stage (1 after the route and the ECO); rule 1 at 69
     - 30,444
     - ``route-6.rst``
   * - signoff-6
     - whole sign-off on route-6, the closing run
     - 64,672
     - +5.23
     - 0
     - +7.78
     - 0
     - 0 routing rule violations; DRC and LVS clean; SIGNOFF PASS
     - 30,444
     - ``signoff-6.rst``
   * - route-7
     - route stage to the markers stage on route-6's repaired database; stopped there on DRT-1231, build folder lost
     - 
     - +2.71 (the ECO's extraction)
     - 
     - +4.53
     - 0
     - 1 router marker after the ECO; 465 signal wires within 0.072 um of a trunk on the routed database
     - 
     - ``route-7.rst``
   * - route-8
     - synthesis to finish in one empty build folder: spacing blockages beside the held trunks
     - 64,559
     - +7.26 (the finish stage's extraction)
     - 0
     - +9.20
     - 0
     - 0 router markers after the markers stage (1 after the route and the ECO); 0 signal wires within 0.072 um of a trunk; rule 1 at 69
     - 30,433
     - ``route-8.rst``
   * - signoff-8
     - whole sign-off on route-8, the closing run
     - 64,559
     - +7.26
     - 0
     - +9.20
     - 0
     - 0 routing rule violations; DRC and LVS clean; SIGNOFF PASS
     - 30,433
     - ``signoff-8.rst``
   * - trunk-eco-1
     - metal-only ECO on route-8's finished block: the 23 trunk jogs below M6 redrawn on M6 and M7
     - 64,559
     - +7.25 (the stage's extraction)
     - 0
     - +9.18
     - 0
     - 0 new markers of the router's checker on the whole block (351 there on release 1.1's block too); rule 1 at 0
     - 30,433
     - ``trunk-eco-1.rst``
   * - signoff-9
     - whole sign-off on trunk-eco-1, with the base layers frozen to release 1.1
     - 64,559
     - +7.25
     - 0
     - +9.18
     - 0
     - 0 routing rule violations; DRC (140 of 696 windows) and LVS clean; SIGNOFF PASS
     - 30,433
     - ``signoff-9.rst``
   * - router-markers-1
     - diagnosis on the saved databases of trunks, route, ECO, markers, finish and trunk ECO: the router's whole-block check against each marker checked again on its own box
     - 64,559
     - 
     - 
     - 
     - 
     - 351 whole-block markers on trunk-eco-1, 351 checker artifacts, 0 confirmed on their own boxes
     - 
     - ``router-markers-1.rst``
   * - marker-eco-1
     - marker stage on trunk-eco-1's block (release 1.2): every whole-block marker checked again on its own box, no wire changed
     - 64,559
     - +7.25 (the stage's extraction)
     - 0
     - +9.18
     - 0
     - 351 whole-block markers, 0 confirmed; DEF, netlist and stream as release 1.2's
     - 30,433
     - ``marker-eco-1.rst``
   * - top-models-1
     - a top timed through the block's late and early models and flat (netlist and SPEF), setup at SS, hold at FF
     - 64,559
     - 
     - 
     - 
     - 
     - 884 of 885 ports within 0.6 ps; ``sb_rvalid`` hold +5.75 ps through the model
     - 
     - ``top-models-1.rst``
   * - signoff-10
     - whole sign-off on marker-eco-1, with the base layers frozen to release 1.1, the closing run
     - 64,559
     - +7.25
     - 0
     - +9.18
     - 0
     - 0 routing rule violations; DRC (140 of 696 windows) and LVS clean; SIGNOFF PASS
     - 30,433
     - ``signoff-10.rst``
   * - release-4
     - clean-clone rebuild of release 1.3 by ``make signoff``, the release run, DRC draws and CI
     - 64,559
     - +7.25
     - 0
     - +9.18
     - 0
     - every stage, stream and view to the release's checksums; SIGNOFF PASS in the sign-off and the release run; ``top_timing_compare`` fails
     - 30,433
     - ``release-4.rst``
   * - top-models-2
     - late and early models of release 1.3's block with setup, hold, clock-to-output and clock tree arcs indexed by the clock and data edges (0 to 30 ps); a top timed through them and flat at seven pairs of edges
     - 64,559
     - 
     - 
     - 
     - 
     - model check 47,024 figures a model, all six pass; every port but ``sb_rvalid`` within +0.60 ps at every edge; ``sb_rvalid`` hold +5.65 to +5.75 ps
     - 
     - ``top-models-2.rst``
   * - marker-eco-2
     - marker stage (``make marker_eco_bad_case``) on release 1.3's trunk ECO block with one planted fault of each marker class in signal nets' M3 wires
     - 64,559
     - +7.25 (the stage's extraction)
     - 0
     - +9.18
     - 0
     - 361 whole-block markers, the 10 planted confirmed; after the stage 351 (release 1.3's set), 0 confirmed, 11 nets routed again
     - 30,433
     - ``marker-eco-2.rst``
   * - port-eco-1
     - pin buffer stage (``make port_eco``) on release 1.3's block: a BUFx4 at the ``sb_rvalid`` pin, the split net routed with the trunks held
     - 64,560
     - +7.25
     - 0
     - +9.18
     - 0
     - 351 whole-block markers, all artifacts, 0 confirmed; top through the models within 2 ps at every edge (``sb_rvalid`` +0.11 ps)
     - 
     - ``port-eco-1.rst``
   * - signoff-11
     - ``make signoff`` on port-eco-1's block: the whole sign-off with ``--record``, the own checks and bad cases
     - 64,560
     - +7.25
     - 0
     - +9.18
     - 0
     - 0 routing rule violations; DRC (140 of 696 windows) and LVS clean; SIGNOFF PASS; every own check passes
     - 30,433
     - ``signoff-11.rst``
   * - drc-draws-1
     - DRC draws on release 1.4's stream (default and ``--seed 1`` to ``9``), and the project's stand-in on the windows never drawn
     - 64,560
     - 
     - 
     - 
     - 
     - 391 of 696 windows drawn, nothing beyond the stock rules; the stand-in on 118 undrawn windows failed on its own faults, then passed
     - 
     - ``drc-draws-1.rst``
   * - release-5
     - release 1.4: clean-clone rebuild (still running at the record, matching through the marker stage), the release run, CI
     - 64,560
     - +7.25
     - 0
     - +9.18
     - 0
     - SIGNOFF PASS in the release run (31 passed); CI 5 of 5 in 16.5 minutes
     - 30,433
     - ``release-5.rst``
   * - synth-4
     - synthesis of release 1.5 (RTL ``e635c41``)
     - 57,821
     - 
     - 
     - 
     - 
     - 
     - 28,075 with macros
     - ``synth-4.rst``
   * - route-9
     - release 1.5 from synthesis to the pin buffer stage; ECO, finish and markers stages mended on the way
     - 65,594
     - +28.91 (the pin buffer stage's extraction)
     - 0
     - +6.43
     - 0
     - 0 router markers after the markers stage; 429 checker markers on the whole block, 0 confirmed; DFM rule 1 at 4
     - 30,539
     - ``route-9.rst``
   * - signoff-12
     - the sign-off and own checks on route-9's block
     - 65,594
     - +28.91
     - 0
     - +6.43
     - 0
     - 0 routing rule violations; DRC (140 of 696 windows) and LVS clean; SIGNOFF PASS; DFM rule 1 fails at 4 shapes
     - 30,539
     - ``signoff-12.rst``
   * - route-10
     - route-9's repaired block from the trunk stage to the pin buffer stage, every trunk net held in the signal route; trunk ECO mended on the way
     - 65,604
     - +7.12 (the pin buffer stage's extraction)
     - 0
     - +8.15
     - 0
     - 0 router markers after the markers stage; 299 checker markers on the whole block, 0 confirmed; DFM rules 1 to 3 hold
     - 30,540
     - ``route-10.rst``
   * - signoff-13
     - the sign-off and own checks on route-10's block
     - 65,604
     - +7.12
     - 0
     - +8.15
     - 0
     - 0 routing rule violations; DRC (140 of 696 windows) and LVS clean; SIGNOFF FAIL on slew at FF (7 pins, up to 322.2 ps); every own check passes
     - 30,540
     - ``signoff-13.rst``
   * - drc-draws-2
     - DRC seed draws 1 to 3 and the project's stand-in on route-10's stream
     - 65,604
     - 
     - 
     - 
     - 
     - nothing beyond the stock rules in 305 drawn windows and 212 stand-in windows; window 4,14 not checked (stand-in fails)
     - 30,540
     - ``drc-draws-2.rst``
   * - route-11
     - route-10's routed block from the ECO stage to the pin buffer stage, with the new slew stage after the ECO; built four times (split nets routed alone: 45 markers, stopped; full route: data slew met, one clock gate's pins at 60.88 ps at TT; clock gates sized up: DFM rule 1 broken at the trunk ends, stopped; leaf clock wires kept)
     - 65,667
     - +14.64 (the pin buffer stage's extraction)
     - 0
     - +6.24
     - 0
     - 0 router markers after the slew stage; 289 checker markers on the whole block, 0 confirmed; DFM rules 1 to 3 hold
     - 30,549
     - ``route-11.rst``
   * - signoff-14
     - the sign-off and own checks on route-11's second build
     - 65,667
     - +11.62
     - 0
     - +7.64
     - 0
     - 0 routing rule violations; DRC (140 of 696 windows) and LVS clean; SIGNOFF FAIL on clock pin slew at TT (8 pins, 60.88 ps) and on the pending row that nothing failed under; every own check passes
     - 30,549
     - ``signoff-14.rst``
   * - signoff-15
     - the sign-off and own checks on route-11's block
     - 65,667
     - +14.64
     - 0
     - +6.24
     - 0
     - 0 routing rule violations; DRC (140 of 696 windows) and LVS clean; SIGNOFF PASS (30 passed); clock pin slew 59.885 ps at TT against 60 ps
     - 30,549
     - ``signoff-15.rst``
   * - drc-draws-3
     - DRC seed draws 1 and 2 and the project's stand-in on route-11's stream
     - 65,667
     - 
     - 
     - 
     - 
     - nothing beyond the stock rules in 271 drawn windows and 213 stand-in windows; stand-in passes
     - 30,549
     - ``drc-draws-3.rst``
