Trial of 4f31e06: the repaired RTL to GDS, without sign-off
===========================================================

The trial is ``make place``, ``make cts`` and ``make finish`` at 4 threads (``NUM_CORES=4
CPUS=8-11``, at low priority beside r38) in a working build of main: the RTL of d8e37fb, and the
tree stage with the group window and the clock report over whole groups of 4f31e06. It is not a
release run and no sign-off ran on it. Its purpose was to read the repaired RTL's timing and the
window step on real wires.

.. list-table::
   :header-rows: 1

   * - stage
     - trial of 4f31e06
     - release 1.1 base as r38 built it (scripts of f814ae9)
   * - synthesis
     - 47,322 logic cells, 9,808 flops
     - 45,108 logic cells, 9,390 flops (r14)
   * - placement, func setup at slow after repair and legalization
     - -0.345 ns
     - -0.137 ns
   * - tree stage, func setup / hold fast (both corners, estimates)
     - -0.200 / +0.046 ns
     - -0.174 / +0.045 ns
   * - global route: overflow, func setup after repair
     - 0, +0.008 ns
     - 0, -0.034 ns
   * - ECO stage, extracted: func setup at slow, hold at fast
     - +0.017 ns, +0.011 ns before its last round
     - +0.115 ns and +0.055 ns at sign-off (r34)

The worst tree-stage path is the burst engine's ``fetch_buffer`` again. The flash FIFOs' stop
flags and ``flash_chip_rst_n`` did not appear among the worst paths of any stage.

Clock report over whole groups
------------------------------

``make clock-report`` on the ECO stage's last database (``eco_last.odb``, routed and extracted),
slow corner:

.. code-block:: text

   MISS func slow core pins 7685 min 2.416 max 3.026 skew 0.611 first u_flash_engine_b/fetch_buffer[2][14] last u_burst_engine/failure_pending[0]
   ok   shift slow g0 pins 2447 min 2.568 max 3.026 skew 0.458
   ok   shift slow g1 pins 2470 min 2.538 max 3.049 skew 0.511
   ok   shift slow g2 pins 2455 min 2.424 max 2.817 skew 0.393
   ok   shift slow g3 pins 2451 min 2.416 max 2.863 skew 0.447

Every group and the core tree met at typical and fast (largest 0.357 ns, the core tree at
typical). The window brought g1 from 0.629 ns on the release layout to 0.511 ns, and every shift
group within the limit at all three corners. The core tree in ``func`` now misses by 11 ps: the
window raised the early leaves of g0 and g1 towards their own latest pins (3.0 ns and more),
while the core pins of g2 and g3, which have no falling-edge flops, stayed as early as 2.416 ns.
In ``func`` all four groups' core pins hang on one tree, so the spread is taken across groups.
The next tree stage must hold the core tree in ``func`` in the same window, with the latest pin
over all groups as the reference for the core leaves of every group.

Not run
-------

The antenna stage ended with 0 violations after one round, the split-net stage with ``nets 70941
split 0``, and the finish stage wrote the GDS. The sign-off and the project's checks did not run
on the trial, so its DRC, LVS and final slack are not known, and the clock report did not run on
its final database. ``runs/trial_4f31e06_layout.png`` is its GDS (``make layout-picture``, metal fill
hidden).
