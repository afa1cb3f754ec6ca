# halesia-uhs2

halesia-uhs2 is the packet transport and tasking engine of a microSD UHS-II card. It is one flat
chip on IHP SG13G2 with a 115 MHz core, ten SRAMs and an 89-pad ring, and it has full scan with
four staggered shift groups.

![release 1.2 ECO layout, r37 (GDS of the ECO's finish stage, metal fill hidden, new cells framed in red)](runs/r37_layout.png)

## Releases

Release 1.1 is signed off. It is commit 9b68a24, layout run r34 (`runs/r34_release_1_1.rst`).
One `make signoff` from a clean clone printed `SIGNOFF PASS
halesia_uhs2: 29 passed` and "24 passed, 0 failed" for the project's checks, and
`signoff run signoff/halesia_uhs2.toml --release` passed on the same build.

Release 1.2 is signed off. It is commit f814ae9, run r38 (`runs/r38_release_1_2.rst`), a
functional ECO on the release 1.1 layout: `CONTROL` resets to 0x0000, so writes are disabled
until the host enables them, and `STATUS` bit 7 records a write rejected as write protected.
One `make eco-signoff NUM_CORES=8 CPUS=0-7 SIGNOFF_CPUS=0-7 CHECK_CPUS=8-14 CHECK_CORES=7
SIGNOFF_ARGS=--record` from a clean clone of f814ae9 (build/ empty) built the base, equal to
r34's, and the ECO, and printed `SIGNOFF PASS halesia_uhs2-eco: 30 passed` and "26 passed, 0 failed" for the project's checks on the ECO layout. Its
figures are those of `runs/signoff.csv`. `signoff run signoff/halesia_uhs2_eco.toml --release` then passed on the same build (31 passed). The ECO's scripts and patches (`eco/`,
`flow/eco*`, `signoff/halesia_uhs2_eco.toml`) run at f814ae9 and stay outside main's build and CI,
since main's RTL holds the change.

Both releases share one layout. Measured over every clock pin of a shift group, as the
requirements set the limit, that layout misses the skew limit in g1: 2.421 to 3.051 ns, 0.629
ns against 0.6 ns at the slow corner (r38's base and its ECO layout alike, read by the clock report
of 4f31e06). The releases' own clock report held each register class apart and
passed every class.

**Main is not a release.** Its RTL holds the release 1.2 change and the repairs of five reset
and write-protect faults (interface document, sections Registers, Flash ports and Resets), and
its clock report and tree stage hold each group as a whole. No layout of this RTL is signed
off. A trial of it (`runs/trial_4f31e06.rst`, no sign-off) reached GDS with func setup
+0.017 ns at its ECO stage on extracted wires. Every shift group met the skew limit at three corners
(g1 0.511 ns at slow), and the core tree in func missed it at 0.611 ns.

## Tools and tests

The project needs `signoff` (the project's sign-off tool), OpenROAD and OpenROAD-flow-scripts
with the IHP SG13G2 kit, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and rumur.

CI runs `.ci/run`, which checks the tools and runs `make ci`: the sign-off's source groups
(lock, design, bench, coverage, mutants), the four-state reset check, the link-stop test, the
bench's fault cases (`make bench-bad`), the split-net check's bad case, the flow through
stitched global placement with its checks, and `signoff run --early` on the placed database.
`.ci/run` passed ("8 passed, 0 failed") on a clean export of c3ef64f with an empty HOME in 24 minutes alone on the machine (19 minutes at f814ae9). `make signoff` runs outside CI.

| target | what it does |
|---|---|
| `make ci` | the CI checks |
| `make signoff` | layout from the committed files to GDS, the hand-off views, the sign-off and the project's checks on the final database (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make synth`, `floorplan`, `place` | synthesis, floorplan, stitched placement |
| `make cts`, `io-hold`, `route`, `eco`, `antenna`, `split-nets`, `finish` | the layout stages after placement |
| `make views` | hand-off views with their timing reports |
| `make model` | Murphi models |
| `make x-check`, `shift-sim`, `chain-report`, `clock-report`, `test-control` | netlist checks |
| `make bench-bad` | the bench on RTL with one repaired fault put back |

Folders: `rtl/` Verilog, `tb/` testbench and reference model, `model/` Murphi models, `flow/`
flow and constraints, `tests/` own checks and bad cases, `signoff/` sign-off configuration and
locked limits, `doc/` documents, `eco/` release 1.2 patches (run at f814ae9 only), `runs/` run
records.

## Targets

Bench figures are those of main (sign-off bench at 79302aa). Layout figures are those of the
release layout (r34, and r38 where named); main's RTL has no routed layout yet.

| target | specification | current figure | run |
|---|---|---|---|
| write, read cycles per block | 256 | 256 (261 with framing) each | bench at 79302aa |
| flow-control reply, replay start | 6, 9 link cycles | 5, 5 | bench at 79302aa |
| logic cells | about 45,000 | 47,322 and 9,808 flops | synthesis of d8e37fb |
| setup, func, slow corner | met | +0.115 ns, +0.098 ns with the ECO | r34, r38 sign-off |
| hold, func | met at every corner | met at every corner, +0.055 ns at fast | r34, sign-off |
| setup / hold, shift | met at every corner | +6.477 / +0.057 ns | r34, `make views` |
| setup / hold, capture | met at every corner | +3.478 / +0.072 ns | r34, `make views` |
| clock insertion, skew over all pins of a group | 3.5 ns, 0.6 ns | insertion met; skew 0.629 ns in g1 at slow (miss), 0.491 ns on the core tree in func | r38's base, clock report of 4f31e06 |
| utilization | 53% of the free core | 51.5%, 63.6% with repair buffers | r34, `make final-targets` |
| hold buffers | under 8% of cell area | 2.26% | r34, `make hold-share` |
| static IR drop, functional workload | 1.6% | 0.49% VDD, 0.41% VSS at 130.1 mW | r34, sign-off ir |
| static IR drop, 1.25 times the heavier load | 2% | 0.616% VDD, 0.514% VSS | r34, `make ir-drop` |
| DRC, LVS, antenna | clean, clean, none | clean, 25 of 25, none | r34, sign-off |
| RTL coverage | 90% lines and branches | met, 3 of 3 items | bench at 79302aa |
| mutants | 85% all, 70% control | group passed, 7 survivors, 96 since caught (see Open) | sign-off mutants on d8e37fb |

Earlier figures and closed items are in `runs/index.rst`.

## Open

Main:

- No layout of main's RTL is signed off. On the trial the core tree in func misses skew by 11 ps, because the window raised only the early leaves of g0 and g1; the next tree stage must hold the core tree in the same window.
- The flash FIFOs' stop flags reach the sequencer over about 3 mm in one core cycle; not among the trial's worst paths, to be read again at sign-off.
- The link and core parts of the crossing repair rest on the handshake argument; zero-delay simulation could not fail the old handshake there (design review, row 19).
- Mutants on main's RTL: 25 (the owed-ERROR load term) survives with no test; 8 changes only an order the interface leaves free; 101 (the old 100) is undecided; 15 is proved only under an unproved fact of the task queue; 96 is caught by `reset_link` since 79302aa, which the mutants group has not scored again.
- A read whose `COMPLETE` was sent before a link reset is not resent; the bench does not test it.
- The bench does not check that a cut data packet carries its CRC's complement, that no packet starts under a stop, or `dq` at the die model's own edges.
- The fault 1 test catches the old flash handshake by clock-phase drift over 16 resets, not by a forced phase.

Release layout (1.1 and 1.2):

- Shift-group skew over a whole group misses in g1 (0.629 ns), as above.
- Release 1.1 has no spare cells, so the release 1.2 ECO uses all layers.
- The clock nets with an SRAM across them, the ECO stage's untouched clock nets, the split-net second round, the routing floor, the defect test's window, the read grant's link-stop term, the read window's port model, the longest scan hop, the untimed checks of the timed shift simulation and the uncorrected hand drop budget stay as listed in `runs/index.rst` (Open items at release 1.1); none is a sign-off or project check miss.

Each figure names the run or commit it comes from.
