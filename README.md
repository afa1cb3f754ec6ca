# halesia-uhs2

halesia-uhs2 is the packet transport and tasking engine of a microSD UHS-II card, built as one
flat chip on IHP SG13G2 with an 89-pad ring. It takes the host link from a PHY die as 16-bit
words on a forwarded 78 MHz clock, queues up to 32 host tasks, and moves 512-byte blocks
between the link and two byte-wide 50 MHz DDR ports to the card's flash-management die
through eight two-port SRAM banks, with a 115 MHz core and full scan in eight chains and four
staggered shift groups.

![routed layout, r12 before its ECO](runs/r12_layout.png)

The design is not signed off. The whole sign-off run has been made once, on a routed, filled
and sealed GDS of the full design (r09, layout from commit 9d0bb83): SIGNOFF FAIL with nine
checks failing, each with a row in `signoff/pending`, and `runs/signoff.csv` holds that
layout's figures. Since then the flow has been rebuilt from synthesis at every cause found on
r09 and r10: wire estimates fitted to extraction (r11), no state-machine recoding, repair rules
at the sign-off's limits, timing-driven placement, a supply grid with every rail stacked to the
top metal, read capture and flash output structures at their pads, a capture timing mode,
separate extraction for the ECO, and the project's own Activ, GatPoly and Metal2 fill. The
layout built with them, r12 (flow at commit dd7200c), is routed, antenna-clean, filled and
sealed; its post-route ECO had not ended, and the sign-off of it has so far run in part
(`runs/r12_rebuild.rst`). The RTL is frozen at commit 6e6176a.

## Test command

    make ci

`.ci/run` checks the tools and runs it. `make ci` runs `signoff run signoff/halesia_uhs2.toml
--only lock,design,bench,coverage,mutants`, the four-state reset check on the RTL with its bad
case, the flow through stitched global placement (it fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, and the floorplan and scan target script with its bad case.
`make model` runs the Murphi models, `make x-check` and `make shift-sim` the project's own
netlist checks.

`make signoff` runs outside CI. It builds the layout from the committed files to GDS (pad-side
structures, tree, interface hold, route, ECO, antenna and finish stages), the hand-off views and
their timing reports (`make views`), then `signoff run signoff/halesia_uhs2.toml`
(`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), then the project's own checks on the final
database, each beside the bad input it must fail on: the clock insertion and skew report on
extracted wires at three corners, the shift simulation through all eight chains, the four-state
reset check, the hold-buffer share, static IR drop at 1.25 times the heavier load, the scan chain
description, the pad-side structures, the front-end fill against the kit's density deck, the
floorplan targets with utilization, and the views check. It prints "N passed, M failed". It has
not yet been run from a clean checkout in one piece. `make rc-calibration RC_DB=...` compares
estimated with extracted wires on a routed database.

The project needs, as installed: `signoff` (its sign-off command), OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 kit, Yosys, Verilator, Icarus Verilog, KLayout,
Python 3, and rumur for `make model`.

## Targets

Sign-off figures are from `signoff run` on the r09 layout (commit 9d0bb83, recorded in
`runs/signoff.csv`) and, where a row says so, from the partial sign-off of r10 (commit
9058f1c) and from the sign-off's timing group on the routed r12 database before its ECO
(commit dd7200c, `runs/r12_rebuild.rst`; not recorded in `runs/signoff.csv`). Clock insertion is measured by `flow/clock_report.tcl` with placement parasitics.
Bench, coverage and mutant figures are from the sign-off run on the current RTL.

| target | specification | measured | run |
|---|---|---|---|
| write cycles per block | 256 | 256 (261 with framing) | bench, workload |
| read cycles per block | 256 | 256 (261 with framing) | bench, read |
| flow-control reply | 6 link cycles | 4 | bench, link |
| replay start | 9 link cycles | 4 | bench, link |
| logic cells | about 45,000 (corrected from the first estimate of 31,000, r01) | 45,010 at a scoreboard depth of 8 (54,943 at 16) | r01, r05 |
| setup, func, slow corner | met | -4.313 ns (r09); -2.571 ns, 308 endpoints (r10); -4.638 ns, 783 endpoints (r12 routed, before the ECO) | sign-off |
| recovery, func, slow corner | met | -1.508 ns (r09); -2.522 ns (r10); met, +0.938 ns (r12 routed) | sign-off |
| hold, func | met at every corner | -0.072 ns fast (r09); met, output hold -0.060 ns at `tx_data[12]` (r10); -0.384 ns (SRAM address), output hold -0.239 ns (r12 routed) | sign-off |
| setup, shift, 80 MHz test clock | met | -0.447 ns (r09); met (r10, r12 routed) | sign-off |
| hold, shift | met at every corner | -0.148 ns (r09); -0.018 ns (r10); -0.130 ns (r12 routed) | sign-off |
| clock insertion, skew | 3.5 ns, 0.6 ns | r09 tree 3.83 to 4.85 ns (miss); r10 tree 2.88 ns, 0.47 ns slow, 0.56 ns fast | clock report, r09, r10 |
| clock port skew | 0.6 ns for the flash clocks | 0.94 to 1.11 ns (r09, miss); strobes met, `flash_clk` 0.622 ns on 2 of 46 registers (r12 routed) | sign-off |
| utilization | 53% of the free core | 51.4% on the final layout without fill | r09 |
| hold buffers | under 8% of cell area | 2.67% (1,985 cells, r09); 2.56% (r12) | `make hold-share` |
| static IR drop | 1.6% at the functional workload; 2% at 1.25 times the heavier load | sign-off: 4.68% VSS, 4.19% VDD (miss, r09); 0.42% VDD, 0.38% VSS on the rebuilt grid (r12); the project script reads the sign-off's figures on r09, not run on r12 | sign-off ir |
| antenna | none | 81 nets (r09, no antenna stage); 43 nets (r10); none (r12, antenna stage in two rounds) | sign-off |
| shift groups | a quarter each, within 2% | 2,351 to 2,359 of 9,420 (r05); 2,341 to 2,349 of 9,380 (r11) | r05, r11 |
| chains | F mod 8 at ceil(F/8) | 1,178 x 4 and 1,177 x 4 (r05); 1,173 x 4 and 1,172 x 4 of 9,380, traced on the final database (r12) | r05, `make chain-report` |
| RTL coverage | 90% lines and branches | 97.5% lines, 96.6% branches | sign-off coverage, r09 |
| mutants | 85% all, 70% control | 28 of 30, 18 of 20 | sign-off mutants, r11 bench record |

## Layout

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the link messages and the dispatch pipeline |
| `flow/` | synthesis settings, constraints by mode, and the Tcl stages |
| `tests/` | the project's own checks and their bad cases |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, units, models, design review |
| `runs/` | run table, run records and pictures |

## Closed and open

Closed: the interface and specification, full-size RTL of every unit (frozen at 6e6176a), the
protocol models, the twelve-run bench with every FIGURE line, coverage and mutants in CI, the
floorplan with pads and macros, scan swap, shift-group balance and chain stitching, the clock
trees, interface hold, route, ECO, antenna and finish stages, a routed, filled and sealed GDS
of the full design (r09), the whole sign-off run on it in both modes at every corner with each
miss in `signoff/pending`, the hand-off view scripts with timing reports of each mode and corner,
the scan chain description (`make chain-report`) and the test protocol in the integration notes,
and the project's checks. On r09 these pass: LVS, gate-level simulation, equivalence of the
synthesised and final netlists, crossings, structure, routing, grid, power, constraints, the
shift simulation through all eight chains and the four-state reset check on the final netlist.

Fixed at their cause since r10, each with its record under `runs/` (r11), and not yet judged on
a finished layout:

- wire estimates: every stage now reads RC fitted to extraction (`flow/rc.tcl`); the global-route
  estimate agrees with extraction within 3% in capacitance and 5% in resistance on the worst
  nets of r10, and its worst endpoints read 0.36 ns optimistic on average (`make rc-calibration`);
- buffering and reset distribution: repairs keep 20% of Liberty's slew and capacitance limits,
  the fanout limit of 8 and a 400 um wire limit, and never use `sg13g2_buf_1`; on the r11
  placement repair took setup at slow from -2.19 to -0.02 ns with the fitted estimates;
- static IR drop: the grid now stacks every rail to TopMetal1; the sign-off reads 0.42% on r12
  (4.68% on r09), and the project's IR script agrees with the sign-off on r09;
- read capture and flash outputs: built at their pads before the trees (`flow/pad_side.tcl`),
  with the capture window derived per corner in the specification;
- capture between the trees: a third timing mode, `capture`;
- DRC density: the project's Activ, GatPoly and Metal2 fill passes the kit's density deck on r09;
- equivalence with the RTL: synthesis keeps the state encoding (`-nofsm`);
- the test-mode level of `dq[7:4]` and `wp_n` in a flash reset are specified and tested; two
  more r06 mutants are caught.

Open (each with its sign-off row in `signoff/pending` where the sign-off judges it):

- r12, the layout with all of the above, is routed, antenna-clean (sign-off antenna check
  passes), filled and sealed. The sign-off's timing group on it before the ECO shows recovery,
  removal, flash output setup and the strobes' port skew met, and setup at slow missing by
  4.64 ns: long nets were cut every 400 um (the resizer's own optimum is about 1,500 um) and the
  route stage's repairs were left out when it was rerun from its guides after an interruption.
  The first ECO session on extracted wires brought the estimate to -1.44 ns and met hold; its
  reroute, the shift and interface sessions, and antenna and finish on the ECO database had not
  ended. On r12's final database placement, antenna, grid, routing, macros, power, size,
  structure, equivalence, crossings, gate-level simulation (24 of 24), LVS (25 of 25) and IR
  (0.42% against 1.6%) pass, and so do the chain report and the shift simulation through all
  eight chains; DRC had not ended when this was written, so the DRC density fix is not yet
  shown on a layout;
- the final netlist against the RTL: 5 of 9,470 registers differ on r12 (3,150 on r09), where
  synthesis merges four equal flash FIFO stop flags and one status bit;
- hold at the SRAM address pins (-0.38 ns) and at the transmit pins, and shift hold at the scan
  inputs, on r12 before its ECO;
- the clock report stops with a segmentation fault in the timer on a routed database with
  extracted wires, so insertion and skew are measured at placement estimates only (r12 tree:
  2.95 ns and 0.53 ns at slow, one shift group of 23 falling-edge flops at 3.59 ns);
- the read capture window rests on the modelled driver's delay after the 0 ns minimum input
  delay, and on a 50% flash clock (design review rows 22 and 23); no check covers either;
- the capture mode's port budgets count from a virtual tester clock and read 8.8 ns against
  the pin edge where its own bar is 10 ns;
- the global route of r11/r12 ends with a few overflowed gcells at the west mouth of bank
  channel A, which the route stage hands to the detailed router;
- `make signoff` has not run in one piece from a clean checkout;
- four mutants survive (28 of 30, 18 of 20), with the arguments in `runs/r11_bench_mutants.rst`;
- `make ci` took 23 minutes on a loaded machine, against 20 wanted.
