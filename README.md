# Siaya-ZRR

Siaya-ZRR is the zone append read resolver of a zoned-namespace SSD
controller. For 128 open zones with up to 64 ranges in flight each, it keeps
where every block that is still in the write buffer lives, splits each read
into hit and miss positions within 10 core cycles, fetches the hit blocks over
a 256-bit AXI4 read port, checks their CRC-32C and streams them out on a
256-bit AXI4-Stream. It is one L-shaped ASAP7 block with 21 SRAM macros and
one lookup pipeline, built for 850 MHz at SS (0.63 V, 100 C).

![Routed block](runs/route-8/layout.png)

The picture is the finished block of run route-8 (M1 to M7): half 0's leaf
and payload banks along the north edge, half 1's in the east arm, the two
roots and pointer files facing each other in the hub, the stripe table under
the notch, and the notch for the write-buffer controller at the northeast
corner. The box is 285.12 x 237.60 um (67,745 um2) with a notch of
114.05 x 95.04 um, so the L covers 56,906 um2.

**Status: signed off by the sign-off command; DFM rule 1 still open.** The
closing block is route-8 (`runs/route-8.rst`), the first that the committed
flow built in one pass, from synthesis to the finished layout in an empty
build folder with `FLOW_THREADS=14` (flow at commit `a378925`). Its flow
routes the clock trunks first and holds them, with spacing blockages
beside them, while the signal nets are routed. Its whole sign-off,
signoff-8 (`runs/signoff-8.rst`, views committed at `0743b96`), gave
`SIGNOFF PASS`, and every own check passes except DFM rule 1. The figures
below are those of route-8 and signoff-8 (commit `f1d8e22`). CI (`bash .ci/run`)
passed in a clean clone at `2970067` with an empty `HOME`, 5 of 5 steps in
16 minutes at eight threads.

The current release is 1.1 (`doc/release.rst`), the commit titled
"Release 1.1": route-8's block, whose release run
(`signoff run signoff/zrr.toml --release`) gave `SIGNOFF PASS` with the
recorded figures unchanged. Release 1.1 has not been rebuilt from a clean
clone; release 1.0.1 (route-5's block, DFM rule 1 at 783) was, and every
view came out to the same bytes (`runs/release-2.rst`). The RTL is frozen
at commit `3bc8ae3` (see `doc/plan.rst`, RTL freeze).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 850 MHz (1.176 ns) | +7.26 ps at SS, routed and extracted; met in both modes at SS, TT and FF | route-8, signoff-8 |
| hold at FF | no negative slack | +9.20 ps | route-8, signoff-8 |
| slew, capacitance, fanout | no violation | none | signoff-8 (electrical) |
| placed timing before the tree | within 59 ps | +13.18 ps at SS, ideal clocks | place-4 (repeated exactly in route-3) |
| global-route timing before repair | within 59 ps | -22.7 ps at SS, hold +2.3 ps at FF, no overflow; +6.5 ps and +9.1 ps after repair | route-8 (as route-6) |
| read lookup | at most 10 core cycles | 4 cycles (workload); largest 5 over 11,225 reads of the bench | signoff-8 (bench) |
| read rate per lane | at most 1000 cycles per 1000 reads | 1000 | signoff-8 (bench workload) |
| mover rate | at most 128 cycles per 4 KiB block | 128 | signoff-8 (bench workload) |
| starting utilization of the L | 52% | 51.8% (53.8% after the tree, repair and ECO) | `make block_figures` on route-8 |
| SLVT share | at most 25% of cells | 18.6% (12,031 of 64,559 cells) | `make block_figures` on route-8 |
| die area | at most 67,745 um2 | 67,745 um2 | signoff-8 (goals) |
| cells | about 50,000 (planned: 56,527 as synthesized, `doc/plan.rst`) | 56,527 at synthesis, 64,559 after the ECO without taps and macros | synth-3, route-8 |
| core skew | 80 ps | 54.9 ps at SS, 46.6 ps at TT, 42.4 ps at FF, extracted | `make clock_tree_check` on route-8 |
| insertion delay | at most 350 ps | 311.8 ps at SS, 253.5 ps at TT, 223.1 ps at FF, extracted | `make clock_tree_check` on route-8 |
| clock pin slew at TT, port registers to the mean arrival | 60 ps, 59 ps | pass | signoff-8 (clocks) |
| static IR drop | 3% per rail | 1.09% VDD, 1.04% VSS at the workload's power | signoff-8 (ir) |
| DFM rule 1, trunks on M6 and M7 | holds | **fails**: 69 trunk wires or vias below M6 outside pin access (36 pin jogs, 2 off-guide, 11 by stack groups, 20 other), as on route-6; route-5: 783, route-4: 3,097 | `make dfm_rules` on route-8 |
| DFM rule 2, reserved M7 tracks | holds | holds: 0 shapes on 1,113 tracks | `make dfm_rules` on route-8 |
| DFM rule 3, padding | holds | holds: 18,973 padded cells | `make dfm_rules` on route-8 |
| clock trunk rule spacing | 0.072 um (the flow's trunk rule) | 0 signal shapes on M6 and M7 within 0.072 um of a trunk (route-6: 465) | `build/flow/reports/trunk_neighbours.rpt` on route-8 |
| routing | no opens, no markers | 0 open nets, 0 router markers after the markers stage, 0 rule violations in the sign-off | route-8, signoff-8 |
| DRC | no class beyond a stock block's | none; LVS clean | signoff-8 |
| scan chains | 16, shifting | 16 chains of 9,210 flops shift as stitched, every flop at its position in `views/zrr.scandef` | `make scan_shift_sim` on route-8 |
| control outputs after reset | known | every control output known after reset | `make reset_four_state` on route-8 |
| timing models | within 2 ps or 0.5% of the block | pass at SS, TT and FF: 4,178 figures each | `make liberty_check` on route-8 |
| coverage, mutants | 90% of lines and branches; every mutant caught | pass | signoff-8 |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 29 passed, none failed | signoff-8 |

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

Open (the first listed in `signoff/pending`):
- DFM rule 1: 69 trunk shapes below M6 outside pin access on route-8, as
  on route-6 (36
  pin jogs, 2 off-guide, 11 by stack groups, 20 other), against 783 on
  route-5 and 3,097 on route-4. Nearly all are short M5 jumpers where an M6
  trunk wire changes track. Every M7 trunk wire lies on the one M7 track in
  four that the trunk rule's 0.072 um spacing leaves between the reserved
  tracks, and where that track is taken the trunk router steps on M5
  against its blockages. Attempts: the minimum-width trunk (route-5), a
  routing floor at M6 (`runs/dfm-2.rst`, no route), the trunk trials of
  `runs/dfm-3.rst` and `runs/dfm-4.rst`, and route-6.
- Route-8 was built in this checkout's build folder, not in a clean clone,
  and no release of it with its view checksums has been rebuilt from a
  clean clone.
- The markers stage's guard against a DRT-1231 stop (the router finding
  no access point on an untouched pin, which ended route-7) routes the
  named pin's net again. Route-8's markers stage did not stop, so the guard
  has not run on a real stop; its pin lookup was tried on the pin that
  stopped route-7.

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
| `checks/` | the project's own checks: floorplan and scan targets, scan shift and reset simulations, clock tree, DFM rules, block figures |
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
| `make gds views` | every stage to the finished block, its GDS and the hand-off views |
| `make views_commit` | copies the text views of the finished block to `views/` |
| `make risk_figures` | the known-risk figures and pictures of `doc/integration.rst` |
| `make signoff` | from a clean checkout: GDS and views, `signoff run signoff/zrr.toml`, and the own checks with their bad cases (hours) |
| `make model` | both Murphi models with rumur |
| `signoff run signoff/zrr.toml` | the whole sign-off |

`build/` is a link to a folder outside the checkout and is never committed.
