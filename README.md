# halesia-uhs2

halesia-uhs2 is the packet transport and tasking engine of a microSD UHS-II card. It is one flat
chip on IHP SG13G2 with a 115 MHz core, ten SRAMs and an 89-pad ring, and it has full scan with
four staggered shift groups.

![main's layout, r40 (GDS, metal fill hidden), not signed off](runs/r40_layout.png)

## Releases

Release 1.1 is signed off. It is commit 9b68a24, layout run r34 (`runs/r34_release_1_1.rst`).
One `make signoff` from a clean clone printed `SIGNOFF PASS
halesia_uhs2: 29 passed` and "24 passed, 0 failed" for the project's checks, and
`signoff run signoff/halesia_uhs2.toml --release` passed on the same build.

Release 1.2 is signed off. It is commit f814ae9, run r38 (`runs/r38_release_1_2.rst`), a
functional ECO on the release 1.1 layout: `CONTROL` resets to 0x0000, so writes are disabled
until the host enables them, and `STATUS` bit 7 records a write rejected as write protected.
One `make eco-signoff` from a clean clone of f814ae9 built the base, equal to r34's, and the
ECO, and printed `SIGNOFF PASS halesia_uhs2-eco: 30 passed` and "26 passed, 0 failed" for the
project's checks; `--release` then passed on the same build. The ECO's scripts and patches
(`eco/`, `flow/eco*`, `signoff/halesia_uhs2_eco.toml`) run at f814ae9 only, since main's RTL
holds the change.

Both releases share one layout. Measured over every clock pin of a shift group, as the
requirements set the limit, it misses the skew limit in g1 (0.629 ns at slow, clock report of
4f31e06 on r38); the releases' own report held each register class apart.

**Main is not signed off.** Its RTL holds the release 1.2 change, the repairs of five reset
and write-protect faults, and the merge of a bad packet's `ERROR` 1 into one already held, so
that error answers cannot hold a `RESET` write past its deadline (interface document, sections
Registers, Flash ports, Packets and Resets; specification, section Resets). One `make signoff
NUM_CORES=8 CPUS=0-7 SIGNOFF_CPUS=0-7 CHECK_CPUS=8-14 CHECK_CORES=7 SIGNOFF_ARGS=--record` from a
clean clone of d4e4280 built r40 (`runs/r40_main_layout.rst`) and printed `SIGNOFF FAIL
halesia_uhs2 (not signed off): 27 passed; failed: slack, clocks` and "23 passed, 1 failed" for
the project's checks, the failure being the sign-off. Setup in func at the slow corner misses by
0.098 ns on three endpoints, and one clock pin has 167.6 ps of slew at the typical corner (150
allowed). 5957bf0 mends the three causes in the
ECO, pad-side and tree stages, each tried on r40's databases only. A trial of the first two from
r40's placement (4 threads to the ECO stage) passed the sign-off's placement, slack, electrical
and clocks groups on its final database (+0.050 ns setup at slow); the other groups were not run
on it. No full `make
signoff` has run on 5957bf0 yet. `signoff/pending` is empty, so that the next clean run of main judges these mends; r40's two misses and their causes are in its record. Every shift group and the core tree meet the clock skew limit over all their pins on r40.

## Tools and tests

The project needs `signoff` (the project's sign-off tool), OpenROAD and OpenROAD-flow-scripts
with the IHP SG13G2 kit, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and rumur.

CI runs `.ci/run`, which checks the tools and runs `make ci`: the sign-off's source groups
(lock, design, bench, coverage, mutants), the four-state reset check, the link-stop test, the
bench's fault cases (`make bench-bad`), the split-net check's bad case, the flow through
stitched global placement with its checks, and `signoff run --early` on the placed database.
`.ci/run` passed ("8 passed, 0 failed") on a clean export of 914b4de with an empty HOME in 29 minutes, beside a trial layout run. `make signoff` runs outside CI.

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

Figures are those of r40, main's layout at d4e4280, which is not signed off (see above). The
bench and RTL are those of d4e4280 too.

| target | specification | current figure | run |
|---|---|---|---|
| write, read cycles per block | 256 | 256 (261 with framing) each | r40 sign-off bench |
| flow-control reply, replay start | 6, 9 link cycles | 5, 5 | r40 sign-off bench |
| logic cells | about 45,000 | 47,749 and 9,809 flops | r40 sign-off |
| setup, func, slow corner | met | **-0.098 ns, 3 endpoints (miss)** | r40 sign-off |
| hold, func | met at every corner | +0.054 ns at fast | r40 sign-off |
| setup / hold, shift | met at every corner | +5.173 / +0.050 ns | r40 sign-off |
| setup / hold, capture | met at every corner | +3.593 / +0.059 ns | r40 sign-off |
| clock slew | 150 ps | **167.6 ps at typical on one pin (miss)** | r40 sign-off clocks |
| clock insertion, skew over all pins of a group | 3.5 ns, 0.6 ns | 3.140 ns; 0.530 ns (g0), 0.489 ns on the core tree in func, at slow | r40 `make clock-report` |
| utilization | 53% of the free core | 53.7%, 67.7% with repair buffers | r40 `make final-targets` |
| hold buffers | under 8% of cell area | 2.13% | r40 `make hold-share` |
| static IR drop, functional workload | 1.6% | 0.617% VDD, 0.439% VSS at 142.4 mW | r40 sign-off ir |
| static IR drop, 1.25 times the heavier load | 2% | 0.772% VDD, 0.549% VSS | r40 `make ir-drop` |
| DRC, LVS, antenna | clean, clean, none | clean, 25 of 25, none | r40 sign-off |
| RTL coverage | 90% lines and branches | 97.7% lines, 96.7% branches | r40 sign-off |
| mutants | 85% all, 70% control | 86.7%, 90%; 6 survivors (see Open) | r40 sign-off |

Earlier figures and closed items are in `runs/index.rst`.

## Open

Main:

- No layout of main's RTL is signed off. r40 misses func setup at slow (-0.098 ns) and clock slew at typical (167.6 ps), both mended at their causes in 5957bf0. `signoff/pending` is empty until the next clean `make signoff` of main, the first to run those mends, shows what still fails.
- Clock power is 39.8 mW on r40 (48.9 mW on r39) against 30.1 mW on release 1.2. The flash ports' falling-edge flops sit about 0.5 ns after the rest of the tree, and the tree stage lifts every other leaf towards them with buffers. Making those branches earlier is the remedy, not yet tried.
- Mutant survivors of r40's draw: 25 (the owed-ERROR load term), which no legal input is known to reach (an argument, not a proof, in `tests/cases/mutant_owed_respond.patch`); 8 changes only an order the interface leaves free; 102 (101 on r39) is undecided; 15 is proved only under an unproved fact of the task queue; 99 (98 on r39, `spare_available` not reset) is proved equivalent; 0 delays the retire of an aborted task, which a directed run of the burst engine shows (`make mutant-proofs`) and no bench test catches; by an argument in `tests/cases/mutant_check_busy.patch` the delay is bounded except in an untried race.
- The bench's test of the `RESET` write behind bad packets prints how many `ERROR` 1 answers the three bad packets got (2 for the link reset, 0 for the core reset), and does not check the count, since they may be merged or lost at the reset. For core resets, its die model accepts an abort from the start of each call, because the core reset of the call before can leave a die read waiting.
- The link and core parts of the crossing repair rest on the handshake argument; zero-delay simulation could not fail the old handshake there (design review, row 19).
- A read whose `COMPLETE` was sent before a link reset is not sent again; the bench does not test it.
- The bench does not check `dq` at the die model's own edges. The check that no packet starts under a link stop reads an internal signal, so only `make bench-bad` builds it, not the sign-off bench.
- The fault 1 test catches the old flash handshake by clock-phase drift over 16 resets, not by a forced phase.

Release layout (1.1 and 1.2):

- Shift-group skew over a whole group misses in g1 (0.629 ns), as above.
- Release 1.1 has no spare cells, so the release 1.2 ECO uses all layers.
- The smaller items listed under Open items at release 1.1 in `runs/index.rst` stay as listed there; none is a sign-off or project check miss.

Each figure names the run or commit it comes from.
