# Siaya-ZRR

Siaya-ZRR is the zone append read resolver of a zoned-namespace SSD
controller. For 128 open zones with up to 64 ranges in flight each, it keeps
where every block that is still in the write buffer lives, splits each read
into hit and miss positions within 10 core cycles, fetches the hit blocks over
a 256-bit AXI4 read port, checks their CRC-32C and streams them out on a
256-bit AXI4-Stream. It is one L-shaped ASAP7 block with 21 SRAM macros and
one lookup pipeline, built for 850 MHz at SS (0.63 V, 100 C).

![Routed block](runs/port-eco-1/layout.png)

The picture is the finished block of release 1.4 (M1 to M7), drawn from the
pin buffer stage's stream in port-eco-1: half 0's leaf and payload banks
along the north edge, half 1's in the east arm, the two roots and pointer
files facing each other in the hub, the stripe table under the notch, and
the notch for the write-buffer controller at the northeast corner. The box
is 285.12 x 237.60 um (67,745 um2) with a notch of 114.05 x 95.04 um, so
the L covers 56,906 um2.

**Sign-off: `SIGNOFF PASS`.** `make signoff` on the closing block of
port-eco-1 (`runs/port-eco-1.rst`) gave `SIGNOFF PASS zrr: 30 passed; not
applicable: antenna, levels, faults, record` (signoff-11,
`runs/signoff-11.rst`, commit `af87f00`). Antenna is not applicable because
the kit has no antenna rules, levels because no macro is a hardened block,
faults because the run lists none, and record because `--record` writes the
figures rather than comparing them.

**Own checks of `make signoff`: all pass** in the same run: the floorplan check,
the scan shift and four-state reset simulations, the clock tree check, DFM
rules 1, 2 and 3, the block figures, the model check of the six models,
`top_timing_compare` at seven pairs of clock and data edges, and the base
layer check, with every bad case failing as it should. The DRC of the
sign-off is sampled by window; its draws reached 56.2% of the die, and the
project's stand-in passes on the windows they never reached that hold
cells or signal metal. That coverage is the one open item (the `tool:` row
in `signoff/pending`).

The closing block is release 1.3's with a BUFx4 at the `sb_rvalid` pin
(`make port_eco`, `flow/port_buffers.rst`), whose 105 um port net the
timing model had lumped into the pin. A top timed through the models now
reads within 0.60 ps of flat timing at every port and edge, and
`sb_rvalid` within 0.11 ps (run port-eco-1). The models carry the clock and
data edges in their tables (`runs/top-models-2.rst`). The release is 1.4
(`doc/release.rst`), the commit titled "Release 1.4" (`f1fa2fd`). CI (`bash
.ci/run`) passed in a clean clone of it with an empty `HOME`, 5 of 5 steps
in 16.5 minutes at eight threads beside the release's clean-clone rebuild.
The RTL is frozen at commit `3bc8ae3` (see `doc/plan.rst`, RTL freeze).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 850 MHz (1.176 ns) | +7.25 ps at SS, routed and extracted; met in both modes at SS, TT and FF | port-eco-1, signoff-11 |
| hold at FF | no negative slack | +9.18 ps | port-eco-1, signoff-11 |
| slew, capacitance, fanout | no violation | none | signoff-11 (electrical) |
| placed timing before the tree | within 59 ps | +13.18 ps at SS, ideal clocks | place-4 (repeated exactly in route-3) |
| global-route timing before repair | within 59 ps | -22.7 ps at SS, hold +2.3 ps at FF, no overflow; +6.5 ps and +9.1 ps after repair | route-8 (as route-6) |
| read lookup | at most 10 core cycles | 4 cycles (workload); largest 5 over 11,225 reads of the bench | signoff-11 (bench) |
| read rate per lane | at most 1000 cycles per 1000 reads | 1000 | signoff-11 (bench workload) |
| mover rate | at most 128 cycles per 4 KiB block | 128 | signoff-11 (bench workload) |
| starting utilization of the L | 52% | 51.8% (53.8% after the tree, repair and ECOs) | `make block_figures` in signoff-11 |
| SLVT share | at most 25% of cells | 18.6% (12,031 of 64,560 cells) | `make block_figures` in signoff-11 |
| die area | at most 67,745 um2 | 67,745 um2 | signoff-11 (goals) |
| cells | about 50,000 (planned: 56,527 as synthesized, `doc/plan.rst`) | 56,527 at synthesis, 64,560 in the finished block without taps and macros (the pin buffer added one) | synth-3, port-eco-1, signoff-11 (frozen) |
| core skew | 80 ps | 54.5 ps at SS, 46.3 ps at TT, 42.0 ps at FF, extracted (as release 1.3) | `make clock_tree_check` in signoff-11 |
| insertion delay | at most 350 ps | 311.2 ps at SS, 252.9 ps at TT, 222.6 ps at FF, extracted (as release 1.3) | `make clock_tree_check` in signoff-11 |
| clock pin slew at TT, port registers to the mean arrival | 60 ps, 59 ps | 54.2 ps; 22.3 ps at SS | signoff-11 (clocks) |
| static IR drop | 3% per rail | 1.09% VDD, 1.04% VSS at the workload's power (148.1 mW) | signoff-11 (ir) |
| DFM rule 1, trunks on M6 and M7 | holds | holds: 0 trunk wires or vias below M6 outside pin access (release 1.1: 69) | `make dfm_rules` in signoff-11 |
| DFM rule 2, reserved M7 tracks | holds | holds: 0 shapes on 1,113 tracks | `make dfm_rules` in signoff-11 |
| DFM rule 3, padding | holds | holds: 18,973 padded cells | `make dfm_rules` in signoff-11 |
| ECOs on the released block | the frozen design as released, changes only where the ECO names them | from release 1.1's database the netlist, logic, placement, clock tree, pins and outline hold with the pin buffer and its load excepted; the 17 base layers as release 1.3's outside the ECO's cells | signoff-11 (frozen), `make base_layers_check` |
| clock trunk rule spacing | 0.072 um (the flow's trunk rule) | 0 signal shapes on M6 and M7 within 0.072 um of a trunk | `build/flow/reports/trunk_neighbours.rpt` on port-eco-1 |
| routing | no opens, no markers | 0 open nets, 0 rule violations in the sign-off; the router's whole-block check finds 351 markers, all checker artifacts, 0 confirmed on their own boxes | port-eco-1, signoff-11 |
| DRC | no class beyond a stock block's | none in the 391 of 696 windows of 10 um (56.2%) that the default draw and nine seeds reached on this stream; the project's stand-in passes on the 102 undrawn windows with cells or signal metal; LVS clean | signoff-11, drc-draws-1 |
| scan chains | 16, shifting | 16 chains of 9,210 flops shift as stitched, every flop at its position in `views/zrr.scandef` | `make scan_shift_sim` in signoff-11 |
| control outputs after reset | known | every control output known after reset | `make reset_four_state` in signoff-11 |
| timing models | within 2 ps or 0.5% of the block, transitions within 5 ps | pass at SS, TT and FF for the late and the early models: 47,024 figures each, every table point at 0 to 30 ps clock and data edges | `make liberty_check`, top-models-2, port-eco-1 |
| top timed through the models | within 2 ps of flat timing | pass at seven pairs of clock and data edges: every port within +0.60 ps; `sb_rvalid` +0.11 ps (release 1.3: +5.75 ps) | `make top_timing_compare`, port-eco-1 |
| coverage, mutants | 90% of lines and branches; every mutant caught | pass | signoff-11 |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 30 passed, none failed | signoff-11 |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review record with
  the third round (`doc/design_review.rst`), integration notes
  (`doc/integration.rst`).
- One lookup pipeline on the 21 macros, split by zone bit 6, with port
  stages that keep each ready input to a few flip-flops (`hit_tready`: 9
  endpoints, +450 ps placed). The bench, coverage, mutant, equivalence,
  gate-level and crossing checks of the sign-off pass.
- Two Murphi models (`make model`, outside CI): five configurations pass,
  each under five minutes, and twelve fault switches each give a trace.
- Floorplan for one pipeline from the data flow, with an even spread of
  logic and no global-route overflow (`runs/place-4.rst`).
- Designed clock tree: 53 gates cloned into 870 gate cells, a balanced
  trunk of six net levels on M6 and M7 under the trunk rule, leaf buffers
  for free registers and macros (`runs/cts-3.rst`, `runs/route-5.rst`).
- Timing, electrical rules, clocks, IR drop, DRC and LVS pass in the
  sign-off. The repair stage works with global-route parasitics. The ECO
  stage on the routed database splits nets whose routed slew is near the
  limit, repairs hold, and routes every net again from its guides, with no
  open net (`runs/route-5.rst`); the markers stage routes again the nets
  around any marker it leaves (`runs/route-6.rst`).
- `make signoff` from a clean checkout, with the hand-off views (`make
  views`) and their abstract check. The text views are committed under
  `views/` and the sign-off compares them with the rebuilt ones.

Closed since release 1.3: the timing models at the ports. A top timed
through the models read 5.75 ps more hold slack at `sb_rvalid` than flat
timing, because its 105 um port net was lumped into the pin. The pin buffer
stage (`make port_eco`, `runs/port-eco-1.rst`) lists every port net,
buffers every input beyond 5 ps of Elmore delay (`sb_rvalid` alone) beside
its pin and routes only the split net; the models are now tables of the
clock and data edges (`runs/top-models-2.rst`), and the top is within
0.60 ps of flat at every port and edge. Also closed: the marker stage's
recheck on one planted fault of each class, with its reroute branch run
inside the stage and a fault of its net selection fixed
(`make marker_eco_bad_case`, `runs/marker-eco-2.rst`, about 40 minutes and
19 GB, so it runs on its own and not inside `make signoff`).

Closed since release 1.2: the router's 351 whole-block markers. Each was
checked again by the same checker on its own box, and none was found there:
they come from the checker's tiles, whose margins load a via without the
wire beyond it, and the stream's merged metal meets the rules at every
marker measured (`runs/router-markers-1.rst`). The marker stage
(`make marker_eco`, `runs/marker-eco-1.rst`) runs that recheck on the
finished block, routes again the nets of any confirmed marker and fails on
any left.

Closed since release 1.1: DFM rule 1. The trunk router had taken 23
short links below M6 inside other trunk nets' pin-access windows, where the
trunk stage leaves M2 to M5 open for every trunk pin. The metal-only ECO
stage (`make trunk_eco`, `runs/trunk-eco-1.rst`) redraws each on a
permitted M7 track or on one M6 track, with the cells, the netlist and the
base layers of release 1.1 kept. Also closed: one make a build folder (a
lock), the early timing models (`zrr_CORNER_early.lib`, checked like the
late ones), and the warning line at the head of the trunk neighbour report.

Closed since route-6: spacing blockages beside the held trunks, which
keep signal wires to the trunk rule's 0.072 um (465 signal wires sat on the
trunks' next tracks on route-6 and 0 on route-8) and took the skew at SS
from 67.4 to 54.9 ps, and a rebuild of the whole block by the committed
flow in one empty build folder (route-8), which the sign-off passes.

Closed since route-5: the trunk-first flow (trunk cells off the supply
straps, the trunks routed alone and held as special wiring during the
signal routes of the route, ECO and markers stages, `flow/clock_trunks.rst`),
which took DFM rule 1 from 783 to 69 shapes with the sign-off still
passing, and a markers stage that routes again the nets around what the
ECO's route left (one M4 spacing at the notch's west edge on route-6).

Closed since route-4: the routing check (the minimum-width trunk rule with
0.072 um spacing, `runs/route-5.rst`), the clock targets at SS (skew 51.6 ps,
insertion 309.5 ps), the M4 marker at the notch's west edge (rows end 1.5 um
short of it), and the placed-cells row. Closed since signoff-5: the
timing-model check, whose models had counted the 5 fF output load twice
(`runs/views-1.rst`), and the reproduction of the release: release 1.0's
rebuild differed in the GDS and SPEF dates and the SDC's line order
(`runs/release-1.rst`), and release 1.0.1's rebuilt every view to the
same bytes (`runs/release-2.rst`).

Open:
- DRC is sampled (row `drc_window_coverage` in `signoff/pending`, a
  `tool:` row). The sign-off's deck runs on 140 of the die's 696 windows of
  10 um a draw. The default draw and nine seeds on release 1.4's stream
  reached 391 windows (56.2%) and found nothing beyond the stock rules; the
  last seeds still added 9 to 11 windows each (`runs/drc-draws-1.rst`).
  Never drawn were 76 windows with standard cells and 26 with signal metal
  over macros. `make drc_window_deck`, the flow's KLayout deck run by the
  project on those windows, stands in for them and passes: every rule it
  reports there is a stock rule of the draws. Its first run failed on
  faults of its own (no window margin, rule names, the 30 um latch-up
  rule), which were fixed. 115 macro windows without signal metal and the
  99 notch windows were not checked.
- The router's whole-block check still reports 351 markers (210
  end-of-line keep-outs, 50 spacing, 49 corner spacing, 33 end-of-line
  spacing, 9 minimum width). All are checker artifacts and stay counted;
  the marker stage's bar is the recheck's 0 confirmed. Its ability to
  confirm a real fault was shown on M3 for every class, not on other
  layers. The kit's M4 and M5 keep-out side extension (0.02425 um) lies
  below the LEF's 0.001 um grid, so line ends 0.024 um apart meet only the
  rounded value.
- The pin buffer stage's router took up three neighbouring nets of the new
  wires in its repair (listed in `runs/port-eco-1.rst`); holding them made
  the router leave a short and crash. The fix for the next full build, port
  buffers at the pins before global placement, is written in
  `flow/port_buffers.rst` and not applied.
- The markers stage's guard against a DRT-1231 stop (the router finding
  no access point on an untouched pin, which ended route-7) routes the
  named pin's net again. No run has stopped there since, so the guard has
  not run on a real stop.
- The timing models' tables reach 30 ps edges; a slower edge is
  extrapolated, which has not been checked.

Known weaknesses left in the frozen RTL: `ahb_hreadyout` is a flop, so a
reset in the first cycle of an ERROR response keeps it low to the next edge
(the interface specification states this); under full load the stripe
table drains a notice queue once per six cycles; data outputs are unknown in
four-state simulation until their first transfer; `sb_arready` has no port
stage because it reaches one flip-flop. The mutant of the first draw at
`zrr_pipe` `next_probe` (it marks every commit as a probe too) was not drawn
on this RTL; a bounded proof with sby shows two of the facts that make it
invisible at the outputs, and the rest of the argument is by reading the
RTL, so it is not a full equivalence proof (`tb/README.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `zrr` |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | top-level testbench, and unit benches under `tb/unit/` |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | pytest of the model, generated cases in `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `checks/` | the project's own checks: floorplan and scan targets, scan shift and reset simulations, clock tree, DFM rules, block figures, timing models, a top timed through the models, base layers of the ECO |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review record, integration notes |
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
| `bash .ci/run` | the landing checks: model tests, `signoff run signoff/zrr.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis to placed and repaired database under `build/flow/` |
| `make trunk_eco` | the metal-only trunk ECO on release 1.1's finished block (`build/flow/trunk_eco`) |
| `make port_eco` | the pin buffer stage after the marker stage: port net listing, a buffer beside every input pin beyond the bound, the split nets routed (`build/flow/port_eco`) |
| `make marker_eco` | the marker stage after the trunk ECO: the router's whole-block check, each marker checked again on its own box (`build/flow/marker_eco`) |
| `make gds views` | every stage to the finished block, the trunk ECO, the marker stage and the pin buffer stage, the GDS and the hand-off views |
| `make marker_eco_bad_case` | the marker stage on one planted fault of each marker class, in a build folder of its own (about 40 minutes, 19 GB) |
| `make views_commit` | copies the text views of the finished block to `views/` |
| `make risk_figures` | the known-risk figures and pictures of `doc/integration.rst` |
| `make signoff` | from a clean checkout: GDS and views, `signoff run signoff/zrr.toml`, and the own checks with their bad cases (hours) |
| `make model` | both Murphi models with rumur |
| `signoff run signoff/zrr.toml` | the whole sign-off |

`build/` is a link to a folder outside the checkout and is never committed.
