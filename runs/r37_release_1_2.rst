r37: the release 1.2 ECO run
============================

r37 is ``make eco-signoff NUM_CORES=8 CPUS=0-7 SIGNOFF_CPUS=0-7 CHECK_CPUS=8-14
CHECK_CORES=7 SIGNOFF_ARGS=--record`` at 8f59286, in the clean clone of r35 (``runs/r35_release_1_2_attempt.rst``),
with the ECO's build folder emptied first and the base that ``make finish`` had built there from
4984ab8 (equal to r34 by its DEF digest; the base flow's files are the same at 8f59286). Between
r35 and r37, ff6aff4 added the fanout rules (r36, stopped at its repair stage on -0.004 ns) and
8f59286 made a tap take the piece of a start net's buffer tree whose driver is nearest.

ECO figures against the targets
-------------------------------

Targets from the specification, section Release 1.2 ECO; figures from r37.

.. list-table::
   :header-rows: 1

   * - item
     - target
     - r37
   * - cells added
     - at most 100
     - 69 by the sign-off's frozen check; ``runs/r37_eco_cells.txt`` names 70: 40 patch gates, the STATUS bit 7 register, 28 buffers on new loads (``flow/eco_route.tcl``) and 1 antenna diode (the one-cell difference was not read)
   * - start cells removed
     - at most 60
     - 40 (sign-off frozen): 23 gates and 17 repair buffers left with no load
   * - start cells resized, moved
     - 0, 0
     - 0, 0 (sign-off frozen)
   * - nets routed again
     - at most 400
     - 270 (sign-off frozen)
   * - setup and hold, every mode and corner
     - met, beside r34
     - met; table below
   * - scan
     - F mod 8 at ceil(F/8), groups within 2%
     - 9,391 flops: 1,174 x 7 and 1,173 x 1; groups 2,344, 2,348, 2,352, 2,347

Every added and removed cell is listed with its reason in ``runs/r37_eco_cells.txt`` (generated
by ``flow/eco_cell_list.py``, which fails on a new cell it cannot explain). The patch
(``flow/eco_patch.py``) rewired six sink pins, among them the D pins of both flash ports'
write-enable synchronizers, now driven from ``control_write_enable``'s output (reused with its
reset value changed), and left 25 synthesized gates with no load. The new register takes its
clock from a leaf net of the g2 tree with room (``held_word1[2]``'s, 47.8 um away), its reset
and scan enable from nets with room 38.7 and 45.7 um away, and heads chain 6, 101.8 um ahead of
``read_entry[31]``. The route stage grouped the two new loads of start net ``_12418_``, which
they took to nine loads, behind one buffer; no net has more than eight loads. 126 nets were
touched by the edit and routed with 0 violations; both repair sessions stood down with setup
and hold met; the antenna stage added one diode; the split-net stage ended with
``nets 66906 split 0``.

Slack before and after
----------------------

``make eco-slack-table``: the ECO views' timing reports (one session a mode and corner on the
views' own SPEF) beside r34's (``runs/r34_views_timing.txt``), in ns.

.. code-block:: text

   mode corner base_setup_wns eco_setup_wns base_hold_wns eco_hold_wns eco_setup_tns eco_hold_tns
   capture fast 4.959 4.960 0.072 0.072 0.000 0.000
   capture slow 3.478 3.478 0.170 0.170 0.000 0.000
   capture typ 4.438 4.438 0.111 0.111 0.000 0.000
   func fast 3.254 3.254 0.055 0.055 0.000 0.000
   func slow 0.115 0.098 0.133 0.133 0.000 0.000
   func typ 2.232 2.232 0.091 0.091 0.000 0.000
   shift fast 10.132 10.132 0.057 0.057 0.000 0.000
   shift slow 6.477 6.476 0.213 0.213 0.000 0.000
   shift typ 8.833 8.832 0.124 0.124 0.000 0.000
   PASS slack met in 9 of 9 modes and corners

The worst path (func, slow, +0.098 ns) runs from ``local_valid`` to ``response_word0[7]``
through start net ``_12560_``'s buffer tree, one of whose pieces took a new load
(``runs/r37_worst_paths.txt``). The layout picture is ``runs/r37_layout.png``, with the new cells
framed in red.

Sign-off and project checks
---------------------------

The sign-off of ``signoff/halesia_uhs2_eco.toml`` in this run:

.. code-block:: text

   SIGNOFF PASS halesia_uhs2-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Passed: lock, design, size, structure, bench, placement, crossings, equiv (the ECO netlist
against the patched RTL's synthesis), antenna, coverage, grid, frozen (ports, pins, pin order,
outline, placement and clock tree kept, 40 removed cells and one new sink under ``except``),
parasitics, macros, electrical (28 of 28), corners, slack (57 of 57: func, shift and capture at
every corner), power, routing, clocks, constrained, exceptions, sdc, ir, gatesim, rtl, mutants,
lvs (25 of 25), drc and goals (the ECO targets among them). The record check wrote the run's 20
figures to ``runs/signoff.csv`` (``SIGNOFF_ARGS=--record``): setup +0.098 ns, hold +0.055 ns,
52,156 timed endpoints, 31,491 under an exception, 130.13 mW, 58,885 synthesized cells.

The project's checks on the ECO layout, beside and after the sign-off, printed
``eco-signoff: failed: none`` and ``26 passed, 0 failed`` (the sign-off counted as one), each
bad case failing as it must: the base check against r34, the frozen except list, the cell
list, the slack table, the clock report, the shift simulation through all eight chains with
zero delay (0 errors, 205 s) and with SDF (0 errors, 1,731 s), the hold share (2.26%, 1,780
hold buffers, all from the base), the chain description (0 misses), split nets (0 on the last
extraction), the views, test control, the final targets (utilization 51.5%, groups 2,344 to
2,352) and the drop at 1.25 times the heavier load (func: 0.617% VDD, 0.514% VSS; shift:
0.403% VDD, 0.333% VSS; typical corner).

Not done in this run: ``signoff run signoff/halesia_uhs2_eco.toml --release`` on r37's build
(its drc group alone took 3,965 s of this run, more than the session had left), and the base and
the ECO come from two make commands in one clean clone, not from one make of a clean checkout.
Release 1.2 is therefore not signed off as a release.
