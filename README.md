# halesia-uhs2

halesia-uhs2 is the packet transport and tasking engine of a microSD UHS-II card, built as one
flat chip on IHP SG13G2 with an 89-pad ring. It takes the host link from a PHY die as 16-bit
words on a forwarded 78 MHz clock, queues up to 32 host tasks, and moves 512-byte blocks
between the link and two byte-wide 50 MHz DDR ports to the card's flash-management die
through eight two-port SRAM banks, with a 115 MHz core and full scan in eight chains and four
staggered shift groups.

![final layout of r16 (GDS of the finish stage, metal fill hidden), flow at 7fa1ace](runs/r16_layout.png)

The design is not signed off. The whole sign-off run was made on r09 (layout from commit 9d0bb83)
and again on r16, the latest layout, whose figures `runs/signoff.csv` now holds. On r16 it ended
SIGNOFF FAIL with 22 groups passed, LVS, gate-level simulation and both equivalence checks among
them. Its misses are the flash B interface timing, two SRAM clock pins' slew, the `flash_clk`
port skew and clock slew, and Metal4 coverage in one window, each now under a pending row, and
pending rows or a capture-mode crossings entry that the run showed were out of date, which were
updated after it. The flow has since r09 been rebuilt from synthesis at every cause found on r09 and r10: wire estimates fitted to
extraction, no state-machine recoding, repair rules at the sign-off's limits, timing-driven
placement, a supply grid with every rail stacked to the top metal, read capture and flash
output structures at their pads, a capture timing mode, and the project's own Activ, GatPoly
and Metal2 fill.

The latest layout, r16 (flow at commit 7fa1ace, RTL at af9739d), was built by `make` from the
committed scripts to the final GDS. The ECO stage's shift and interface sessions were run again
with the recipe's own commands after an interrupted session, as the r16 record tells. It keeps rows under soft blockages
in the 100 um passage between the bank columns, so repair buffers on wires through it legalize
in place, and the route stage's repair at global route now ends at -0.16 ns where r15 stopped at
-5.59 ns. Every setup, hold, recovery and removal check passes in all three modes at every
corner except on the flash B interface, where setup misses by 0.36 ns on 9 read retiming
endpoints and output hold by 0.024 ns on one pin. The shift simulation passes through all eight
chains on the final netlist with zero delay and with the fast corner's SDF. Its run record in `runs/` gives the rest. The RTL is frozen at commit
6e6176a except for synthesis attributes at af9739d that keep six equal registers apart, with no
change of behaviour.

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
extracted wires at three corners, the shift simulation through all eight chains with zero delay
and with the fast corner's SDF (`make shift-sim-sdf`, about 35 minutes), the four-state
reset check, the hold-buffer share, static IR drop at 1.25 times the heavier load, the scan chain
description, the pad-side structures, the front-end fill against the kit's density deck, the
floorplan targets with utilization, and the views check. It prints "N passed, M failed". It has
not yet been run from a clean checkout in one piece. On r16 `make` built the stages from
synthesis to the final GDS from the committed scripts, and the sign-off command and the views
and project checks then ran side by side on that database (r16 record). `make rc-calibration
RC_DB=...` compares estimated with extracted wires on a routed database.

The project needs, as installed: `signoff` (its sign-off command), OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 kit, Yosys, Verilator, Icarus Verilog, KLayout,
Python 3, and rumur for `make model`.

## Targets

Sign-off figures marked "r16 final" are from `signoff run` on the r16 layout (flow at 7fa1ace,
sign-off configuration of 4049ff6, recorded in `runs/signoff.csv`), and those marked r09 from the
run on r09 (commit 9d0bb83). Where a row says so, figures come from the sign-off's timing group
on the routed databases of r14 (flow at ee4773c, before its ECO), r15 (flow at 7d8c4ff, before
and after its ECO) and r16 (before its ECO), with the constraints of fed6f2a. Clock insertion and skew on r14 are measured by
`flow/clock_report.tcl` on extracted wires. Bench, coverage and mutant
figures are from the sign-off run on the current RTL.

| target | specification | measured | run |
|---|---|---|---|
| write cycles per block | 256 | 256 (261 with framing) | bench, workload |
| read cycles per block | 256 | 256 (261 with framing) | bench, read |
| flow-control reply | 6 link cycles | 4 | bench, link |
| replay start | 9 link cycles | 4 | bench, link |
| logic cells | about 45,000 (corrected from the first estimate of 31,000, r01) | 45,108 and 9,390 flops at a scoreboard depth of 8 (54,943 at 16) | r01, r14 synthesis |
| setup, func, slow corner | met | -4.313 ns (r09); -5.701 ns, 958 endpoints (r14 routed); -1.792 ns (r15 routed); -0.231 ns, 11 endpoints (r15 after the ECO); -0.523 ns, 8 endpoints (r16 routed); -0.361 ns, 9 flash B read endpoints (r16 final) | sign-off |
| recovery and removal, func | met | recovery -1.508 ns (r09); met on r14 routed; removal -0.530 ns (r15 routed), -0.864 ns (r16 routed); met (r15 and r16 after the ECO) | sign-off |
| hold, func | met at every corner | -0.072 ns fast (r09); -0.503 ns (r14 routed); met at every corner (r15 and r16 after the ECO); output hold -0.004 ns slow and -0.011 ns fast on one `fb_dq` pin each (r15), -0.0014 ns typical and -0.024 ns fast on `fb_dq[5]` (r16 final) | sign-off |
| setup, shift, 80 MHz test clock | met | -0.447 ns (r09); met (r14, r15, r16 routed and after the ECO); capture mode met (r15, r16 after the ECO) | sign-off |
| hold, shift | met at every corner | -0.148 ns (r09); -0.162 ns fast (r14 routed); met at every corner, capture mode too (r15 and r16 after the ECO) | sign-off |
| clock insertion, skew | 3.5 ns, 0.6 ns | r09 tree 3.83 to 4.85 ns (miss); r14 routed: core 3.23 ns and 0.81 ns at slow (skew miss); r16 final: core 2.86 ns and 0.58 ns at slow, 0.38 ns at typical (met), shift groups up to 2.93 ns and 0.45 to 0.58 ns at slow (met), the falling-edge flops of g0 and g1 up to 3.97 ns and 0.74 ns at slow (miss), the capture registers behind the strobe muxes 5.07 ns in shift (miss) | clock report on extracted wires, r09, r14, r16 |
| clock port skew | 0.6 ns for the flash clocks | 0.94 to 1.11 ns (r09, miss); strobes met, `flash_clk` 0.816 ns (r14 routed), 0.984 ns on 8 of 46 registers (r15 after the ECO), 0.629 ns on 7 of 46 (r16 final) | sign-off |
| utilization | 53% of the free core | 51.4% on the final layout without fill (r09); 51.6%, 63.0% with repair buffers (r16 final) | `make final-targets` |
| hold buffers | under 8% of cell area | 2.67% (1,985 cells, r09); 2.56% (r12); 2.63% (2,050 cells, r16 final) | `make hold-share` |
| static IR drop | 1.6% at the functional workload; 2% at 1.25 times the heavier load | sign-off: 4.68% VSS, 4.19% VDD (miss, r09); 0.42% VDD, 0.38% VSS on the rebuilt grid (r12); 0.42% VDD and VSS at the functional workload, 0.18% VDD and 0.15% VSS at the shift load of 39.8 mW (`signoff/halesia_uhs2_shift_load.toml`, the bench's `shift_load` run at the 80 MHz test clock) (r16 final); the project script reads 0.52% on each rail at 1.25 times the heavier, functional load (r16 final) | sign-off ir, `make ir-drop` |
| DRC | no marker | Activ, GatPoly and Metal2 density (r09); Metal4 coverage under 25% in one 800 um window (r16 final) | sign-off drc |
| LVS | clean | 25 of 25 items (r09, r12, r16 final) | sign-off lvs |
| antenna | none | 81 nets (r09, no antenna stage); none after the antenna stage's two rounds (r12; r15, 103 nets before; r16) | sign-off, antenna stage |
| shift groups | a quarter each, within 2% | 2,351 to 2,359 of 9,420 (r05); 2,343 to 2,350 of 9,386 (r14) | r05, r14 |
| chains | F mod 8 at ceil(F/8) | 1,178 x 4 and 1,177 x 4 (r05); 1,174 x 2 and 1,173 x 6 of 9,386 (r14 stitching, r16 final) | r05, r14, `make final-targets` on r16 |
| RTL coverage | 90% lines and branches | 97.5% lines, 96.6% branches | sign-off coverage, r09 |
| mutants | 85% all, 70% control | 28 of 30, 18 of 20 | sign-off mutants on the current RTL |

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

Closed: the interface and specification, full-size RTL of every unit, the protocol models, the
twelve-run bench with every FIGURE line, coverage and mutants in CI, the floorplan with pads
and macros, scan swap, shift-group balance and chain stitching, the clock trees, interface hold,
route, ECO, antenna and finish stages, a routed, filled and sealed GDS of the full design (r09),
the whole sign-off run on it in both modes at every corner with each miss in `signoff/pending`,
the hand-off view scripts with timing reports of each mode and corner, the scan chain
description (`make chain-report`), the test protocol in the integration notes, and the
project's checks. On r09 these pass: LVS, gate-level simulation, equivalence of the synthesised
and final netlists, crossings, structure, routing, grid, power, constraints, the shift
simulation through all eight chains and the four-state reset check on the final netlist.

Fixed at their cause since r10, each with its run record:

- wire estimates: every stage reads RC fitted to extraction (`flow/rc.tcl`, r11);
- buffering and reset distribution: repairs keep 20% of Liberty's slew and capacitance limits,
  the fanout limit of 8 and a 400 um wire limit (r13 showed 1,500 um to be worse), and never
  use `sg13g2_buf_1`; recovery and removal are met on r12 and r14 routed;
- static IR drop: the sign-off reads 0.42% on r12 on the rebuilt grid (4.68% on r09);
- read capture and flash outputs at their pads (`flow/pad_side.tcl`); flash output setup met;
- capture between the trees: the `capture` mode, whose port budgets the sign-off's sdc check
  now passes (31 of 31 on r14 routed);
- equivalence with the RTL: the rtl check passes 6 of 6 on r14's placed database, after
  synthesis without recoding and with the stop flags kept apart;
- antenna: the antenna stage took r12 from 90 nets to none;
- DRC density: the project's Activ, GatPoly and Metal2 fill passes the kit's density deck on r09;
- the clock report runs on a routed database with extracted wires (it crashed on r12);
- the pad-side stage takes repair buffers out between a flash output's launch register and a net
  with several loads, which a trial placement needed (FLW-0126 before); r15 ran with it;
- the routing passage between the bank columns (r15);
- the route stage's repair at global route, undone on r15 by legalizing repair buffers out of
  the rowless passage: the passage keeps its rows under soft blockages, and `make` runs through
  the route stage again (r16, -0.16 ns at global route after the repair);
- on r16's final layout the shift simulation passes through all eight chains with zero delay
  and with the fast corner's SDF, the static drop meets 1.6% at both loads, and LVS, DRC
  density of Activ, GatPoly and Metal2, antenna, recovery, removal and hold in shift and capture
  pass in the sign-off.

Open (each with its sign-off row in `signoff/pending` where the sign-off judges it):

- setup at slow, -0.36 ns on 9 endpoints of the flash B read retiming after r16's ECO (-0.52 ns
  routed). The strobe's clock gate, a size 1 cell, drives the first stretch of its wire to the
  pad (316 fF, the one capacitance miss), and 1.2 ns of the strobe's latency lies in it, because
  the tree stage puts the first repeater up to 600 um away. The fix is a buffer beside the gate
  in the tree stage, which needs a rebuild from the tree and was not run. As an ECO it was tried
  in a fast-corner interface session, whose detailed route did not converge, and a 0.2 ns setup
  margin in the slow one stopped the resizer (RSZ-0074);
- output hold on `fb_dq[5]`, -0.0014 ns at typical and -0.024 ns at fast, and the slew at bank
  1's clock pins (0.668 ns against 0.595 at slow), on r16's final layout;
- clocks on r16's final layout with extracted wires: the core tree and the shift groups meet
  3.5 ns and 0.6 ns at every corner, but the falling-edge flops of groups g0 and g1 reach 3.97 ns
  of insertion and 0.74 ns of skew at slow, and the capture registers behind the strobe muxes keep
  the muxes' delay cells in shift (5.07 ns of insertion). `flash_clk` port skew is 0.629 ns on
  7 of 46 registers at slow, and 11 clock pins have 200 ps of slew at typical;
- `scan_enable` and `rst_n` reach the group gates 3.5 to 3.9 ns after the pins at the fast
  corner, and no mode times those paths. The test protocol changes them only in a dead period,
  which the timed shift simulation follows;
- in the capture mode the sign-off's crossings check takes the register crossings between
  scan-output groups on a listed reason (scheme other, not verified by the check), because the
  unload clocks sit on the group gates and the capture constraints cut their register paths;
- the read capture window rests on the modelled driver's delay after the 0 ns minimum input
  delay, and on a 50% flash clock (design review rows 22 and 23); no check covers either;
- Metal4 coverage under 25% in one 800 um window at (1600, 1600) um on r16's final layout
  (`M4Fil.h`), whose cause was not analysed. DRC was not run again after the run on r16;
- one scan hop on r16 crosses 16 wire buffers from `u_fifo_request` to a flash B capture
  register at the pads. Shift timing is met, but the stitching that makes such a hop was not
  looked at again;
- `make signoff` has not run in one piece from a clean checkout. On r16 the sign-off command
  and the project checks ran side by side on a database that `make` built, and the project
  checks passed 14 of 16 at first. The clock report failed on the items above, and the
  floorplan and scan targets failed until the chain tracer's depth was raised (r16 record);
- four mutants survive (28 of 30, 18 of 20). Mutant 7 changes only an order that the interface
  leaves free (r11 record). Mutant 97 is proved equivalent, 15 is proved on the enclosing logic
  under an unproved fact of the task queue, and 100 is undecided (r17 record,
  `make -f Makefile -f tests/mutant_proofs/proofs.mk mutant-proofs`, not in CI).

`make ci` passed in 9 minutes from a clean export of 1c2a356 with an empty HOME, the flow on
cores 0 to 7 and the sign-off part on cores 8 to 14 (`.ci/run` with `CPUS=0-7`).
