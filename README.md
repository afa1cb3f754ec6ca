# halesia-uhs2

halesia-uhs2 is the packet transport and tasking engine of a microSD UHS-II card, built as one
flat chip on IHP SG13G2 with an 89-pad ring. It takes the host link from a PHY die as 16-bit
words on a forwarded 78 MHz clock, queues up to 32 host tasks, and moves 512-byte blocks
between the link and two byte-wide 50 MHz DDR ports to the card's flash-management die
through eight two-port SRAM banks, with a 115 MHz core and full scan in eight chains and four
staggered shift groups.

![final layout of r20 (GDS of the finish stage, metal fill hidden), flow at ab28f38](runs/r20_layout.png)

Release 1.0 (layout r20, ab28f38) passes the sign-off command and is not signed off. `make
signoff` ran in one piece from a clean checkout of ab28f38: `signoff run
signoff/halesia_uhs2.toml` gave SIGNOFF PASS with 29 groups passed, and `--release` on the same
build gave SIGNOFF PASS with 30, but the project's own checks printed "18 passed, 1 failed". The
clock report misses the specification's core and shift-group clock target (insertion under
3.5 ns, skew under 0.6 ns) at the slow corner: the falling-edge flops of g0 and g1 in shift reach
4.05 ns with 0.96 ns of skew, and the read capture registers behind the strobe muxes 5.20 ns,
because the delay cells that hold back the rising strobe branch sat after the capture mux, in the
test clock's path. That miss stands in `signoff/pending` under the project key `clock-report`.
Setup, hold, recovery and removal meet in `func`, `shift` and `capture` at the slow, typical and
fast corners (worst setup +0.120 ns at slow, worst hold +0.051 ns at fast), and clocks,
electrical rules, DRC, LVS, antenna and static IR drop pass. `runs/signoff.csv` holds the figures
of that run, and every figure below marked r20 comes from it (run record `runs/r20_release.rst`).

Release 1.1 is in work: a capture mux for each strobe edge with the read window's delay ahead of
the rising one, falling-edge clock branches balanced as part of the planned tree, and the timing
of the test-mode control pins.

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
floorplan targets with utilization, the views check and the mutant proofs of run r17. It
prints "N passed, M failed". From a clean checkout of 606f0f2 it ran in one piece (r19 record).
`make rc-calibration RC_DB=...` compares estimated with extracted wires on a routed database.

The project needs, as installed: `signoff` (its sign-off command), OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 kit, Yosys, Verilator, Icarus Verilog, KLayout,
Python 3, and rumur for `make model`.

## Targets

The target table below keeps the history of each figure; r20 is the release layout (see the
opening section and `runs/r20_release.rst`, whose table gives its figures). Sign-off figures marked "r19" are from `signoff run signoff/halesia_uhs2.toml --record` on the
r19 layout (flow and configuration at ac252fe, recorded in `runs/signoff.csv`). Those marked
"r19 clean" come from `make signoff` in a clean checkout of 606f0f2, r16 from the run on r16's
final layout (flow at 7fa1ace), and r09 from the run on r09 (commit 9d0bb83). Routed figures of
r14, r15 and r16 come from the sign-off's timing group before or after their ECO. Clock insertion
and skew are measured by `flow/clock_report.tcl` on extracted wires. Bench, coverage and mutant
figures are from the sign-off run on the current RTL.

| target | specification | measured | run |
|---|---|---|---|
| write cycles per block | 256 | 256 (261 with framing) | bench, workload |
| read cycles per block | 256 | 256 (261 with framing) | bench, read |
| flow-control reply | 6 link cycles | 4 | bench, link |
| replay start | 9 link cycles | 4 | bench, link |
| logic cells | about 45,000 (corrected from the first estimate of 31,000, r01) | 45,108 and 9,390 flops at a scoreboard depth of 8 (54,943 at 16) | r01, r14 synthesis |
| setup, func, slow corner | met | -4.313 ns (r09); -1.792 ns (r15 routed); -0.361 ns, 9 flash B read endpoints (r16 final); -0.041 ns, 1 endpoint (r19 clean); -0.0057 ns, 1 core endpoint (r19) | sign-off |
| recovery and removal, func | met | recovery -1.508 ns (r09); removal -0.864 ns (r16 routed); met (r16 final, r19 clean, r19) | sign-off |
| hold, func | met at every corner | -0.072 ns fast (r09); output hold -0.024 ns fast on `fb_dq[5]` (r16 final); -0.006 ns fast on `rx_data[2]` (r19 clean); met at every corner, output hold included (r19) | sign-off |
| setup, shift, 80 MHz test clock | met | -0.447 ns (r09); met in shift and capture (r14 to r19) | sign-off |
| hold, shift | met at every corner | -0.148 ns (r09); -0.162 ns fast (r14 routed); met at every corner, capture mode too (r15 to r19) | sign-off |
| clock insertion, skew | 3.5 ns, 0.6 ns | r09 tree 3.83 to 4.85 ns (miss); r14 routed: core 3.23 ns and 0.81 ns at slow (miss); r19: core 2.81 ns and 0.40 ns at slow, 1.88 and 0.35 at typical, 1.35 and 0.33 at fast; shift groups up to 2.92 ns and 0.36 to 0.44 ns at slow (met); the falling-edge flops of g0 and g1 up to 4.02 ns and 0.82 ns at slow, and the capture registers behind the strobe muxes 5.11 ns in shift at slow (miss, met at typical and fast) | clock report on extracted wires, r09, r14, r19 |
| clock port skew | 0.6 ns for the flash clocks | 0.94 to 1.11 ns (r09, miss); `flash_clk` 0.629 ns on 7 of 46 (r16 final); 0.59993 ns (r19 clean); 0.60029 ns on 1 of 46 (r19); strobes met | sign-off |
| utilization | 53% of the free core | 51.4% on the final layout without fill (r09); 51.6%, 63.0% with repair buffers (r16 final); 51.4%, 62.9% with repair buffers (r19) | `make final-targets` |
| hold buffers | under 8% of cell area | 2.67% (1,985 cells, r09); 2.63% (2,050 cells, r16 final); 2.35% (1,829 cells, r19) | `make hold-share` |
| static IR drop | 1.6% at the functional workload; 2% at 1.25 times the heavier load | sign-off: 4.68% VSS, 4.19% VDD (miss, r09); 0.42% VDD and VSS at the functional workload, 0.18% VDD and 0.15% VSS at the shift load of 39.8 mW (`signoff/halesia_uhs2_shift_load.toml`, the bench's `shift_load` run at the 80 MHz test clock) (r16 final); 0.42% VDD and 0.38% VSS at the functional workload (r19); the project script reads 0.53% on VDD and 0.48% on VSS at 1.25 times the heavier, functional load (r19) | sign-off ir, `make ir-drop` |
| DRC | no marker | Activ, GatPoly and Metal2 density (r09); Metal4 coverage in one 800 um window (r16 final); clean (r19 clean, r19) | sign-off drc |
| LVS | clean | 25 of 25 items (r09, r12, r16 final, r19 clean, r19) | sign-off lvs |
| antenna | none | 81 nets (r09, no antenna stage); none after the antenna stage (r12; r16, two rounds; r19, two rounds) | sign-off, antenna stage |
| shift groups | a quarter each, within 2% | 2,351 to 2,359 of 9,420 (r05); 2,343 to 2,350 of 9,386 (r14) | r05, r14 |
| chains | F mod 8 at ceil(F/8) | 1,178 x 4 and 1,177 x 4 (r05); 1,174 x 2 and 1,173 x 6 of 9,386 (r14 stitching, r16 final, r19) | r05, r14, `make final-targets` on r19 |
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
route, ECO, antenna and finish stages, the hand-off view scripts with timing reports of each mode
and corner, the scan chain description (`make chain-report`), the test protocol in the
integration notes, and the project's checks.

Fixed at their cause since r10, each with its run record:

- wire estimates: every stage reads RC fitted to extraction (`flow/rc.tcl`, r11);
- buffering and reset distribution: repairs keep 20% of Liberty's slew and capacitance limits,
  the fanout limit of 8 and a 400 um wire limit, and never use `sg13g2_buf_1` (r12, r13);
- static IR drop: 0.42% on the rebuilt grid (4.68% on r09, r12);
- read capture and flash outputs at their pads (`flow/pad_side.tcl`, r12);
- capture between the trees: the `capture` mode, timed by the sign-off (r14);
- equivalence with the RTL: synthesis without recoding (r14);
- antenna: the antenna stage after the ECO (r12);
- DRC density: the project's Activ, GatPoly, Metal2 (r16) and Metal4 (r18) fill;
- the routing passage between the bank columns and its rows under soft blockages (r15, r16);
- the flash B read setup (-0.36 ns on r16) and the strobe gate's capacitance: a buffer beside
  each forwarded clock gate (r18);
- bank 1's clock pin slew: SRAM clock pins on the tap of the channel they face (r18);
- clock slew at typical (257 ps on r18): leaf clusters at most 250 um wide (r19);
- output hold at the flash B pads: the pad hold repair reads the output paths' setup (r19);
- the last hold miss at fast (`rx_data[2]`, -0.006 ns): the last ECO stage (r19);
- `make signoff` in one piece from a clean checkout (606f0f2, r19).

Open (none is judged by the sign-off):

- project clock report on r20 at the slow corner: falling-edge flops of g0 and g1 in shift up to
  4.05 ns of insertion and 0.96 ns of skew, and the capture registers behind the strobe muxes
  5.20 ns, because the delay cells that hold back the rising strobe branch sit after the mux.
  A mux for each edge, with the delay on the strobe side only, was not built;
- `scan_enable` and `rst_n` reach the group gates 3.5 to 3.9 ns after the pins at the fast
  corner, and no mode times those paths; the test protocol changes them only in a dead period;
- in the capture mode the crossings check takes the crossings between scan-output groups on a
  listed reason (scheme other, not verified by the check);
- the read capture window rests on the modelled driver's delay after the 0 ns minimum input
  delay and on a 50% flash clock; no check covers either;
- one scan hop crosses 16 wire buffers to a flash B capture register (seen on r16), not looked at
  again;
- mutants: 28 of 30 caught by the bench on the current RTL. Mutant 7 changes only an order the
  interface leaves free, 97 is proved equivalent, 15 is proved under an unproved fact of the task
  queue, and 0 is caught by its directed run (added after ab28f38). Mutant 100 is undecided again:
  its directed run relied on the burst engine defect and fails since the fix (`make
  mutant-run-100`);
- the defect test reaches its window at 2 of 18 sweep points, with the failing write in an even
  entry only.

`make ci` passed in 12 minutes from a clean export of bd9aad0 with an empty HOME, while other
runs shared the machine (`.ci/run`, flow on cores 0 to 7, sign-off part on cores 8 to 14). Later
commits change documents, run records and `runs/signoff.csv`.
