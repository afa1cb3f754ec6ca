# halesia-uhs2

halesia-uhs2 is the packet transport and tasking engine of a microSD UHS-II card. It is one flat
chip on IHP SG13G2 with a 115 MHz core, ten SRAMs and an 89-pad ring, and it has full scan with
four staggered shift groups.

![release 1.2 ECO layout, r37 (GDS of the ECO's finish stage, metal fill hidden, new cells framed in red)](runs/r37_layout.png)

## Releases

Release 1.1 is signed off. It is commit 9b68a24, layout run r34 (`runs/r34_release_1_1.rst`).
One `make signoff` from a clean clone of 9b68a24 (build/ empty, 8 threads) printed `SIGNOFF
PASS halesia_uhs2: 29 passed` (func, shift and capture at every corner) and "24 passed, 0
failed" for the project's checks. `signoff run signoff/halesia_uhs2.toml --release`
then passed on the same build. `signoff/pending` is empty.

**Release 1.2 is not signed off.** It is a functional ECO on the release 1.1 layout: CONTROL
resets to 0x0000, so writes are disabled until the host enables them, and STATUS bit 7 records
a write rejected as write protected (interface document, section Registers; specification,
section Release 1.2 ECO).
`make eco-signoff` builds the release 1.1 base, applies the ECO to its final database, and runs
the sign-off of `signoff/halesia_uhs2_eco.toml` and the project's checks on the ECO layout.
Run r37 (`make eco-signoff ... SIGNOFF_ARGS=--record` at 8f59286, `runs/r37_release_1_2.rst`)
gave `SIGNOFF PASS halesia_uhs2-eco: 30 passed` (frozen, equiv and rtl among them) and "26
passed, 0 failed" for the project's checks on the ECO layout, and wrote its figures to
`runs/signoff.csv`. `--release` has not run on that build: see Open.

## Tools and tests

The project needs `signoff` (the project's sign-off tool), OpenROAD and OpenROAD-flow-scripts
with the IHP SG13G2 kit, Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and rumur for
`make model`.

CI runs `.ci/run`, which checks the tools and runs `make ci`: the sign-off's source groups
(lock, design, bench, coverage, mutants) of release 1.1 and the design, bench and coverage
groups of release 1.2, the four-state reset check, the link-stop test, the split-net check's bad
case, the flow through stitched global placement with its checks, `signoff run --early` on the
placed database, the release 1.2 bench's bad cases and the ECO cell patch. `.ci/run` passed
("10 passed, 0 failed") on a clean export of 0394cf6 with an empty HOME in 21 minutes, all of it
pinned to seven cores beside a layout run on the other eight; its time on the whole machine
alone is not measured. `make signoff` and `make eco-signoff` run outside CI.

| target | what it does |
|---|---|
| `make ci` | the CI checks |
| `make signoff` | layout from the committed files to GDS, the hand-off views, the sign-off and the project's checks on the final database (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make synth`, `floorplan`, `place` | synthesis, floorplan, stitched placement |
| `make cts`, `io-hold`, `route`, `eco`, `antenna`, `split-nets`, `finish` | the layout stages after placement |
| `make views` | hand-off views with their timing reports |
| `make model` | Murphi models |
| `make x-check`, `shift-sim`, `chain-report`, `clock-report`, `test-control` | the project's netlist checks |
| `make eco-src` | release 1.2 sources under build/eco/src |
| `make eco-signoff` | release 1.2: base, ECO, views, sign-off and checks on the ECO layout |

| folder | contents |
|---|---|
| `rtl/` | Verilog |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models |
| `flow/` | synthesis settings, constraints, stages |
| `tests/` | own checks and bad cases |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface and other documents |
| `eco/` | release 1.2 patches |
| `runs/` | run table, run records and pictures |

## Targets

| target | specification | current figure | run |
|---|---|---|---|
| write cycles per block | 256 | 256 (261 with framing) | r34, sign-off bench |
| read cycles per block | 256 | 256 (261 with framing) | r34, sign-off bench |
| flow-control reply | 6 link cycles | 4 | r34, sign-off bench |
| replay start | 9 link cycles | 4 | r34, sign-off bench |
| logic cells | about 45,000 | 45,108 and 9,390 flops at a scoreboard depth of 8 | r14 synthesis |
| setup, func, slow corner | met | +0.115 ns | r34, sign-off |
| hold, func | met at every corner | met at every corner, +0.055 ns at fast | r34, sign-off |
| setup / hold, shift | met at every corner | +6.477 / +0.057 ns (worst setup at slow / worst hold over three corners) | r34, `make views` |
| setup / hold, capture | met at every corner | +3.478 / +0.072 ns (as above) | r34, `make views` |
| clock insertion, skew | 3.5 ns, 0.6 ns | every group and class met at slow, typical and fast (core in func 2.985 / 0.491 ns at slow) | r34, clock report |
| clock port skew | 0.6 ns | met | r34, sign-off clocks |
| `scan_enable` and `rst_n` after the pins | 12.5 ns | 8.91 and 8.16 ns at slow (passed on r34, figures not recorded) | r22, `make test-control` |
| utilization | 53% of the free core | 51.5%, 63.6% with repair buffers | r34, `make final-targets` |
| hold buffers | under 8% of cell area | 2.26% | r34, `make hold-share` |
| static IR drop, functional workload | 1.6% | 0.49% VDD, 0.41% VSS at 130.1 mW | r34, sign-off ir |
| static IR drop, 1.25 times the heavier load | 2% | 0.616% VDD, 0.514% VSS (functional load) | r34, `make ir-drop` |
| DRC, LVS, antenna | clean, clean, none | clean, 25 of 25, none | r34, sign-off |
| shift groups | a quarter each, within 2% | 2,343 to 2,350 of 9,386 | r14 |
| chains | F mod 8 at ceil(F/8) | 1,174 x 6 and 1,173 x 2 of 9,390 | r22, `make chain-report` |
| longest scan hop | as short as placement allows | 1,642.9 um (chain 6) | r34, `make chain-report` |
| RTL coverage | 90% lines and branches | met, 3 of 3 items | r22, sign-off coverage |
| mutants | 85% all, 70% control | 27 of 30, 18 of 20 | r22 draw, sign-off mutants |

The figures of earlier runs and releases, the checks of `make ci` and `make signoff` in full,
and what was closed are in `runs/index.rst`.

## Open

Release 1.2:

- Release 1.2 is not signed off: `signoff run signoff/halesia_uhs2_eco.toml --release` has not run on r37's build (`runs/r37_release_1_2.rst`).
- Release 1.1 has no spare cells, so the ECO uses all layers; spare cells for metal-only ECOs are open for the next base build (specification, section Release 1.2 ECO).
- The release 1.2 runs build the base by `make finish` and the ECO by `make eco-signoff` in one clean clone, two make commands (`runs/r35_release_1_2_attempt.rst`).

Release 1.1, none of them a sign-off or project check miss:

- Four clock nets (a trunk tap net beside bank0, three of the flash B strobe) have an SRAM across them on c904f2b's tree database (`runs/r33_release_1_1.rst`).
- The ECO stage repairs no clock net (`runs/index.rst`).
- The split-net stage's second round has run only on trial t37 (`runs/r34_release_1_1.rst`).
- The detailed-routing floor of -3.0 ns rests on the ECO stage (`runs/r23_falling_branches.rst`).
- Mutant 100 of the bench's draw is undecided, and mutant 15 is proved only under an unproved fact of the task queue (`runs/index.rst`).
- The defect test reaches its window in even entries only (`runs/index.rst`).
- A read grant has no link-stop term (`runs/r31_release_1_1.rst`).
- The read window rests on the port model of the specification's limits (interface document, section Flash ports).
- The longest scan hop is set by the class order (`runs/index.rst`).
- The timed shift simulation checks no setup or hold time, and on r34 its capture took 611 unknowns (integration notes, section Checks).
- The hand column of the drop budget is not corrected (Design review, rows 20 and 21).

Figures in this file come from r34, `make signoff` of 9b68a24, except where a row names another
run; release 1.2's come from r37 (8f59286). The CI result is that of 0394cf6.
