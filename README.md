# Siaya-ZRR

Siaya-ZRR is the zone append read resolver of a zoned-namespace SSD
controller. For 128 open zones with up to 64 ranges in flight each, it keeps
where every block that is still in the write buffer lives, splits each read
into hit and miss positions within 10 core cycles, fetches the hit blocks over
a 256-bit AXI4 read port, checks their CRC-32C and streams them out on a
256-bit AXI4-Stream. It is one L-shaped ASAP7 block with 21 SRAM macros and
one lookup pipeline, built for 850 MHz at SS (0.63 V, 100 C).

![Routed block](runs/route-11/layout.png)

The picture is the finished block of run route-11 (M1 to M7), drawn from
the final stage's stream: half 0's leaf and payload banks along the north
edge, half 1's in the east arm, the two roots and pointer files facing each
other in the hub, the stripe table under the notch, and the notch for the
write-buffer controller at the northeast corner. The box is 285.12 x
237.60 um (67,745 um2) with a notch of 114.05 x 95.04 um, so the L covers
56,906 um2.

**Signed off**, with the `tool:` row of the DRC windows open (below). The
block in the main build is route-11's: release 1.5's
RTL and constraints, built from route-10's routed block on with a slew
stage after the ECO, which splits slow nets on the ECO's own extraction
and routes the block again. Its sign-off, signoff-15
(`runs/signoff-15.rst`, flow of commit `8cbed83`), gave `SIGNOFF PASS zrr:
30 passed; not applicable: antenna, levels, faults, record`. Antenna is
not applicable because the kit has no antenna rules, levels because no
macro is a hardened block, faults because the run lists none, and record
because `--record` writes the figures. The register clock pin slew at TT
meets its 60 ps with 0.115 ps to spare (59.885 ps), which a later route
near that clock gate can use up.

**Own checks: all pass**, all three DFM rules among them: no trunk shape
below M6 outside pin access on 350 trunk nets, no signal shape on the
1,113 reserved M7 tracks, and every one of the 19,209 padded cells kept its
padding (`make dfm_rules`). The floorplan check on the finished block, the
scan shift and four-state reset simulations, the clock tree check, the
block figures, the timing-model check, the top timed through the models at
seven pairs of edges and the base layer check pass, and every bad case
fails as it should (`runs/signoff-15.rst`).

DRC of the sign-off is sampled by window (the `tool:` row
`drc_window_coverage` in `signoff/pending`). On route-11's stream the
default draw of signoff-15 and `--seed 1` and `--seed 2` reached 271 of
the 696 windows and found nothing beyond the stock rules
(`runs/drc-draws-3.rst`). The project's stand-in, `make
drc_window_deck`, ran the kit's deck on the 213 windows with cells or
signal metal that they missed and found nothing beyond the stock rules.

Release 1.6 (`doc/release.rst`) is route-11's block. It carries release
1.5's RTL, which mends three faults of release 1.4 (the first error after
overlapping resets set no `IRQ_STATUS` bit, an empty stripe waited behind
a full fence, and the held configuration word was reloaded during a
fabric reset) and bounds the held word into the core by one `core_clk`
period, 1176 ps, in the constraints and the hand-off SDC. On route-11's
block the word's latest arrival is 171.77 ps, +975.83 ps of slack at SS
(the pin buffer stage's timing report of the final database). CI (`bash
.ci/run`) passed 5 of 5 steps with an empty `HOME` in a clean clone of
commit `c17cc40` (Release 1.6), in about 9 minutes at three threads beside
the DRC draws. Commit `7fa5643` added the bench at two to four lanes as a
sixth step, and CI passed 6 of 6 in a clean clone of it with an empty
`HOME`, in about 15 minutes at eight threads (the lanes step 70 s). That
commit changes no RTL, constraint or flow script, so route-11's block and
the figures below stand for it.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 850 MHz (1.176 ns) | +14.64 ps at SS, routed and extracted; met in both modes at SS, TT and FF | route-11, signoff-15 |
| hold at FF | no negative slack | +6.24 ps | route-11, signoff-15 |
| slew, capacitance, fanout | no violation | met: worst slew 293.2 ps at SS, 254.7 ps at TT, 258.8 ps at FF against 320 ps; capacitance 12.9 fF at worst against 23.04 fF | signoff-15 (electrical) |
| placed timing before the tree | within 59 ps | +0.20 ps at SS, ideal clocks | route-9 (place) |
| global-route timing before repair | within 59 ps | -41.37 ps at SS, hold -5.23 ps at FF, no overflow; +5.72 ps and +8.75 ps after repair | route-9 (repair) |
| held configuration word into the core | at most 1176 ps (one `core_clk` period) | 171.77 ps latest arrival, +975.83 ps of slack at SS | route-11 (pin buffer stage timing) |
| read lookup | at most 10 core cycles | 4 cycles (workload); largest 4 over 11,546 reads of the bench | signoff-15 (bench) |
| read rate per lane | at most 1000 cycles per 1000 reads | 1000 | signoff-15 (bench workload) |
| mover rate | at most 128 cycles per 4 KiB block | 128 | signoff-15 (bench workload) |
| empty stripe returned | within 96 cycles of its `sb_done`, stalls of `sb_free` aside | longest 30 cycles (bench run `release`) | signoff-15 (bench) |
| starting utilization of the L | 52% | 52.0% (54.0% after the tree, repair and ECOs) | `make block_figures` in signoff-15 |
| SLVT share | at most 25% of cells | 17.3% (11,330 of 65,667 cells) | `make block_figures` in signoff-15 |
| die area | at most 67,745 um2 | 67,745 um2 | signoff-15 (goals) |
| cells | about 50,000 (planned: 56,527 as synthesized, `doc/plan.rst`) | 57,821 at synthesis, 65,667 in the finished block without taps and macros | synth-4, route-11, signoff-15 |
| core skew | 80 ps | 71.2 ps at SS, 63.5 ps at TT, 60.0 ps at FF, extracted | `make clock_tree_check` in signoff-15 |
| insertion delay | at most 350 ps | 335.4 ps at SS, 276.7 ps at TT, 246.7 ps at FF, extracted | `make clock_tree_check` in signoff-15 |
| clock pin slew at TT, port registers to the mean arrival | 60 ps, 59 ps | 59.885 ps (0.115 ps of margin); 19.3 ps at SS | signoff-15 (clocks) |
| static IR drop | 3% per rail | 1.09% VDD, 1.04% VSS at the workload's power (148.4 mW) | signoff-15 (ir) |
| DFM rule 1, trunks on M6 and M7 | holds | holds: 350 trunk nets, no shape below M6 outside pin access | `make dfm_rules` in signoff-15 |
| DFM rule 2, reserved M7 tracks | holds | holds: 0 shapes on 1,113 tracks | `make dfm_rules` in signoff-15 |
| DFM rule 3, padding | holds | holds: 19,209 padded cells | `make dfm_rules` in signoff-15 |
| stages after the finished block | cells, placement, clock tree, pins and outline as the finish stage wrote them, changes only where a stage names them | from the finish stage's database the netlist, logic, placement, clock tree, pins and outline hold with the pin buffer and its load excepted; the base layers of the final stream equal the marker stage's outside the buffer's cells | signoff-15 (frozen), `make base_layers_check` |
| routing | no opens, no markers | 0 open nets, 0 rule violations in the sign-off; the router's whole-block check finds 289 markers, all checker artifacts, 0 confirmed on their own boxes | route-11, signoff-15 |
| DRC | no class beyond a stock block's | none beyond the stock rules in the default draw and `--seed 1` and `--seed 2`, 271 of the 696 windows of 10 um each, nor in the project's stand-in on the 213 other windows with cells or signal metal; LVS clean (no device extraction in the kit) | signoff-15, drc-draws-3 |
| scan chains | 16, shifting | 16 chains of 9,353 flops shift as stitched, every flop at its position in `views/zrr.scandef` | `make scan_shift_sim` in signoff-15 |
| control outputs after reset | known | every control output known after reset | `make reset_four_state` in signoff-15 |
| timing models | within 2 ps or 0.5% of the block, transitions within 5 ps | pass at SS, TT and FF for the late and the early models: 47,024 figures each | `make liberty_check` in signoff-15 |
| top timed through the models | within 2 ps of flat timing | pass at seven pairs of clock and data edges: every port within +0.60 ps (`sb_arready` hold) | `make top_timing_compare` in signoff-15 |
| coverage, mutants | 90% of lines and branches; every mutant caught | 100% of 975 lines and 363 branches; 30 of 30 mutants caught, 19 of 20 in control logic (the survivor is listed below) | signoff-15 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | signoff-15 |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review record
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- RTL frozen at commit `e635c41`. The bench, coverage (975 of 975 lines,
  363 of 363 branches), mutant, equivalence, gate-level and crossing checks
  of the sign-off pass. These run the delivered build of one lane. Builds
  of 2, 3 and 4 lanes run the bench's lanes case (`make bench_lanes`, in
  CI), which fails on a payload bank left undriven in those builds (`make
  bench_lanes_bad_case`); they get no coverage or mutants (`tb/README.rst`).
- Two Murphi models (`make model`, outside CI): five configurations pass,
  each under five minutes, and sixteen fault switches each give a trace.
- Floorplan for one pipeline from the data flow, with an even spread of
  logic and no global-route overflow (`runs/place-4.rst`, `runs/route-9.rst`).
- Designed clock tree: clock gates cloned into gate cells, a balanced trunk
  of six net levels on M6 and M7 under the trunk rule, routed first and
  held during the signal routes, with spacing blockages beside it
  (`flow/clock_trunks.rst`). A trunk net that the first trunk route leaves
  with a marker against another net is routed again alone, so no trunk
  net is left to the signal route (`runs/route-10.rst`).
- DFM rules 1, 2 and 3 hold on route-11's block (`make dfm_rules`).
- Timing closure by stages: repair with global-route parasitics, an ECO
  stage on the routed database (routed slew, bounded setup and hold repair,
  every net routed again from its guides), a slew stage that splits every
  net above 270 ps on the ECO's own extraction and routes the block again
  with the leaf clock wires kept, whenever a net is above the 320 ps limit
  (`runs/route-11.rst`), a markers stage, and a finish stage that swaps the
  data cells of any path that misses setup once extracted to SLVT, which
  changes no wire (`runs/route-9.rst`; on route-10 and route-11 it had
  nothing to swap).
- Metal-only stages after the finish stage: the trunk ECO redraws trunk
  wires that the router took below M6, the marker stage checks every
  router marker again on its own box and routes again the nets of any that
  it confirms, and the pin buffer stage buffers any input whose port net
  has more than 5 ps of Elmore delay (`flow/port_buffers.rst`). All three
  act on route-11's block: the trunk ECO redrew all 15 of its places, the
  marker stage confirmed none of 289 markers, and the pin buffer stage
  buffered `sb_rvalid` again. The ECO, trunk ECO and pin buffer routes
  each clear the nets around a pin that the router finds no access to
  (DRT-1231) and route again; all three have met such a stop.
- `make signoff`, which rebuilds every result from a clean checkout, with
  the hand-off views and their abstract check. The text views are
  committed under `views/`. Release 1.4 was rebuilt so in a clean clone
  (run release-5); route-11's figures come from the main build, which ran
  from the ECO stage on.
- The integration notes' model and top timing figures are route-11's
  (signoff-15).

Open:
- The register clock pin slew at TT has 0.115 ps of margin (59.885 ps
  against 60 ps, one ICGx1 cluster). The slew stage cannot size a clock
  gate, because every gate is a load of a trunk whose wires come back as
  the trunk stage drew them for the old pins (route-11's third build broke
  DFM rule 1 that way). A fix belongs in the tree stage: a TT slew target
  for the skew trim's gate sizes.
- DRC is sampled (row `drc_window_coverage` in `signoff/pending`, a
  `tool:` row). The sign-off's deck runs on 140 of the die's 696 windows
  of 10 um a draw. On route-11's stream the default draw and `--seed 1`
  and `--seed 2` found nothing beyond the stock rules (271 windows
  together, `runs/drc-draws-3.rst`), and the project's stand-in, `make
  drc_window_deck`, passes on the 213 windows with cells or signal metal
  that they missed. The stand-in is not the sign-off, so the row stays.
  The macro windows without signal metal and the notch are checked by
  neither.
- The router's whole-block check reports 289 markers, all checker
  artifacts by the recheck on their own boxes; the marker stage's bar is 0
  confirmed. Its ability to confirm a real fault was shown on M3 for every
  class, not on other layers. The kit's M4 and M5 keep-out side extension
  (0.02425 um) lies below the LEF's 0.001 um grid.
- The pin buffer stage again buffers `sb_rvalid`, whose port net runs
  107 um from its pin. Port buffers at the pins before global placement
  (`flow/port_buffers.rst`) would make the stage unneeded; not applied.
- The ECO's setup repair times the nets of the cells it changes from
  placement, which was up to 38 ps optimistic on route-9; the finish
  stage's SLVT swaps close what is left. A repair timed from routed
  parasitics would need neither the margin nor the swaps.
- The markers stage's guard against a DRT-1231 stop has not run on a real
  stop. The timing models' tables reach 30 ps edges; a slower edge is
  extrapolated, which has not been checked.
- Route-11's builds ran from the ECO stage on in the main build, not from
  a clean clone. The ECO stage's block from the current scripts is
  byte-identical to route-10's, and `make signoff` from a clean checkout
  has not been run on this state.

Known weaknesses left in the frozen RTL and its bench: `ahb_hreadyout` is
a flop, so a reset in the first cycle of an ERROR response keeps it low to
the next edge (the interface specification states this); under full load
the stripe table drains a notice queue once per six cycles; data outputs
are unknown in four-state simulation until their first transfer;
`sb_arready` has no port stage because it reaches one flip-flop. Two
mutants that no run can catch are described in `tb/README.rst`: the
reset value of `zone_next_valid` in `zrr_release` (1 instead of 0), the
survivor of signoff-13 and signoff-15, which starts one probe of an empty zone after each
core reset without costing the lane a slot (an argument from the RTL with
edge counts read, not measured), and `next_probe` in `zrr_pipe` (it marks
every commit as a probe too), not drawn on this RTL, where a bounded proof
with sby shows two of the facts that make it invisible at the outputs and
the rest is an argument from the RTL.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `zrr` |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | top-level testbench (one lane for the sign-off, 2 to 4 lanes for `make bench_lanes`), and unit benches under `tb/unit/` |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | pytest of the model, generated cases in `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `checks/` | the project's own checks: floorplan and scan targets, scan shift and reset simulations, clock tree, DFM rules, block figures, timing models, a top timed through the models, base layers of the metal-only stages |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review record, integration notes, releases |
| `runs/` | table of runs, run records, pictures and report excerpts |

## Tools

The project needs the installed `signoff` command (the sign-off of the
project), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the ASAP7 kit of the OpenROAD flow under
`/opt/orfs/flow/platforms/asap7`. `rumur` (Debian package) runs the Murphi
models.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks: model tests, `signoff run signoff/zrr.toml --only lock,design,bench,coverage,mutants`, the bench at two to four lanes, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench_lanes`, `make bench_lanes_bad_case` | the bench's lanes case on builds with `LOOKUP_PIPES` of 2, 3 and 4, and its bad case (a payload bank left undriven) |
| `make place` | synthesis to placed and repaired database under `build/flow/` |
| `make gds views` | every stage to the finished block (route, ECO, slew, markers, finish), the trunk ECO, the marker stage, the pin buffer stage, the GDS and the hand-off views |
| `make trunk_eco`, `make marker_eco`, `make port_eco` | one of the metal-only stages after the finish stage, with the stages before it |
| `make marker_eco_bad_case` | the marker stage on one planted fault of each marker class, in a build folder of its own (about 40 minutes, 19 GB) |
| `make views_commit` | copies the text views of the finished block to `views/` |
| `make drc_window_deck` | the project's DRC stand-in on the windows that the sign-off's draws did not reach |
| `make risk_figures` | the known-risk figures and pictures of `doc/integration.rst` |
| `make signoff` | from a clean checkout: GDS and views, `signoff run signoff/zrr.toml`, and the own checks with their bad cases (hours) |
| `make model` | both Murphi models with rumur |
| `signoff run signoff/zrr.toml` | the whole sign-off |

`build/` is a link to a folder outside the checkout and is never committed.
