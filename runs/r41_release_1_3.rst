r41: release 1.3, main's RTL from one make signoff of a clean clone
===================================================================

r41 is ``make signoff NUM_CORES=8 CPUS=0-7 SIGNOFF_CPUS=0-7 CHECK_CPUS=8-14 CHECK_CORES=7
SIGNOFF_ARGS=--record`` in a fresh clone of 2213f2c whose build folder started empty. Its RTL and
bench are r40's (d4e4280). Its flow holds the three mends of 5957bf0, run here for the first time
in a full layout: the last slow ECO sessions may size down, the pad-side stage places each
``dq`` bit's delay cells and capture registers at its pad and makes them FIRM, and the tree
stage gives a leaf buffer to a sink farther than 250 um from its tap's driver.
``signoff/pending`` was empty. The command ran 3 hours 5 minutes (20:58 to 00:03 UTC): the flow
stages to GDS and views 6,269 s by the stage log (detailed routing 1,741 s), then the sign-off
(its drc group 2,963 s) beside the project's checks. CI of 2213f2c ran beside the first stages,
pinned to cores 8 to 14.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off
     - ``SIGNOFF PASS halesia_uhs2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - project checks
     - "24 passed, 0 failed": clock report and its bad case, shift simulation with zero delay and with SDF and their bad cases, four-state reset check, hold share (2.14%) and its bad cases, chain report and its bad case, pad-side and fill bad cases, final targets (53.7% of the free core, 67.7% with repair buffers), split nets (0) and the bad case, views and their bad cases, mutant proofs, defect test, link-stop test, test control and its bad case, the sign-off, drop (0.684% VDD and 0.554% VSS at 1.25 times func, limit 2%) and its bad case
   * - ``signoff run signoff/halesia_uhs2.toml --release``
     - ``SIGNOFF PASS halesia_uhs2: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the record check (22 of 22) among the passed; own output folder, cores 0 to 7, started once the sign-off had ended, while the last project checks ran on cores 8 to 14
   * - figures written by ``--record``
     - setup +0.080 ns, hold +0.051 ns (shift, fast), 142.35 mW, 98,094 synthesized cells (buffers included), 54,638 timed endpoints

Every group passed: lock, design, structure, size (47,749 logic cells), equiv, placement, bench
(17 of 17), crossings (18 of 18), antenna, grid, coverage (97.7% lines, 96.7% branches),
parasitics, electrical, corners, slack (57 of 57), macros, power, routing (0 violations), ir
(0.548% VDD, 0.443% VSS), lvs (25 of 25), constrained, clocks (63 of 63; clock slew at most 115
ps), exceptions, sdc, gatesim (24 of 24), rtl, mutants (86.7% of all, 90% of control), drc (0)
and goals.

Slack at the sign-off (worst endpoint of each check):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - +0.080, ``u_burst_engine/reserve_count[5]`` from ``u_fifo_payload/read_pointer[0]``
     - +0.196
   * - func, typical
     - +2.322 (``fb_dq[0]`` to flash B ``capture_second[0]``)
     - +0.091
   * - func, fast
     - +3.359
     - +0.054 (``rx_data[4]`` to ``u_link_rx/lane_data[4]``)
   * - shift, slow / typical / fast
     - +7.607 / +9.411 / +10.416 (recovery at slow +5.190, ``rst_n`` to flash A ``read_remaining[6]``, the figure that the sign-off report gives as setup in shift)
     - +0.248 / +0.137 / +0.051
   * - capture, slow / typical / fast
     - +3.745 / +4.561 / +5.010
     - +0.196 / +0.132 / +0.055

The endpoints of r40's misses, at slow in func: ``task_second[47]`` +0.084 ns (r40: -0.098),
flash B ``capture_second[1]`` +0.283 ns (r40: -0.049), flash A ``capture_second[1]`` +0.377 ns.
The clock slew limit held at every pin; the worst, 115 ps at typical, is on flash B's
``capture_first[0]``. ``issue_index[12]`` has a leaf buffer of its own.

Clock report of the project on ``final.odb`` (every pin of a group), all met:

.. list-table::
   :header-rows: 1

   * - set
     - slow: min to max, skew (ns)
     - typical skew
     - fast skew
   * - core tree in func
     - 2.592 to 2.935, 0.342
     - 0.310
     - 0.304
   * - g0 in shift
     - 2.628 to 3.059, 0.432
     - 0.345
     - 0.289
   * - g1
     - 2.632 to 3.053, 0.422
     - 0.344
     - 0.279
   * - g2
     - 2.617 to 2.903, 0.287
     - 0.209
     - 0.195
   * - g3
     - 2.592 to 2.935, 0.342
     - 0.310
     - 0.304

Clock power is 39.7 mW of 142.3 mW (r40: 39.8 of 142.4 mW; release 1.2: 30.1 mW).

The flow
--------

Synthesis gave r40's netlist (47,749 logic cells, 9,809 flops). Func setup at slow was -0.244
ns after the global route's repair round (r40: -0.330 ns). The first of the last slow ECO
sessions started at -0.123 ns on ``task_second[47]`` with 19 endpoints missing and ended at
+0.104 ns, having resized 47 cells (up and down); the two sessions after it found nothing to
repair. Global route had no overflow (highest demand 1.00, mean 0.39), detailed routing ended
with 0 violations.

``runs/r41_layout.png`` is the GDS (metal fill hidden) and ``runs/r41_congestion.png`` the
global route's demand.

Not run
-------

The flash capture window was not recomputed on r41's layout beyond the sign-off's timing of the
capture registers.
