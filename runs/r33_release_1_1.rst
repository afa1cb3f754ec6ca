r32 and r33: the clock trunk round the replay SRAM, leaf balance, and a split net
==============================================================================

r31 (``runs/r31_release_1_1.rst``) missed the clock report in shift at slow on g3's skew
(0.649 ns) and on g1's falling-edge flash B flops (3.530 ns), and the sign-off's drc on one
Metal5 density window. This series finds the first two at their cause in the tree and judges
the Metal5 top-up in clean runs.

r32 (a707b63)
-------------

``make signoff`` from a clean clone of a707b63 (r31's design with the Metal5 row taken out of
``signoff/pending``), 8 threads. Its tree and route databases reproduce r31's (balance target
3.101 ns, the same taps and pads). Its route database gave the cause of the flash registers'
0.2 ns. A clock report of it (shift, slow, extracted wires) read g3's flash registers at 3.235
to 3.265 ns against 3.096 to 3.122 ns at the tree stage in shift. Arrivals along
``flash_trunk_g3`` were 0.10 to 0.12 ns earlier than estimated up to ``west_2`` and 0.17 to
0.20 ns later from ``west_3`` on. The net between them had 0.374 pF of wire against 0.074 pF
estimated, and the same stretch of the core and link trunks 0.269 pF against 0.07 pF:

.. code-block:: text

   flash_trunk_g3_west_2/Y (667, 2056) -> flash_trunk_g3_west_3/A (648, 1801)
   replay SRAM           x 400.3 to 1085.8, y 1825.7 to 2045.5

Every trunk ran east from the root and then down the column west of the array, across the
replay SRAM, and the north-west tap node (882, 1926) lay on the SRAM, so its repeater was
legalized below it. 20 trunk nets had the SRAM across them wall to wall. The earliest registers
of a tap are a second cause of g3's skew: at the tree stage g3's core taps spread 0.11 to 0.39 ns
below their latest register (``core_trunk_g3_b_west_2``: 2.685 to 3.071 ns), and the trunk from
the root to the array's north-west corner had four 216 um stages of about 0.1 ns each, since
pairs of inverters were rounded up.

Trials on r32's pad-side database
---------------------------------

Each ran the tree stage (5 threads, cores 8 to 12) and was read with the clock measurement of
the clock report in shift at slow on placement estimates.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - target (ns)
     - g3 (ns)
     - g1 falling (ns)
   * - r32
     - none
     - 3.101
     - 2.685 / 3.122
     - 3.182 / 3.431
   * - t32
     - leaves more than 0.2 ns early padded (buffers by 0.145 ns each); falling flops split
       into branches of at most 600 um
     - 3.101
     - 2.908 / 3.309
     - 3.027 / 3.527
   * - t33
     - one pad a leaf a round; no split; pairs of inverters to the nearest count
     - 3.063
     - 2.870 / 3.129
     - 3.132 / 3.381
   * - t35
     - t33 with the trunk down the west edge first and the north-west node beside the SRAM
     - 3.080
     - 2.886 / 3.145
     - 3.131 / 3.380

In t32 a pad ahead of a leaf added about 0.28 ns, not 0.145 ns, since the leaf's input slew
grows with it, and leaves padded twice overshot the target by up to 0.2 ns. The split branches
took a path from the north node across the array and ended later (3.527 ns) than the single
branch, so the split was left out. t35 was continued through interface hold and detailed route
(no violation, global route -0.034 ns against r32's -0.249 ns) and the project's clock report
on its route database met every group and class at all three corners:

.. list-table::
   :header-rows: 1

   * - item
     - r32 route (min / max, skew)
     - t35 route
   * - core in func, slow
     - (r31 final: 3.144 / 0.522)
     - 2.504 / 2.996, 0.492
   * - g1 in shift, slow
     - 2.730 / 3.264, 0.534
     - 2.419 / 2.853, 0.434
   * - g2 in shift, slow
     - 2.705 / 3.207, 0.502
     - 2.536 / 2.996, 0.461
   * - g3 in shift, slow
     - 2.638 / 3.265, 0.627
     - 2.506 / 2.896, 0.389
   * - g1 falling flops, slow
     - 3.340 / 3.527, 0.187
     - 2.857 / 3.052, 0.195

The clock nets with an SRAM across them wall to wall went from 24 to 4 on the tree database
(``flash_trunk_g0_a_west_2_net`` beside bank0, and three nets of the forwarded flash B strobe).
The three changes are c904f2b.

r32 ran on from its route database to the end of ``make signoff``: SIGNOFF PASS with 29 groups
passed, drc among them, so the finish stage's Metal5 top-up cleared r31's M5Fil.h window. Its
project checks printed "20 passed, 2 failed": the clock report, as on r31 (g3 2.622 to 3.271
ns, g1 falling flops 3.530 ns in shift at slow), and ``fill-bad``. The fill's test die
(``tests/cases/fill_front_case.py``) had no Metal5, and the fill now stops on such an input
("no Metal5 shapes in the input"). The die carries Metal5 wires since a0df87f, on which
``make fill-bad`` passes (17 s); no clean run has run it.

r33 (c904f2b)
-------------

``make signoff`` from a clean clone of c904f2b (build/ empty, empty HOME, 8 threads),
synthesis to GDS in 105 minutes. The sign-off printed SIGNOFF FAIL with 28 groups passed and
parasitics failed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 66877 loaded nets have no or partial parasitics (unrouted or open?): net34906

``net34906`` is the net of the repair buffer ``fanout34907`` to three loads near (1587, 2066)
um. The same net name had a split RC network on the r30 trial, with another driver and loads;
r31 had none. The flow has no check of its own for such a net. Every other group passed:
setup +0.115 ns at slow and hold +0.055 ns at fast (views, func), drc, lvs and the
``flash_clk`` port skew among them. The project's checks printed "20 passed, 2 failed": the
sign-off, and ``fill-bad`` as on r32. The clock report met every group and class at all three
corners on the final database:

.. list-table::
   :header-rows: 1

   * - item (slow)
     - r31 (min / max, skew)
     - r33
   * - core in func
     - 3.144 max, 0.522
     - 2.494 / 2.985, 0.491
   * - g0 in shift
     - 3.163 max, 0.328
     - 2.490 / 2.874, 0.383
   * - g1 in shift
     - 
     - 2.421 / 2.852, 0.431
   * - g2 in shift
     - 3.208 max, 0.525
     - 2.528 / 2.985, 0.458
   * - g3 in shift
     - 2.622 / 3.271, 0.649 (miss)
     - 2.515 / 2.895, 0.380
   * - g1 falling flops in shift
     - 3.343 / 3.530, 0.187 (miss)
     - 2.856 / 3.051, 0.195
   * - g1 capture registers in shift
     - 
     - 2.854 / 2.909, 0.055

The hold share was 2.26%, the longest scan hop 1,642.9 um (chain 6), and static IR drop at
1.25 times the heavier load 0.616% on VDD and 0.514% on VSS (func). ``--release`` was not run,
since the sign-off failed. Layout, congestion and drop pictures, worst paths and the views'
timing are ``runs/r33_*``; ``runs/signoff.csv`` holds r33's ``--record`` figures.
