r35: the first release run of release 1.2, stopped on a fanout miss
===================================================================

Release 1.2 is the write-protection ECO on the release 1.1 layout (specification, section
Release 1.2 ECO). r35 is ``make eco-signoff NUM_CORES=8 CPUS=0-7 SIGNOFF_CPUS=0-7
CHECK_CPUS=8-14 CHECK_CORES=7 SIGNOFF_ARGS=--record`` at a63c2d0, in a clean clone whose build
folder started empty. In that clone, ``make finish`` at 4984ab8 had built the release 1.1 base
first; the base flow's files are the same at both commits (``git diff 4984ab8 a63c2d0`` touches
only the ECO's files, the specification, the Makefile's CI lines and the sign-off configuration
of the ECO). This is two make commands and not the single make of a clean checkout that the
release asks for.

The base
--------

``make eco-base-check``: the base's DEF equals r34's section by section (``DIEAREA`` to
``NETS``, 150,304 components, 66,911 nets), against ``runs/r34_final_def_digest.txt``. The same
timing script on the base and on the ECO layout (``flow/eco_timing.tcl``, extraction by
``flow/extract.tcl``) gave r34's +0.115 ns of func setup at slow on the base.

The patch and the edit
----------------------

``flow/eco_patch.py``: 40 gates and one register added, three registers reused or renamed, six
sink pins rewired, 25 synthesized gates left with no load. ``flow/eco_edit.py`` on the base:
82,247 fill cells out, 68,057 start cells locked, 41 cells added, 40 start cells removed (23
gates and 17 repair buffers, each left with no load), 138 nets touched. The new register took
its clock, reset and scan enable from ``held_low_byte[2]`` (4.0 um away) and heads chain 6
(101.8 um ahead of ``read_entry[31]``); chains 1,174 x 7 and 1,173 x 1, groups 2,344, 2,348,
2,352 and 2,347.

The route stage put 33 buffers on new loads (sg13g2_buf_4 isolating new loads more than 100 um
from a start driver, sg13g2_buf_8 every 400 um of a new wire) and routed the 138 nets with 0
violations. Both repair sessions stood down (setup and hold met), the antenna stage added one
diode (one violation after routing, none after its round), and the split-net stage ended with
``nets 66911 split 0``.

Sign-off (halesia_uhs2_eco)
---------------------------

Every group that finished passed except ``electrical``: lock, design, size, structure,
placement, bench, antenna, equiv, crossings, frozen (40 removed cells and one new clock-tree
sink under ``except``), coverage, grid, parasitics, power, slack (57 of 57), corners, macros,
constrained, exceptions, clocks, sdc, routing, gatesim, ir, rtl, mutants and lvs (25 of 25).

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 569 s
           fail fanout/func/slow_1p08V_125C: 8 pins over; worst fanout34851/X 11 (at most 8), fanout34853/X 10 (at most 8)

Nine nets had more than eight loads on the ECO layout and none on the base: five repair
buffers' outputs and one start gate's output, tapped or loaded by new gates (9 to 11 loads), and
the leaf clock, reset and scan-enable nets that the new register joined (8 to 9). The edit had
no fanout rule. The run was stopped during the sign-off's drc group, with the project's checks
through the timed shift simulation done (base check, frozen list, slack table, clock report,
shift simulation with zero delay: all passed with their bad cases); drc, the later project
checks and the drop check did not run.

Slack on the views (``make views`` on the ECO layout) beside r34's, from
``flow/eco_slack_table.py``:

.. code-block:: text

   mode corner base_setup_wns eco_setup_wns base_hold_wns eco_hold_wns
   capture fast 4.959 4.960 0.072 0.072
   capture slow 3.478 3.478 0.170 0.170
   capture typ 4.438 4.438 0.111 0.111
   func fast 3.254 3.254 0.055 0.055
   func slow 0.115 0.025 0.133 0.133
   func typ 2.232 2.232 0.091 0.091
   shift fast 10.132 10.132 0.057 0.054
   shift slow 6.477 6.476 0.213 0.213
   shift typ 8.833 8.832 0.124 0.124

The func slow loss (0.09 ns) is on the path from ``local_valid`` to ``response_word0[7]``
through start net ``_12560_`` (driver ``_53251_``, sg13g2_nand2_2), which took the input of an
isolation buffer for a new load (``runs/r35_worst_paths.txt``).

What changed for the next run
-----------------------------

ff6aff4: the new register's clock, reset and scan-enable pins each take the nearest same-tree
register's net with fewer than eight loads; taps onto a start net's buffer tree pass over pieces
at the limit; a start net that new loads take over the limit gets one sg13g2_buf_4 beside its
driver for all of them. On the trial of ff6aff4 on the same base no net had more than eight loads
after the route (0 violations), and func setup at slow read -0.004 ns on the route stage's
extraction, on the same path through ``_12560_``, before the repair stage.

The layout picture of r35 is ``runs/r35_layout.png`` (74 new cells framed in red, the diode
not framed); its cell list with reasons is ``runs/r35_eco_cells.txt``.
