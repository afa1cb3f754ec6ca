# halesia-uhs2

halesia-uhs2 is the packet transport and tasking engine of a microSD UHS-II card. It is one flat
chip on IHP SG13G2 with a 115 MHz core, ten SRAMs and an 89-pad ring, and it has full scan with
four staggered shift groups.

![release 1.3, r41 (GDS, metal fill hidden)](runs/r41_layout.png)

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

Releases 1.1 and 1.2 share one layout. Measured over every clock pin of a shift group, as the
requirements set the limit, it misses the skew limit in g1 (0.629 ns at slow, clock report of
4f31e06 on r38); the releases' own report held each register class apart. Release 1.3 has a
layout of its own, which meets that limit.

Release 1.3 is signed off. It is commit 2213f2c, layout run r41 (`runs/r41_release_1_3.rst`),
main's RTL built anew from the RTL. Against release 1.2 it holds the repairs of five reset and
write-protect faults and the merge of a bad packet's `ERROR` 1 into one already held, so that
error answers cannot hold a `RESET` write past its deadline (interface document, sections
Registers, Flash ports, Packets and Resets; specification, section Resets). One `make signoff
NUM_CORES=8 CPUS=0-7 SIGNOFF_CPUS=0-7 CHECK_CPUS=8-14 CHECK_CORES=7 SIGNOFF_ARGS=--record` from a
clean clone of 2213f2c printed `SIGNOFF PASS halesia_uhs2: 29 passed` and "24 passed, 0 failed"
for the project's checks, and `signoff run signoff/halesia_uhs2.toml --release` passed
on the same build. Every shift group and the core tree meet the clock skew limit over all their
pins at every corner (g0 0.432 ns at slow). `runs/signoff.csv` holds r41's figures from its
`--record`, committed after 2213f2c.

## Tools and tests

The project needs `signoff` (the project's sign-off tool), OpenROAD and OpenROAD-flow-scripts
with the IHP SG13G2 kit, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and rumur.

CI runs `.ci/run`, which checks the tools and runs `make ci`: the sign-off's source groups
(lock, design, bench, coverage, mutants), the four-state reset check, the link-stop test, the
bench's fault cases (`make bench-bad`), the split-net check's bad case, the flow through
stitched global placement with its checks, and `signoff run --early` on the placed database.
`.ci/run` passed ("8 passed, 0 failed") on a clean export of 0941534 with an empty HOME in 32 minutes (and on 2213f2c in 38 minutes, beside r41's layout stages); the commits after it change only the README and the run records. `make signoff` runs outside CI.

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

Figures are those of r41, release 1.3 (commit 2213f2c).

| target | specification | current figure | run |
|---|---|---|---|
| write, read cycles per block | 256 | 256 (261 with framing) each | r41 sign-off bench |
| flow-control reply, replay start | 6, 9 link cycles | 5, 5 | r41 sign-off bench |
| logic cells | about 45,000 | 47,749 and 9,809 flops | r41 sign-off |
| setup, func, slow corner | met | +0.080 ns | r41 sign-off |
| hold, func | met at every corner | +0.054 ns at fast | r41 sign-off |
| setup / hold, shift | met at every corner | +7.607 ns (recovery +5.190) / +0.051 ns | r41 sign-off |
| setup / hold, capture | met at every corner | +3.745 / +0.055 ns | r41 sign-off |
| clock slew | 150 ps | 115 ps at typical | r41 sign-off clocks |
| clock insertion, skew over all pins of a group | 3.5 ns, 0.6 ns | 3.059 ns; 0.432 ns (g0), 0.342 ns on the core tree in func, at slow | r41 `make clock-report` |
| utilization | 53% of the free core | 53.7%, 67.7% with repair buffers | r41 `make final-targets` |
| hold buffers | under 8% of cell area | 2.14% | r41 `make hold-share` |
| static IR drop, functional workload | 1.6% | 0.548% VDD, 0.443% VSS at 142.3 mW | r41 sign-off ir |
| static IR drop, 1.25 times the heavier load | 2% | 0.684% VDD, 0.554% VSS | r41 `make ir-drop` |
| DRC, LVS, antenna | clean, clean, none | clean, 25 of 25, none | r41 sign-off |
| RTL coverage | 90% lines and branches | 97.7% lines, 96.7% branches | r41 sign-off |
| mutants | 85% all, 70% control | 86.7%, 90%; 6 survivors (see Open) | r41 sign-off |

Earlier figures and closed items are in `runs/index.rst`.

## Open

Release 1.3 and main:

- Clock power is 39.7 mW on r41 (48.9 mW on r39) against 30.1 mW on release 1.2. The flash ports' falling-edge flops sit about 0.5 ns after the rest of the tree, and the tree stage lifts every other leaf towards them with buffers. Making those branches earlier is the remedy, not yet tried.
- Mutant survivors of r41's draw (the same as r40's): 25 (the owed-ERROR load term), which no legal input is known to reach (an argument, not a proof, in `tests/cases/mutant_owed_respond.patch`); 8 changes only an order the interface leaves free; 102 (101 on r39) is undecided; 15 is proved only under an unproved fact of the task queue; 99 (98 on r39, `spare_available` not reset) is proved equivalent; 0 delays the retire of an aborted task, which a directed run of the burst engine shows (`make mutant-proofs`) and no bench test catches; by an argument in `tests/cases/mutant_check_busy.patch` the delay is bounded except in an untried race.
- The bench's test of the `RESET` write behind bad packets prints how many `ERROR` 1 answers the three bad packets got (2 for the link reset, 0 for the core reset), and does not check the count, since they may be merged or lost at the reset. For core resets, its die model accepts an abort from the start of each call, because the core reset of the call before can leave a die read waiting.
- The link and core parts of the crossing repair rest on the handshake argument; zero-delay simulation could not fail the old handshake there (design review, row 19).
- A read whose `COMPLETE` was sent before a link reset is not sent again; the bench does not test it.
- The bench does not check `dq` at the die model's own edges. The check that no packet starts under a link stop reads an internal signal, so only `make bench-bad` builds it, not the sign-off bench.
- The fault 1 test catches the old flash handshake by clock-phase drift over 16 resets, not by a forced phase.
- `make bench-bad` runs only the core-reset call of the test of the `RESET` write behind bad packets on the old answer queue; the link-reset call's failure there was seen by a run by hand, not by a committed check.
- The flash read capture window was not recomputed on r41's layout beyond the sign-off's timing of the capture registers.

Release layout (1.1 and 1.2):

- Shift-group skew over a whole group misses in g1 (0.629 ns), as above.
- Release 1.1 has no spare cells, so the release 1.2 ECO uses all layers.
- The smaller items listed under Open items at release 1.1 in `runs/index.rst` stay as listed there; none is a sign-off or project check miss.

Each figure names the run or commit it comes from.
