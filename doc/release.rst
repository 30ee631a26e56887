Siaya-ZRR releases
==================

Release 1.6
-----------

Release 1.6 is the commit titled "Release 1.6", with the block of run
route-11 (``runs/route-11.rst``). Its RTL and constraints are release
1.5's. Release 1.5's block passed the sign-off but failed DFM rule 1 at one
place, and route-10, which mended that, missed the slew limit at FF on one
scan enable net (322.2 ps against 320 ps), lengthened by the ECO's route
after the ECO's own slew check. The flow changes:

- A slew stage after the ECO (``make eco_slew``). It extracts the ECO's
  block, and when a net is above 320 ps it splits every net above 270 ps
  by location behind BUFx6f buffers and routes every signal net again, with
  the trunks held and the leaf clock wires kept, at most twice. A TT session
  records the worst register clock pin. On route-10's ECO block one net was
  over the limit and 38 nets were split by 63 buffers.
- The pin buffer stage's route clears the nets around a pin that the
  router finds no access to (DRT-1231) and routes again, as the ECO and
  trunk ECO routes do.

Verdict
~~~~~~~

- ``signoff run signoff/zrr.toml --record`` on route-11's block, the steps
  of ``make signoff`` run by hand beside the own checks (run signoff-15,
  ``runs/signoff-15.rst``): ``SIGNOFF PASS zrr: 30 passed; not applicable:
  antenna, levels, faults, record``.
- Own checks: every own check passes and every bad case fails as it should, the top timed through the models within +0.60 ps of flat timing among them.
- DFM rules 1, 2 and 3 hold: 350 trunk nets with no shape below M6 outside
  pin access, 0 signal shapes on the 1,113 reserved M7 tracks, 19,209
  padded cells with their padding.
- ``frozen`` from the finish stage's database: every kept item holds, with
  ``pin_buffer1`` and its load ``u_mover.wire18447`` under ``except``.
- Router markers: 289 on the whole block, all checker artifacts, 0
  confirmed on their own boxes.
- DRC: the default draw and ``--seed 1`` and ``--seed 2`` (271 of 696
  windows), nothing beyond the stock rules (``runs/drc-draws-3.rst``).
  The stand-in of ``make drc_window_deck`` checked the 213 other windows
  with cells or signal metal, with nothing beyond the stock rules.
- The held configuration word reaches the core shadow 171.77 ps after its
  fabric edge at the latest, +975.83 ps of slack against the 1176 ps bound
  at SS (the pin buffer stage's timing report).
- CI (``bash .ci/run``) with an empty ``HOME``: 5 of 5 steps in a clean
  clone of the release commit, about 9 minutes at three threads.
- Not run for this release: ``make signoff`` in a clean clone and
  ``signoff run --release``. The build ran from the ECO stage on in the
  main build, whose earlier stages are route-10's and route-9's.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 1.6 (route-11)
     - route-10
   * - setup at SS
     - 1.176 ns, 35 ps uncertainty
     - +14.64 ps
     - +7.12 ps
   * - hold at FF
     - 8 ps uncertainty
     - +6.24 ps
     - +8.15 ps
   * - worst data slew
     - 320 ps
     - 293.2 ps at SS
     - 322.2 ps at FF
   * - worst register clock pin slew at TT
     - 60 ps
     - 59.885 ps
     - 59.157 ps
   * - core skew at SS, TT, FF
     - 80 ps
     - 71.2, 63.5, 60.0 ps
     - 70.2, 62.6, 59.2 ps
   * - core insertion delay at SS, TT, FF
     - at most 350 ps
     - 335.4, 276.7, 246.7 ps
     - 334.6, 276.0, 246.1 ps
   * - cells without taps and fill, SLVT share
     - about 50,000; at most 25%
     - 65,667; 17.3%
     - 65,604; 17.3%
   * - routed wire length
     - 
     - 892,980 um
     - 895,150 um
   * - power at the workload, IR drop VDD and VSS
     - 3% per rail
     - 148.4 mW, 1.09%, 1.04%
     - 148.4 mW, 1.09%, 1.04%

Open rows and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The register clock pin slew at TT has 0.115 ps of margin. The slew stage
  sizes no clock gate, because every gate is a trunk load and the trunk
  wires keep the trunk stage's pin access.
- DRC is sampled by window (``drc_window_coverage`` in
  ``signoff/pending``).
- The marker stage's DRT-1231 guard has still not met a real stop.

Release 1.5
-----------

Release 1.5 is the commit titled "Release 1.5", with the block of run
route-9 (``runs/route-9.rst``), built from synthesis on the RTL frozen at
``e635c41``. It mends three faults of release 1.4's RTL and one
constraint, each change after a test that failed on the earlier design:

- ``zrr_cfg_sync``: the first error after overlapping resets of both
  domains set no ``IRQ_STATUS`` bit. The status skip is now cleared while
  the fabric side sees the core in reset (bench run ``reset_min``).
- ``zrr_cfg_sync``: the held configuration word was loaded with
  ``CONTROL``'s reset value in every cycle of a fabric reset, also while
  the core could still sample a request that the reset had cut short. No
  configuration transfer starts while ``ahb_hresetn`` is low (unit bench
  ``zrr_cfg_sync_tb``).
- ``zrr_release``: a done stripe with no inserted blocks waited behind the
  release loop, which a full fence can hold for thousands of cycles. Done
  events take their own turn at the stripe table, and the loop takes its
  zones from a register of marks (bench run ``release``).
- Constraints: the held configuration word into the core is bounded by one
  ``core_clk`` period (1176 ps) instead of 2500 ps, because the core shadow
  loads it on the second core edge after the request's first synchronizer
  stage, and the hand-off SDC carries the same bound.

The specification gives the new rules: an empty stripe returns within
``P + 3`` cycles of its ``sb_done`` plus the cycles in which ``sb_free``
stalls, the order of ``sb_free`` between stripes is free, the two resets
together, the ``config_pending`` bound, and the crossing bounds per
direction. The flow changed where release 1.5's block showed faults of
its own (``runs/route-9.rst``): the ECO's setup repair runs without buffer
removal and with a 30 ps margin, its route drops stale access points, the
finish stage swaps the data cells of any routed path that misses setup to
SLVT, and the markers stage takes the trunk wires from the ECO's block.
The three metal-only stages after the finish stage all act on this
block, so they stay in the build: the trunk ECO redrew 15 of 16 places
(the one left fails DFM rule 1), the marker stage confirmed none of the
429 markers, and the pin buffer stage buffered ``sb_rvalid`` again.

Verdict
~~~~~~~

- ``signoff run signoff/zrr.toml --record`` on route-9's block, the steps
  of ``make signoff`` run by hand beside the own checks (run signoff-12,
  ``runs/signoff-12.rst``): ``SIGNOFF PASS zrr: 30 passed; not applicable:
  antenna, levels, faults, record``.
- Own checks: DFM rule 1 fails with 4 trunk shapes below M6 outside pin
  access at one place on ``core_clk_trunk_0_0_3_net`` (row ``dfm_rule_1``
  in ``signoff/pending``), so the block is not done. Every other own check passes, the top timed
  through the models within +0.28 ps of flat timing among them, and every
  bad case fails as it should.
- ``frozen`` from the finish stage's database: every kept item holds, with
  ``pin_buffer1`` and its load ``u_mover.wire18447`` under ``except``.
- Router markers: 429 on the whole block, all checker artifacts, 0
  confirmed on their own boxes.
- DRC: the default draw only (140 of 696 windows). The seed draws and the
  stand-in of ``make drc_window_deck`` were not run on this stream.
- The held configuration word reaches the core shadow 172.63 ps after its
  fabric edge at the latest, +974.97 ps of slack against the 1176 ps bound
  at SS (the pin buffer stage's timing report).
- CI (``bash .ci/run``) with an empty ``HOME``: 5 of 5 steps in a clean
  clone of ``c57f8ec`` (about 12 minutes at four threads, beside the flow)
  and of ``6fb57de`` (about 16 minutes at three threads, beside the
  sign-off). The release commit after ``6fb57de`` changes only documents,
  records and ``signoff/pending``.

Release 1.4
-----------

Release 1.4 is the commit titled "Release 1.4", with the block of run
port-eco-1 (``runs/port-eco-1.rst``). The new stage ``make port_eco`` after
the marker stage lists every port net of release 1.3's block and buffers
every input whose port net has more than 5 ps of Elmore delay. Only
``sb_rvalid`` (25.94 ps, 105 um down the notch's west edge) had one. It now
has a BUFx4 3.34 um from its pin, on the sites of four fillers, and only
its two halves were routed, with the trunks held. The timing models carry
the clock and data edges in their tables (run top-models-2), and a top
timed through them is within 2 ps of flat timing at every port and edge,
so the integration notes no longer give any port a rule of its own. The
marker stage's recheck was shown on one planted fault of each class, with
its reroute branch run inside the stage (run marker-eco-2), and its net
selection now counts patches.

Verdict
~~~~~~~

- ``signoff run signoff/zrr.toml --record`` inside ``make signoff`` on the
  closing block (run signoff-11, ``runs/signoff-11.rst``): ``SIGNOFF PASS
  zrr: 30 passed; not applicable: antenna, levels, faults, record``.
  Antenna is not applicable because the kit has no antenna rules, levels
  because no macro is a hardened block, faults because the run lists no
  fault, and record because ``--record`` writes the figures.
- Own checks of the same ``make signoff``: all pass, ``top_timing_compare``
  among them, and every bad case fails as it should. ``signoff/pending``
  lost its ``top_timing_compare`` row.
- ``frozen`` from release 1.1's database: every kept item holds, with the
  new buffer ``pin_buffer1`` and its load ``u_mover.wire2796`` under
  ``except``. ``base_layers`` is no longer kept, and the project's base
  layer check allows differences only inside the ECO's cells: ``17
  compared, 0 differ``.
- Router markers: 351 on the whole block, the artifacts of release 1.3, 0
  confirmed on their own boxes.
- DRC: the default draw and ``--seed 1`` to ``--seed 9`` on this stream
  ran the sign-off's deck on 391 of the die's 696 windows (56.2%) and found
  nothing beyond the stock rules (``runs/drc-draws-1.rst``). The windows
  never drawn that hold cells or signal metal (76 and 26) are covered only
  by the project's stand-in, ``make drc_window_deck``, which passes after
  fixes of its own (``runs/drc-draws-1.rst``), and stand as a ``tool:`` row
  in ``signoff/pending``.
- Clean-clone rebuild of this commit: started at once, still running when
  its record (``runs/release-5.rst``) was written; every stage it had
  finished, to the marker stage, matches.
- ``signoff run signoff/zrr.toml --release`` on the main build at this
  commit: ``SIGNOFF PASS zrr: 31 passed; not applicable: antenna, levels,
  faults``, 18 of 18 recorded figures the same (``runs/release-5.rst``).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 1.4
     - release 1.3
   * - ECO cells and nets
     - 
     - ``pin_buffer1`` (BUFx4_ASAP7_75t_L) added, 4 fillers removed;
       ``sb_rvalid`` split into ``sb_rvalid`` (3.47 um) and
       ``pin_buffer1_out`` (110.56 um); 3 neighbours taken up by the
       router's repair
     - 
   * - ``sb_rvalid`` hold at FF, through the models and flat
     - within 2 ps
     - 84.95 and 84.84 ps (+0.11 ps)
     - 79.42 and 73.68 ps (+5.75 ps)
   * - top through the models, worst difference over every port and edge
     - 2 ps
     - +0.60 ps (``sb_arready`` hold)
     - +5.75 ps, ideal edges only
   * - setup at SS (0.63 V, 100 C)
     - 1.176 ns, 35 ps uncertainty
     - +7.25 ps (7.253)
     - +7.25 ps (7.252)
   * - hold at FF
     - 8 ps uncertainty
     - +9.18 ps
     - +9.18 ps
   * - worst ``sb_`` input slack, setup and hold
     - 
     - 148.74, 9.42 ps
     - 148.81, 9.36 ps
   * - core skew at SS, TT, FF
     - 80 ps
     - 54.5, 46.3, 42.0 ps
     - 54.5, 46.3, 42.0 ps
   * - core insertion delay at SS, TT, FF
     - at most 350 ps
     - 311.2, 252.9, 222.6 ps
     - 311.2, 252.9, 222.6 ps
   * - cells without taps and fill, SLVT share
     - about 50,000; at most 25%
     - 64,560; 18.6%
     - 64,559; 18.6%
   * - routed wire length, vias
     - 
     - 900,829 um, 789,529
     - 900,817 um, 789,466
   * - power at the workload (SS), IR drop VDD and VSS
     - 3% per rail
     - 148.1 mW, 1.09%, 1.04%
     - 148.1 mW, 1.09%, 1.04%
   * - DRC windows drawn by the sign-off
     - 
     - 391 of 696 in ten draws
     - 333 of 696 in five draws

The five worst setup and hold endpoints are release 1.3's, within 0.04 ps
(``runs/port-eco-1/endpoints.txt``).

Views
~~~~~

SHA-256 checksums of the views of port-eco-1, as ``make views`` wrote them
into ``build/flow/views/``. The text views are committed under ``views/``.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``zrr.gds``
     - ``11feec7eb567576fae534ce387b883b6dfb9c8bac59378ed09ec7253e1903f6a``
   * - ``zrr.v``
     - ``038d09488d090b6f5d91efa75005c427179173e445b4a7f16d08662911860c38``
   * - ``zrr.spef``
     - ``e9f1cbac34ff6cb59fcbd8acf3ca9d8b4f6e65dfed2e3e2222e420b3a0db233a``
   * - ``zrr.lef``
     - ``3f5f8bb4cf0eddd008b700e3789813185d5caa911a02971bed78e3d7753916d2`` (release 1.3's)
   * - ``zrr.sdc``
     - ``b191ee1e98863c2af1044e38dee14ac4dcdbae4b01ce52a3153537d22015ee97``
   * - ``zrr.scandef``
     - ``8b0a2ead8b8a392aee152c3165204400bdd68f23e31e1cd7c19dff98e764b4a2`` (release 1.3's)
   * - ``dfm_rules.rpt``
     - ``eff2e51f0b1fb316e43fe3d8a02c2b5fde61ce28651062058c70f8e874973547``
   * - ``zrr_ss.lib``, ``zrr_ss_early.lib``
     - ``7e2396ecb0dc21c9ab138a027d0c8e2a9ef72a22ac90196ca788e8523f4f89c3``, ``abc2a642ef230b24433e7ee90ecae0a74d687c11b4e1d628019e2ce389136132``
   * - ``zrr_tt.lib``, ``zrr_tt_early.lib``
     - ``b65f64ecb07553a0d3dfe5e85040d06d5b4118500543cd03232f0d4873821922``, ``e64240324201f2509804785aa76fc930a2da589ef050e9697a40c0afbb404b62``
   * - ``zrr_ff.lib``, ``zrr_ff_early.lib``
     - ``cdf4d716621926442dfc5f8aa3789de4a7eea08982aa8095a606da16176f0e2c``, ``dd4f7c06422e512075b6ecdae9cd5e33fc94e9e8608b8a120a4054360ef7cb79``

The finished database is ``port_eco/zrr.odb`` ``169d213a10d180561b6ca394962476f04ddb48e80f493eff599290fd40d8006f``; the stages up
to the marker stage are release 1.3's (``marker_eco/zrr.odb``
``47985d42...``). ``zrr.sdc`` differs from release 1.3's in the reference
register that the port budgets name, which the sign-off's mean-arrival
helper picks again on the new block.

Open rows and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- DRC is sampled by window (``drc_window_coverage`` in
  ``signoff/pending``), and the windows that the draws do not reach are
  listed with what they hold in ``runs/drc-draws-1/windows.txt``.
- The router's whole-block count stays at 351 artifacts, and the stage's
  bar is the recheck's 0 confirmed. The recheck was shown on M3 faults of
  every class, not on other layers.
- The fix for the next full build (port buffers at the pins before global
  placement) is written in ``flow/port_buffers.rst`` and not applied.
- The marker stage's DRT-1231 guard has still not met a real stop.
- The kit's M4 and M5 keep-out side extension (0.02425 um) lies below the
  LEF's grid.

Release 1.3
-----------

Release 1.3 is the commit titled "Release 1.3", with the block of run
marker-eco-1 (``runs/marker-eco-1.rst``). The router's checker had found
351 markers on the whole of release 1.2's block. They are artifacts of the
checker's tiles, none is found again on its own box, and the stream's
merged metal meets the kit's rules at every marker measured
(``runs/router-markers-1.rst``). The new stage ``make marker_eco`` after
the trunk ECO checks every whole-block marker again on its own box, routes
again the nets of confirmed markers and fails on any confirmed marker. On
release 1.2's block it confirmed none and kept every wire, so the stream,
netlist and parasitics are release 1.2's. The release adds the timing
models' transition check, a top timed through the models against flat
timing, and the integration rules that came out of it.

Verdict
~~~~~~~

- ``signoff run signoff/zrr.toml --record`` on the closing block (run
  signoff-10, ``runs/signoff-10.rst``): ``SIGNOFF PASS zrr: 30 passed; not
  applicable: antenna, levels, faults, record``. ``frozen`` from release
  1.1's database: 0 cells added, removed, resized or moved, 20 nets
  rerouted (the trunk ECO's).
- ``signoff run signoff/zrr.toml --release`` on this commit's clean-clone
  rebuild (``runs/release-4.rst``): ``SIGNOFF PASS zrr: 31 passed; not
  applicable: antenna, levels, faults``, the 18 recorded figures the same.
  The release bars judge only the command's own checks, so they passed
  over the project's row of ``top_timing_compare``.
- Own checks of ``make signoff`` on the same rebuild: the floorplan check,
  the scan shift simulation of the 16 chains, the four-state reset
  simulation, the clock tree check, DFM rules 1, 2 and 3, the block
  figures, the timing-model check of the late and early models with their
  transitions, and the base layer check pass. ``top_timing_compare``
  fails (below). Every bad case fails as it should.
- Router markers: 351 on the whole block, 351 checker artifacts, 0
  confirmed on their own boxes (the marker stage's bar).
- DRC: the default draw and four ``--seed`` draws on the rebuild's GDS
  together ran the deck on 333 of the die's 696 windows of 10 um (47.8%),
  the windows of release 1.2's draws, and found nothing beyond the stock
  rules (``runs/release-4.rst``). The other 363 windows were not checked.

The block is not signed off while ``top_timing_compare`` fails. The
models read 5.75 ps more hold slack at ``sb_rvalid`` at FF than flat
timing of the block (79.42 against 73.68 ps), beyond the check's 2 ps,
because a Liberty pin lumps the port net's 19.11 fF, which lies behind a
1.70 kOhm segment inside the block. The row stands in ``signoff/pending``.
A top must time hold at ``sb_rvalid`` flat or take 5.8 ps off the model's
hold slack there (``doc/integration.rst``). The net runs 105 um, 91 um of them
on M5 down the notch's west edge, from the pin to the wire buffer
``u_mover/wire2796``. On M6 it would still have about 1.1 kOhm, so only a
cell change takes the segment off the pin: that buffer moved to the pin,
or an input buffer there. Neither is in this metal-only release.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 1.3
     - release 1.2
   * - router markers on the whole block
     - 
     - 351, all checker artifacts (0 confirmed)
     - 351, not examined
   * - markers by class: end-of-line keep-out, end-of-line spacing, metal
       spacing, corner spacing, minimum width
     - 
     - 210, 33, 50, 49, 9 (all artifacts)
     - 210, 33, 50, 49, 9
   * - DFM rule 1, 2, 3
     - all hold
     - holds; holds; holds
     - holds; holds; holds
   * - setup at SS (0.63 V, 100 C)
     - 1.176 ns, 35 ps uncertainty
     - +7.25 ps (7.252)
     - +7.25 ps (7.252)
   * - hold at FF
     - 8 ps uncertainty
     - +9.18 ps
     - +9.18 ps
   * - core skew at SS, TT, FF
     - 80 ps
     - 54.5, 46.3, 42.0 ps
     - 54.5, 46.3, 42.0 ps
   * - core insertion delay at SS, TT, FF
     - at most 350 ps
     - 311.2, 252.9, 222.6 ps
     - 311.2, 252.9, 222.6 ps
   * - routed wire length, vias
     - 
     - 900,817 um, 789,466
     - 900,817 um
   * - power at the workload (SS), IR drop VDD and VSS
     - 3% per rail
     - 148.1 mW, 1.09% (VDD)
     - 148.1 mW, 1.09%, 1.04%
   * - top timed through the models, worst difference against flat
     - 2 ps
     - +5.75 ps (``sb_rvalid`` hold), every other port within 0.6 ps
     - not timed

The five worst setup and hold endpoints of the marker stage's extraction
(``build/flow/reports/marker_eco_setup_endpoints.rpt`` and
``marker_eco_hold_endpoints.rpt``) are those of release 1.2, since the
wires and parasitics are the same.

Views
~~~~~

Every view is release 1.2's to the byte (checksums in the table of
release 1.2 below): ``zrr.gds`` ``e6c61227...``, ``zrr.v``, ``zrr.spef``,
``zrr.lef``, the six late and early models, ``zrr.sdc`` and
``zrr.scandef``. Only ``dfm_rules.rpt`` differs, in the paths of the
layout and trunk list that it names (now ``build/flow/marker_eco``), with
SHA-256 ``770710cfc8c5a80a99337f6e91be5d674fbc107aaf98741295457e320d7635fb``.

Reproduction
~~~~~~~~~~~~

``make signoff FLOW_THREADS=14`` from a clean clone of this commit, with
an empty build folder, in one pass, took 198 minutes and exited 2 on
``top_timing_compare`` alone (``runs/release-4.rst``). Every stage's
database and stream came out with the checksums above and those of
releases 1.1 and 1.2, all 13 views with the checksums of this release, and
its sign-off gave ``SIGNOFF PASS zrr: 30 passed`` with ``runs/signoff.csv``
unchanged.

Open rows and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``top_timing_compare`` in ``signoff/pending`` (above).
- The router's whole-block count stays at 351 artifacts. They are counted
  and listed by class, and the stage's bar is the recheck's 0.
- The kit's M4 and M5 keep-out asks a side extension of 0.02425 um, below
  the LEF's 0.001 um grid, and line ends on adjacent tracks 0.024 um apart
  meet only the 0.024 um that the database holds.
- DRC is sampled by window (above).
- The models assume ideal clock and data edges at the pins. The shift for a
  real edge is tabled in ``doc/integration.rst``, measured flat, not
  written into the models.
- The other weaknesses of release 1.0 (below) still apply.

Release 1.2
-----------

Release 1.2 is the commit titled "Release 1.2", with the block of run
trunk-eco-1 (``runs/trunk-eco-1.rst``): release 1.1's finished block with
its 23 trunk jogs below M6 redrawn on M6 and M7 by the metal-only ECO stage
``make trunk_eco`` (flow of commit ``57546bd``). Every cell, the netlist and
every base layer are release 1.1's. DFM rule 1 holds, so release 1.2 is the
finished block, with all three rules holding and the sign-off passing. The
views add an early timing model for each corner.

Verdict
~~~~~~~

- ``signoff run signoff/zrr.toml --record`` on the closing block (run
  signoff-9, ``runs/signoff-9.rst``): ``SIGNOFF PASS zrr: 30 passed; not
  applicable: antenna, levels, faults, record``. The ``frozen`` check holds
  the netlist, placement, clock tree, base layers, pins, outline and the
  layers M8, V8 and M9 to release 1.1's database: 0 cells added, removed,
  resized or moved, 20 nets rerouted.
- ``signoff run signoff/zrr.toml --release`` on the same block, at commit
  ``642623c``: ``SIGNOFF PASS zrr: 31 passed; not applicable: antenna,
  levels, faults``, with the recorded figures compared to
  ``runs/signoff.csv`` (18 of 18 the same). It took 28 minutes. With
  ``signoff/pending`` empty, nothing was open for the release bars to
  refuse.
- Own checks of ``make signoff`` on the same block: the floorplan check,
  the scan shift simulation of the 16 chains, the four-state reset
  simulation, the clock tree check, DFM rules 1, 2 and 3, the block
  figures, the timing-model check of the late and the early models and the
  base layer check pass, and every bad case fails as it should.
- DRC: signoff-9's draw ran the deck on 140 of the die's 696 windows of
  10 um. With four further draws (``runs/release-3.rst``) it ran on 333
  windows, 47.8% of them, and found nothing beyond the stock rules. The
  other windows were not checked.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 1.2
     - release 1.1
   * - DFM rule 1, 2, 3
     - all hold
     - holds; holds; holds
     - 69 shapes; holds; holds
   * - setup at SS (0.63 V, 100 C)
     - 1.176 ns, 35 ps uncertainty
     - +7.25 ps (7.252)
     - +7.26 ps (7.255)
   * - hold at FF
     - 8 ps uncertainty
     - +9.18 ps
     - +9.20 ps
   * - core skew at SS, TT, FF
     - 80 ps
     - 54.5, 46.3, 42.0 ps
     - 54.9, 46.6, 42.4 ps
   * - core insertion delay at SS, TT, FF
     - at most 350 ps
     - 311.2, 252.9, 222.6 ps
     - 311.8, 253.5, 223.1 ps
   * - routed wire length
     - 
     - 900,817 um
     - 900,818 um
   * - trunk wire below M6 (20 repaired nets)
     - 
     - 4.18 um less, 18 vias fewer
     - 
   * - cells without taps and macros
     - about 50,000
     - 64,559
     - 64,559
   * - SLVT share of cells
     - at most 25%
     - 18.6%
     - 18.6%
   * - power at the workload (SS)
     - 
     - 148.1 mW
     - 148.1 mW
   * - static IR drop, VDD and VSS
     - 3% per rail
     - 1.09%, 1.04%
     - 1.09%, 1.04%

The clock figures are the project's clock tree check on each block, the
slacks the sign-off's.

Views
~~~~~

SHA-256 checksums of the views of trunk-eco-1, as ``make views`` wrote them
into ``build/flow/views/``. The text views are committed under ``views/``
(commit ``616664b``).

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
     - against release 1.1
   * - ``zrr.gds``
     - ``e6c612273b88d851f1b84d51b3f7e7936bac6b868bc47189e56dc7366fa5878f``
     - differs: the repaired trunk wires; the base layers are the same
   * - ``zrr.v``
     - ``9b6f02f60f75bb174d6db00c75a7c64f72bf5594b3a5dbdba4303178c39b805a``
     - the same
   * - ``zrr.spef``
     - ``be4969ee579c4891da7da6f9f71e6ccc14f982f1d2acadc3c47c4748b0dc56ef``
     - differs: the 20 trunk nets
   * - ``zrr.lef``
     - ``3f5f8bb4cf0eddd008b700e3789813185d5caa911a02971bed78e3d7753916d2``
     - the same
   * - ``zrr_ss.lib``
     - ``ffe1825758bf5974bbf6565720caad3a41ff56de13618bda7787ba725fa2c6a5``
     - differs: clock arrivals moved by up to 0.6 ps
   * - ``zrr_tt.lib``
     - ``36f9b9dc14aec221d5c8d4f81eef4b64546a0d267e1f43ac81821f1331127b76``
     - differs, as above
   * - ``zrr_ff.lib``
     - ``7642865117ec7b684b4aba29db272c79c21c4e31e42421cfe8b6e99af6c75939``
     - differs, as above
   * - ``zrr_ss_early.lib``
     - ``c2b6fe62a76f9db9cdda67912ea294265023ced69625f81f9f59157008912e1c``
     - new
   * - ``zrr_tt_early.lib``
     - ``c73575adb37ee4b510268222d3ae0e02c071b30798ad15c86dd0712d310fc7fb``
     - new
   * - ``zrr_ff_early.lib``
     - ``d0c605843f2c06e05cac6a14341b0d7797a32484ff0633bf13e4823e3f667f4f``
     - new
   * - ``zrr.sdc``
     - ``676ab34fccedccd417420df9dfd23cb38faf181b5dc099a213a666b1d9a62706``
     - differs: other reference registers for the port budgets, picked near
       the moved mean arrival
   * - ``zrr.scandef``
     - ``8b0a2ead8b8a392aee152c3165204400bdd68f23e31e1cd7c19dff98e764b4a2``
     - the same
   * - ``dfm_rules.rpt``
     - ``03b42158d1da9e10230b9dfeb6a239e63e250c0cdd2e7f4f2bf6ad423d03aa18``
     - differs: rule 1 at 0

The stage's input, release 1.1's finished database, streams to release
1.1's GDS (``df29677b...``), which the base layer check asks for by its
checksum.

Reproduction
~~~~~~~~~~~~

Release 1.2 was built in the project's own build folder: release 1.1's
finished database (route-8, built from synthesis in one empty build
folder) and the trunk ECO stage on it, which ran twice on that input and
wrote the same GDS and database both times (``runs/trunk-eco-1.rst``).

``make signoff FLOW_THREADS=14`` in a clean clone of the ECO stage's
commit (``57546bd``), with an empty build folder, rebuilt release 1.1's
finished database byte for byte and then every view of the table above to
the same checksum, apart from the early models, which came in after that
commit (``runs/release-3.rst``). Its sign-off failed only on ``rebuilt``,
because the views committed at that commit were release 1.1's, and all
but one of its 102 figures (the RTL simulation's wall time) equal
signoff-9's. Every own check and bad case passed. The same clone, then
checked out at the release commit ``9279c29``, rebuilt only the views,
which came out with all 13 checksums of the table above, early models
included, and its ``make signoff`` gave ``SIGNOFF PASS``, 30 passed, with
the same figures and every own check and bad case passing.

Open rows and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``signoff/pending`` is empty.
- DRC is sampled by window (above).
- The router's checker finds 351 markers on the whole block, on release
  1.1's block too, which the route stages' reports and the sign-off do not
  show (``runs/trunk-eco-1.rst``); they were not investigated.
- The early models' transition tables are not compared by the model check,
  and no top has been timed through the models against flat timing.
- The other weaknesses of release 1.0 (below) still apply.

Release 1.1
-----------

Release 1.1 is the commit titled "Release 1.1", with the block of run
route-8 (``runs/route-8.rst``): the trunk-first clock flow of route-6 with
spacing blockages beside the held trunks, built by the flow of commit
``a378925`` from synthesis to the streamed GDS in one empty build folder.
Against release 1.0.1 it has DFM rule 1 at 69 shapes instead of 783, more
timing margin and a smaller skew.

Verdict
~~~~~~~

- ``signoff run signoff/zrr.toml --record`` on the closing block (run
  signoff-8, ``runs/signoff-8.rst``): ``SIGNOFF PASS zrr: 29 passed; not
  applicable: frozen, antenna, levels, faults, record``.
- ``signoff run signoff/zrr.toml --release`` on the same block:
  ``SIGNOFF PASS zrr: 30 passed; not applicable: frozen, antenna, levels,
  faults``, with the recorded figures compared to ``runs/signoff.csv`` (18
  of 18 the same). It took 30 minutes. As in release
  1.0.1, the release run does not judge the project's own ``dfm_rules``
  row.
- Own checks in signoff-8: the floorplan check, the scan shift simulation
  of the 16 chains, the four-state reset simulation, the clock tree check,
  the block figures and the timing-model check pass, and every bad case
  fails as it should. DFM rules 2 and 3 hold, and DFM rule 1 fails with 69
  shapes, so release 1.1 is not the finished block either.
- DRC in signoff-8 ran the deck on 140 of the die's 696 windows of 10 um
  (the default draw of a fifth) and found nothing beyond the stock rules
  there. The other windows were not checked for release 1.1.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 1.1
     - release 1.0 and 1.0.1
   * - setup at SS (0.63 V, 100 C)
     - 1.176 ns, 35 ps uncertainty
     - +7.26 ps
     - +8.12 ps
   * - hold at FF
     - 8 ps uncertainty
     - +9.20 ps
     - +8.88 ps
   * - core skew at SS, TT, FF
     - 80 ps
     - 54.9, 46.6, 42.4 ps
     - 51.6, 44.1, 40.2 ps
   * - core insertion delay at SS, TT, FF
     - at most 350 ps
     - 311.8, 253.5, 223.1 ps
     - 309.5, 251.4, 221.1 ps
   * - starting utilization of the L
     - 52%
     - 51.8%
     - 51.8%
   * - SLVT share of cells
     - at most 25%
     - 18.6%
     - 18.6%
   * - cells without taps and macros
     - about 50,000
     - 64,559
     - 64,883
   * - power at the workload (SS)
     - 
     - 148.1 mW
     - 148.3 mW
   * - static IR drop, VDD and VSS
     - 3% per rail
     - 1.09%, 1.04%
     - 1.09%, 1.04%
   * - DFM rule 1, 2, 3
     - all hold
     - 69 shapes; holds; holds
     - 783 shapes; holds; holds

Views
~~~~~

SHA-256 checksums of the views of route-8, as ``make views`` wrote them
into ``build/flow/views/``. The text views are committed under ``views/``
(commit ``0743b96``).

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``zrr.gds``
     - ``df29677bddf56bc15fd2898954348f7d1ea3ab98851033dffe5bbd9df24154fd``
   * - ``zrr.v``
     - ``9b6f02f60f75bb174d6db00c75a7c64f72bf5594b3a5dbdba4303178c39b805a``
   * - ``zrr.spef``
     - ``bdd4986a383a93d4503184b82b5435e975a0352c94b77b1e598cca5ae5da9f8e``
   * - ``zrr.lef``
     - ``3f5f8bb4cf0eddd008b700e3789813185d5caa911a02971bed78e3d7753916d2``
   * - ``zrr_ss.lib``
     - ``cf6644cdeac62df65cdd57ae56734bfbfb3566894ba1279e5bcfc696b73acab5``
   * - ``zrr_tt.lib``
     - ``75ed063153fe6704def851295ce9c4c34527e492e13394f4cb484782c02d64f3``
   * - ``zrr_ff.lib``
     - ``cf29fd5aa5fb9e270e392892344211ee8e1cb19b213489270264032f2b1da997``
   * - ``zrr.sdc``
     - ``b80c21ee6b438153abc5dd29d9916c92b14c0d0e40a1d152596e1dcd1433a7b1``
   * - ``zrr.scandef``
     - ``8b0a2ead8b8a392aee152c3165204400bdd68f23e31e1cd7c19dff98e764b4a2``
   * - ``dfm_rules.rpt``
     - ``d55ad7c53d70f88ded79ed3f33768ad46100060af53d61a8f6f9609755cae89e``

The abstract and the scan order are release 1.0's, byte for byte.

Reproduction
~~~~~~~~~~~~

Route-8 was built in the project's own checkout, with an empty build
folder and the flow committed, but not in a clean clone, and it has not
been rebuilt. Within the build, the ECO stage ran twice on the same routed
database and wrote the same database both times (``runs/route-8.rst``).
Release 1.0.1's clean-clone rebuild gave every view to the same bytes
(``runs/release-2.rst``). The same has not been shown for release 1.1.

Open rows and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``dfm_rules`` in ``signoff/pending``: rule 1 at 69 shapes (36 pin jogs, 2
  off-guide runs, 11 beside the supply grid's stack groups, 20 other),
  nearly all short M5 jumpers where an M6 trunk wire changes track
  (``runs/route-6.rst``).
- The other weaknesses of release 1.0 (below) still apply.

Release 1.0.1
-------------

Release 1.0.1 is the commit titled "Release 1.0.1". It carries the block of
release 1.0 (run route-5) unchanged and mends the three views that did not
rebuild to the same bytes in release 1.0's clean rebuild:

- the GDS stream writes no dates in its library and cell records;
- the hand-off SPEF has an empty ``*DATE`` line;
- the integration SDC lists the macros' ``set_timing_derate`` lines sorted.

No stage script before the stream changed, so the netlist, the finished DEF,
the sign-off figures and every other view are release 1.0's. The checksums
of the three mended views on route-5's block:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``zrr.gds``
     - ``9c0453e8bfbb46ba008a9abbdffd7deef63f1e7d46e0071dcdb9563cf93a74b9``
   * - ``zrr.spef``
     - ``495901991b2c889c04830430aa9c90e05cb5baa997f662a515fb64d5ae630d03``
   * - ``zrr.sdc``
     - ``27b40221ada9db32d4e4f8c6745a3c6c1decc51e471ca7bf9e9515a21897c59f``

We rebuilt release 1.0.1 from a clean clone with an empty build folder
and ten threads (run release-2, ``runs/release-2.rst``). ``make signoff``
took 303 minutes, 222 of them to the streamed GDS. Every view, the three
above included, came out with the checksums given here and under release
1.0, and the recorded sign-off figures came out byte for byte as
committed. The verdicts, as they came out:

- ``make signoff``: ``SIGNOFF PASS zrr: 28 passed; not applicable: lock,
  frozen, antenna, levels, faults, record``, with DFM rule 1 failing among
  the own checks (783 shapes) and every other own check and bad case
  passing;
- ``signoff run signoff/zrr.toml --release``: ``SIGNOFF PASS zrr: 29
  passed; not applicable: lock, frozen, antenna, levels, faults``.

The release run does not judge the project's own ``dfm_rules`` row. The
open row and the known weaknesses are release 1.0's (below). DFM rule 1
still fails, so release 1.0.1 is not the finished block either.

Release 1.0
-----------

Release 1.0 is the commit titled "Release 1.0", with the block of run
route-5: one L-shaped ASAP7 block with 21 SRAM macros and one
lookup pipeline, closed at 850 MHz at SS. Its closing sign-off run is
signoff-5 (``runs/signoff-5.rst``), whose figures are committed in
``runs/signoff.csv``.

Verdict
~~~~~~~

- ``signoff run signoff/zrr.toml --record`` on the closing block:
  ``SIGNOFF PASS zrr: 29 passed; not applicable: frozen, antenna, levels, faults, record``
- Own checks in signoff-5: the floorplan check, the scan shift simulation
  of the 16 chains, the four-state reset simulation, the clock tree check
  and the block figures pass; DFM rules 2 and 3 hold; DFM rule 1 fails
  (below). The timing-model check failed there on every clock-to-output arc;
  the models were then written again without the SDC's output loads, and
  the check and its bad case pass on route-5's views (run views-1,
  ``runs/views-1.rst``).
- The requirements count the block done when the sign-off passes with all
  three DFM rules holding. Rule 1 does not hold, so release 1.0 is not the
  finished block.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 1.0
   * - setup at SS (0.63 V, 100 C)
     - 1.176 ns, 35 ps uncertainty
     - +8.12 ps
   * - hold at FF
     - 8 ps uncertainty
     - +8.88 ps
   * - core skew at SS, TT, FF
     - 80 ps
     - 51.6, 44.1, 40.2 ps
   * - core insertion delay at SS, TT, FF
     - at most 350 ps
     - 309.5, 251.4, 221.1 ps
   * - read lookup
     - at most 10 cycles
     - 4 (workload), largest 5 in the bench
   * - die area
     - at most 67,745 um2
     - 67,745 um2
   * - starting utilization of the L
     - 52%
     - 51.8%
   * - SLVT share of cells
     - at most 25%
     - 18.6%
   * - cells without taps and macros
     - about 50,000
     - 64,883
   * - power at the workload (SS)
     - 
     - 148.3 mW
   * - DFM rule 1, 2, 3
     - all hold
     - 783 shapes; holds; holds

Views
~~~~~

``make views`` writes every view into ``build/flow/views/``. The text
views are also committed under ``views/``. SHA-256 checksums of the views
of the closing block:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``zrr.gds``
     - ``d30bd128d1a4a2406410274d9a8dc94c0727d768a6adfedbaa7a5913ee2a3e00``
   * - ``zrr.v``
     - ``c83860eb9393a570c277d5f91c32385248b52942e94744769cf984ea383e7cff``
   * - ``zrr.spef``
     - ``893074848b62ce9bc59efe5141f5e9e49a6c8a2211b8cb83c73ac70777b867e0``
   * - ``zrr.lef``
     - ``3f5f8bb4cf0eddd008b700e3789813185d5caa911a02971bed78e3d7753916d2``
   * - ``zrr_ss.lib``
     - ``1fa8622450f11adffec450b56ae715b1a9e5f6caef5f3779c31b5064f4d749d7``
   * - ``zrr_tt.lib``
     - ``e5b8121b1a6ca6c2769bdc034e177ea752b19931cdb7d12bff6f12bec6a843ae``
   * - ``zrr_ff.lib``
     - ``a625f8788fedbe1b90c556770a9e2557f9acb0e17ec3f5179ea109731c6f7657``
   * - ``zrr.sdc``
     - ``7780348bee479b622e50e6eb55944032c494f7c2c2cbcf933a7f95bc184b750e``
   * - ``zrr.scandef``
     - ``8b0a2ead8b8a392aee152c3165204400bdd68f23e31e1cd7c19dff98e764b4a2``
   * - ``dfm_rules.rpt``
     - ``daa0933bb5e52abbc39efb93aedd9ab159d2f252cbe7393555d6e2e542d4e5e6``

Reproduction and release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closing block was built in one build folder in two parts. We
rebuilt it from a clean clone with an empty build folder and ten threads
(run release-1, ``runs/release-1.rst``): ``make gds`` in 239 minutes at
``48d9402``, whose stage scripts are the release commit's, then ``make
signoff`` at the release commit in 94 minutes, with the release run beside
it.

- The block is route-5's: the same netlist and finished DEF, the same
  recorded sign-off figures byte for byte, the same clock tree, DFM and
  timing-model results.
- The GDS checksum above is not reproduced (the rebuild's is
  ``f044b960942e47019b6d7661a97b044dd1b58bf5f4c2908f4489c035d5d63db7``).
  The two files differ only in the dates of their library and cell
  records. The SPEF likewise differs only in its ``*DATE`` line.
- ``make signoff``: ``SIGNOFF FAIL zrr (not signed off): 27 passed; failed:
  rebuilt``, DFM rule 1 failing among the own checks, every bad case
  failing as it should.
- ``signoff run signoff/zrr.toml --release``: ``SIGNOFF FAIL zrr (not signed
  off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna,
  levels, faults``. The rebuilt ``zrr.sdc`` has its macro derate lines in
  another order than the committed one.

After the release, the stream writes no dates, the hand-off SPEF has an
empty date and the SDC's derate lines are sorted, so these three views
rebuild to the same bytes. Their checksums on route-5's block are
``9c0453e8bfbb46ba008a9abbdffd7deef63f1e7d46e0071dcdb9563cf93a74b9`` (GDS),
``495901991b2c889c04830430aa9c90e05cb5baa997f662a515fb64d5ae630d03`` (SPEF)
and ``27b40221ada9db32d4e4f8c6745a3c6c1decc51e471ca7bf9e9515a21897c59f``
(SDC). They are not part of release 1.0, and no clean rebuild was run at
that commit.

Known weaknesses and open rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows in ``signoff/pending``:

- ``dfm_rules``: rule 1 at 783 shapes (557 pin jogs, 63 off-guide runs,
  108 M5 jumpers beside the supply grid's stack groups, 55 other). A third
  attempt after the release, on the trunk nets alone, is recorded in
  ``runs/dfm-3.rst``.

Other weaknesses:

- A separate OpenROAD IR solve at the libraries' default activity, higher
  than the workload's, gives 3.27% on VSS at one spot; the sign-off's IR
  check at the workload's power passes (``doc/integration.rst``, known
  risks).
- The SRAM macros have typical timing views only, so timing through them at
  SS and FF, and their power, are estimates.
- The RTL's known weaknesses are listed in the README.
