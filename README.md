# Siaya-ZRR

Siaya-ZRR is the zone append read resolver of a zoned-namespace SSD
controller. For 128 open zones with up to 64 ranges in flight each, it keeps
where every block that is still in the write buffer lives, splits each read
into hit and miss positions within 10 core cycles, fetches the hit blocks over
a 256-bit AXI4 read port, checks their CRC-32C and streams them out on a
256-bit AXI4-Stream. It is one L-shaped ASAP7 block with 21 SRAM macros and
two lookup pipelines, closed at 850 MHz at SS (0.63 V, 100 C).

![Placed block](runs/place-3/layout.png)

The picture is the placed block of run place-3: pipeline 0's leaf and payload
banks along the north edge, pipeline 1's along the east edge, the hub with the
roots, pointer files and stripe table in between, and the notch for the
write-buffer controller at the northeast corner.

**Status: not signed off.** The RTL, testbench, models and the flow through
placement have landed. Clock tree, routing, GDS and the full sign-off run are
open (see below). Every figure comes from the RTL of commit `970ba21`, which
later commits leave unchanged. Placement figures (place-3) come from the flow
and constraints of the commit that adds `runs/place-3.rst`, and the clock tree
figures (cts-1) from the flow of commit `05886f8`. Each run is recorded under
`runs/`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 850 MHz (1.176 ns) | worst setup slack +3.9 ps, placed, ideal clocks, 5% OCV | place-3 |
| fabric clock | 400 MHz | met in the same run | place-3 |
| read lookup | at most 10 core cycles | 4 cycles | bench workload |
| read rate per lane | at most 1000 cycles per 1000 reads | 1000 | bench workload |
| mover rate | at most 128 cycles per 4 KiB block | 128 | bench workload |
| starting utilization of the L | 52% | 52.3% | place-2 floorplan |
| SLVT share | at most 25% of cells | 22.7% at synthesis | synth-2 |
| placed cells | about 50,000 | 86,504 at synthesis | synth-2 |
| core skew | 80 ps | 250 ps at SS after the first tree (open) | cts-1 |
| insertion delay | at most 350 ps | 574 ps at SS after the first tree (open) | cts-1 |
| static IR drop | 3% per rail | 2.0% VDD, 2.2% VSS, placement-stage estimate with default activity (not the sign-off figure) | place-3 |
| DFM rules on the routed block | all three hold | not run yet (no routed block) | |
| sign-off | SIGNOFF PASS | function groups pass (lock, design, bench, coverage, mutants); the rest not run | ci |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review record
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Two Murphi models (`make model`, outside CI), with the cases that they found
  turned into bench tests (`doc/model_checking.rst`).
- RTL of the whole block at full size, the Python reference model and the
  self-checking testbench. Under `signoff`, the ten bench runs pass, coverage
  is 100% of lines and branches, and 29 of 30 drawn mutants are caught (20 of
  20 in control logic).
- Synthesis, DFM rule derivation, the L floorplan, power grid, scan flop swap,
  global placement with padding and placement repair, with placed timing met
  at SS with ideal clocks.

Open, each listed in `signoff/pending`:
- Clock tree, routing, GDS and the hand-off views: the first tree missed the
  skew and insertion targets, and the flow past placement has not produced a
  routed block.
- The full `signoff run signoff/zrr.toml` has not been run on a routed block.
- The cell count is about 1.7 times the customer's estimate of 50,000. Two
  lookup pipelines are kept (see `runs/synth-2.rst` for the count by unit and
  the estimate for one pipeline).
- CI took 21 minutes in a clean clone, 17 of them synthesis and global
  placement.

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
| `checks/` | the floorplan and scan check |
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
| `bash .ci/run` | the landing checks: model tests, `signoff run signoff/zrr.toml --only lock,design,bench,coverage,mutants,goals`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis to placed and repaired database under `build/flow/` |
| `make model` | both Murphi models with rumur |
| `signoff run signoff/zrr.toml` | the whole sign-off |

`build/` is a link to a folder outside the checkout and is never committed.
