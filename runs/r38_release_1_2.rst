r38: release 1.2 from one make of a clean clone
===============================================

r38 is ``make eco-signoff NUM_CORES=8 CPUS=0-7 SIGNOFF_CPUS=0-7 CHECK_CPUS=8-14 CHECK_CORES=7
SIGNOFF_ARGS=--record`` in a fresh clone of f814ae9 whose build folder started empty. The one
command built the release 1.1 base from the committed files (synthesis to ``final.odb``), the
ECO on it, the ECO's views, the sign-off of ``signoff/halesia_uhs2_eco.toml`` and the project's
checks on the ECO layout. ``signoff run signoff/halesia_uhs2_eco.toml --release`` then ran on
the same build. The command ran 3 hours 56 minutes (03:05 to 07:01): the base about an hour at 8 threads, the
ECO to its views about 35 minutes, the sign-off an hour (its drc group alone 3,674 s) beside the checks.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - base against r34 (``make eco-base-check``)
     - ``build/flow/final.def equals runs/r34_final_def_digest.txt`` (150,304 components, 66,911 nets)
   * - ECO edit
     - 41 cells added at the edit (40 patch gates and the STATUS bit 7 register), 40 removed, 126 nets touched, as in r37
   * - sign-off
     - ``SIGNOFF PASS halesia_uhs2-eco: 30 passed; not applicable: rebuilt, levels, faults, record``
   * - frozen
     - 69 cells added, 40 removed, 0 resized, 0 moved, 270 nets routed again
   * - figures written by ``--record``
     - setup +0.098 ns, hold +0.055 ns, 130.13 mW, the same 20 values as r37, so ``runs/signoff.csv`` is unchanged
   * - project checks
     - "26 passed, 0 failed" (base check, frozen and cell lists, slack table, clock report, shift simulation with zero delay and with SDF, hold share, chain description, split nets, views, test control, final targets, drop 0.617% VDD at 1.25 times the heavier load, each with its bad input)
   * - ``--release``
     - ``SIGNOFF PASS halesia_uhs2-eco: 31 passed; not applicable: rebuilt, levels, faults`` (record compared with ``runs/signoff.csv``: 22 of 22), in 26 minutes (06:39 to 07:05) on cores 0 to 7

Every figure of r38 equals r37's, as the flow repeats at a fixed thread count.

Clock skew over whole groups
----------------------------

The project's clock report of f814ae9, which r38 ran, holds each register class of a group
apart (SRAM clock pins, read capture registers, falling-edge flops), and every class passed.
Measured over every clock pin of a group, as the requirements set the limit (the clock report
of 4f31e06, run afterwards on r38's databases), the layout misses in g1 at the slow corner.

.. code-block:: text

   ok   func slow core pins 7314 min 2.494 max 2.987 skew 0.493
   ok   shift slow g0 pins 2344 min 2.490 max 2.932 skew 0.441
   MISS shift slow g1 pins 2367 min 2.421 max 3.051 skew 0.629 first rise u_core/u_link_tx/crc[9] last fall u_core/u_flash_phy_b/dq_falling[7]
   ok   shift slow g2 pins 2352 min 2.528 max 2.987 skew 0.459
   ok   shift slow g3 pins 2347 min 2.515 max 2.895 skew 0.380
   ok   shift typ g1 skew 0.439, shift fast g1 skew 0.326 (every group and the core tree met at typical and fast)

g1 spans from the link tree's rising flops and the replay SRAM's clock pin to the flash B
falling-edge flops. The falling-edge flops take the pad's slower falling edge on a branch with
no balancing delay, and the tree's balancing counted rising flops only. The repair is the group
window of the tree stage on the next layout from RTL. Release 1.1 shares this layout and the
figure.

Not run
-------

The ECO mutants ran inside the sign-off only (not in CI). No new layout picture was drawn, since
the layout equals r37's (``runs/r37_layout.png``).
