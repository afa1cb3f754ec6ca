r20: the last misses at their cause, the burst engine fix, and make signoff from a clean checkout
=================================================================================================

r20 is the layout of ab28f38, built by ``make signoff`` in a fresh clone with build/ empty and
an empty HOME. It carries four changes over r19.

Setup on the flash stop
-----------------------

r19 missed setup at the slow corner by 0.0057 ns on one endpoint, a 3 mm path from
``u_clock_reset/flash_crossing_stop`` to the write logic of the flash B output FIFO. Three ECO
sessions had left it short, and the resizer could not buffer it (RSZ-0075). ``clock_reset`` now
keeps a copy of the register for the core side of each of the four flash FIFOs
(``core_flash_fifo_stop``, 2a62022), set and cleared in the same cycles. On the placed database
of the trial build the copies' input paths had 4.5 ns of slack and the FIFO path 2.2 ns
(placement estimates).

Port skew of the falling-edge registers
---------------------------------------

The flash B falling-edge output registers came 0.60029 ns after the flash clock's mean on r19
(0.6 allowed). Each had an ``sg13g2_inv_1`` of its own behind an ``sg13g2_buf_8`` leaf. The
falling branches now end in ``sg13g2_inv_8`` leaves that do the work of both (2a62022). On r19's
placed tree this took 0.13 to 0.18 ns off those registers at the slow corner (placement
estimates).

Burst engine defect
-------------------

The directed run that was written to settle mutant 100 showed a defect of the original burst
engine: a write payload waiting for a slot kept its task entry across the task's abort and
retire, and a new task in that entry took the block. A directed chip-level test
(``tests/defects``) reproduced it from the pins at 2 of 18 sweep points: the die's block 0x901
was programmed with a failed write's second block, and a one-block read sent three extra data
packets after ``COMPLETE``. The retire check now counts a waiting payload as busy for its
entry, and the fill is denied once the entry no longer holds the payload's write task (da8b639).
The test passes on the fixed engine and fails on the old one, and ``make signoff`` runs both.

Route stage
-----------

The first clean build with the RTL change of 2a62022 stopped in the route stage. After the
repair at global route five gcells were over, and ``repair_antennas`` then rerouted its diodes'
nets in the maze router, single-threaded, for over 30 minutes::

    [WARNING GRT-0115] Global routing finished with congestion.
    [INFO GRT-0015] Inserted 46 diodes.
    #1 grt::FastRouteCore::getOverflow2Dmaze  #5 grt::GlobalRouter::repairAntennas

A rerun of the stage with the incremental route's iteration limit at 5 stopped at the same place.
The stage now leaves the antennas to the antenna stage after the ECO where the incremental route
reports gcells over (ab28f38). On r20 no gcell was over after the repair and the route stage
repaired its antennas as before.

Results
-------

``make signoff`` ran in one piece in a fresh clone of ab28f38 (8 threads, cores 7 to 14):
synthesis to the final GDS, the views, ``signoff run signoff/halesia_uhs2.toml --record`` and the
project checks. The release run, ``signoff run signoff/halesia_uhs2.toml --release``, ran on the
same build in a clone of 1a353e3, which adds only documents, tests and the recorded figures::

    SIGNOFF PASS halesia_uhs2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS halesia_uhs2: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

.. list-table::
   :header-rows: 1

   * - sign-off item
     - r19 (ac252fe)
     - r20 (ab28f38)
   * - setup, func, slow
     - -0.0057 ns, 1 core endpoint
     - +0.120 ns (bank 2 read data)
   * - hold, func, fast
     - met
     - +0.051 ns
   * - setup / hold, shift, slow / fast
     - met
     - +4.93 / +0.052 ns
   * - setup / hold, capture, slow / fast
     - met
     - +1.52 / +0.051 ns
   * - ``flash_clk`` port skew, slow
     - 0.60029 ns (0.6 allowed)
     - met (clocks 87 of 87)
   * - static drop, functional workload
     - 0.42% VDD, 0.38% VSS
     - 0.41% VDD, 0.36% VSS at 128.6 mW
   * - static drop, shift load
     - not run
     - 0.18% VDD, 0.15% VSS at 39.9 mW
   * - DRC, LVS, antenna, electrical
     - pass
     - pass (LVS 25 of 25, electrical 28 of 28)

The route stage's global route had no gcell over before or after its repair, and the antenna
stage needed two rounds. Setup at the slow corner was +0.017 ns on the routed database before
the ECO. The shift load ran as its own configuration (``signoff/halesia_uhs2_shift_load.toml``,
groups power and ir) on the same build.

The project checks printed "18 passed, 1 failed". The clock report still misses at the slow
corner on the falling-edge flops of g0 and g1 in shift (4.05 ns insertion, 0.96 ns skew) and on
the capture registers behind the strobe muxes (5.20 ns). The inverter leaves shortened the
functional flash branches, but in shift these flops still take the test clock's falling edge,
and the strobe muxes' delay cells still sit in the test clock's path. Every other check passed
beside its bad input: the shift simulation through all eight chains with zero delay and with the
fast corner's SDF, the reset X check on the final netlist, hold share 2.39% (1,864 cells),
chain report, pad-side structures, front-end fill, floorplan targets (utilization 51.5%, 62.9%
with repair buffers), views, the mutant proofs and the defect test. ``runs/r20_layout.png`` is
the final GDS with fill hidden and ``runs/r20_congestion.png`` the route stage's global route.

Not checked
-----------

- The clock report misses above are the project's own limit and are not judged by the sign-off.
- The directed run of mutant 100 relied on the burst engine's defect and fails since its fix,
  so mutant 100 is undecided again (``make mutant-run-100``). Mutant 0 of the new draw is caught
  by its own directed run, added after ab28f38 and not part of this build's ``make signoff``.
- The defect test reaches its window at 2 of 18 sweep points, and only with write W in an even
  entry. Other phases of the same hazard were reasoned about, not simulated.
