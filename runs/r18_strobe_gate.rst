r18: a buffer beside each forwarded clock gate, SRAM clock taps, Metal4 fill
=============================================================================

r16 left the flash B read retiming 0.36 ns short at slow, the strobe gate ``fb_dqs_gate`` over
its capacitance limit, bank 1's clock pins over their slew limit and one 800 um window short of
Metal4. r18 changed the tree stage and the finish stage for those causes (commit 5d54d9f) and was
built from the tree stage of r16's placed database at 8 threads; the stages before the tree are
unchanged. Its sign-off timing showed two more causes, in the ECO stage and in the tree's leaf
clusters, which were fixed for r19 (commits 3f30ffa and 4048b09).

Changes
-------

- Each forwarded clock gate (``tx_clk_gate``, ``fa_dqs_gate``, ``fb_dqs_gate``, size 1 clock
  gates) now drives a ``sg13g2_buf_16`` beside it, which starts the repeated wire to its pad. On
  r16 the first repeater stood 290 to 540 um from the gate (``fb_dqs_gate``: 318 fF, 1.23 ns of
  delay at slow).
- An SRAM clock pin joins the tap of the channel that its pin faces, judged just outside the
  macro's edge. By the macro's centre, the upper banks (bank 1 and bank 3, pins on their lower
  edge) fell to channel B's tap, and bank 1's leaf buffer stood 620 um from its pins. The tree
  stage's log now names each macro clock pin's tap; all eight banks go to the channel they face.
- The finish stage's fill tops up Metal4 as it does Metal2 (same filler rules: 1 um squares,
  0.42 um space, 1 um from TRANS).

Metal4 fill
-----------

The project's fill was taken out of r16's final GDS and run again with the Metal4 top-up, and the
kit's density deck (``density.drc``, 403 s) ran on the result: no marker, where the sign-off's
DRC on r16 had ``M4Fil.h`` in the window (1200, 1200) to (2000, 2000) um at 23.5%. A quarter of
that window is SRAM, which neither fill touches. The top-up adds 345,510 squares (5.11% of the
die); Metal4 as a whole goes from 45.84% to 50.95% (at most 60%). On r18's own layout the finish
stage added 345,535 squares. DRC was not run on r18; it runs in r19's sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (slow corner unless named)
     - r16
     - r18
   * - tree stage, func setup (placement estimates)
     - -0.022 ns
     - -0.022 ns
   * - interface hold stage, output hold at slow before / after
     - -1.857 / -1.076 ns
     - -1.530 / -0.535 ns
   * - interface hold stage, hold at fast before
     - -0.337 ns
     - -0.172 ns
   * - global route, setup before / after repair
     - -2.459 / -0.162 ns
     - -1.730 / -0.144 ns
   * - overflowed gcells
     - 0
     - 0
   * - route stage (global and detailed route)
     - 2,450 s
     - 1,724 s
   * - ECO func session, setup at slow / hold at fast on entry
     - -0.043 / -0.016 ns
     - +0.100 / +0.002 ns
   * - ECO interface session, setup / hold at slow on entry
     - -0.558 / -1.095 ns
     - +0.027 / -0.199 ns
   * - delay cells ahead of output pads
     - 32
     - 2
   * - antenna rounds
     - 2
     - 1

Sign-off timing of the final database
-------------------------------------

The sign-off's slack, electrical and clocks groups ran on r18's final database
(``signoff run --only slack,electrical,clocks``, own output folder). Setup now meets in every mode
at every corner (worst +0.034 ns), and electrical passes all 28 of its items; its pending row is
out of date::

    fail pending/*: nothing fails under the pending row halesia_uhs2:electrical:*: remove the row
    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

The strobe path at slow now reads::

    0.1762  u_core/u_clock_reset/fb_dqs_gate/u_cell/GCLK (sg13g2_slgcp_1)   18.7 fF
    0.1770  fb_dqs_gate_drive/X (sg13g2_buf_16)

against 1.23 ns and 318 fF for the gate on r16. Two misses remain in slack and two in clocks::

    fail output_hold/func/slow_1p08V_125C: -0.18216 ns (at least 0),
         u_core/u_flash_phy_b/drive_falling$_DFF_NN0_/Q to fb_dq[1]; 2 of 45 endpoints miss
    fail port_skew/func/slow_1p08V_125C/flash_clk: 0.65723 ns (at most 0.6),
         u_core/u_flash_phy_a/dq_falling[2]$_DFF_NN0_/CLK at 4.351, mean 3.694; 4 of 46 port registers over
    fail slew/func/typ_1p20V_25C: 257.16 ps (at most 150),
         u_core/u_task_queue/tasks_held[2]$_DFFE_PN0P_/CLK; 6 of 9390 pins over

Output hold at ``fb_dq[0]`` and ``fb_dq[1]``
--------------------------------------------

The ECO's interface session puts a delay cell ahead of an output pad whose hold fails, if the
port keeps 0.5 ns of setup. It read the port's own ``slack_max``, and a flash data port is
bidirectional, so that figure includes the read paths that start at the port: 0.42 ns on
``fb_dq[1]`` and 0.49 ns on ``fb_dq[0]``, which a delay on the output side does not change. The
session skipped both, and their output hold (the drive-enable path from ``drive_falling``) missed
by 0.18 ns. The output paths to ``fb_dq[1]`` have 2.17 ns of setup at slow. The guard now reads
the paths that end at the port and asks 1 ns, more than one delay cell at slow (0.72 ns). On
r16, with the strobe 1 ns later, the read setup of these ports was above the guard (0.556 ns on
``fb_dq[1]`` in its sign-off).

Clock slew at typical
---------------------

The six pins over 150 ps lie on two nets. ``core_trunk_g1_north_west_4_net_l0_274``, a
``sg13g2_buf_8`` at (502, 1807), drives flops from (420, 2064) to (1125, 2011); and the trunk
inverter ``flash_trunk_g0_a_west_2`` at (700, 1183) drives its tap's 7 flops directly, one at
(1415, 1263). Leaf clusters were formed by count alone (8 a buffer), so a tap with few, scattered
sinks got leaves hundreds of um wide, and a tap of 8 or fewer got none. The tree stage now splits
a leaf group until it spans at most 250 um (half its box's perimeter), also on taps of 8 or fewer.
On the tree stage's database with placement estimates at typical:

.. list-table::
   :header-rows: 1

   * - tree stage, typical corner, placement estimates
     - r18
     - with the split (r19)
   * - leaf buffers
     - 1,185
     - 1,272
   * - flop clock pins over 120 ps
     - 35
     - 0
   * - worst flop clock pin slew
     - 0.240 ns (``tasks_held[0]``)
     - 0.116 ns
   * - func setup at slow after the tree
     - -0.022 ns
     - -0.004 ns

``flash_clk`` port skew
-----------------------

The four registers over 0.6 ns are flash A's falling-edge output registers, as on r16 (flash B's
then). They ride the pad's slower falling edge; nothing in r18 was aimed at them.
