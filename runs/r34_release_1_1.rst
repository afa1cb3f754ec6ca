r34: the split-net stage, and the release run of release 1.1
============================================================

r33 (``runs/r33_release_1_1.rst``) failed the sign-off's parasitics check on one net,
``net34906``, whose extracted RC network was split in two at every corner. This record gives
the cause as far as it was read, the stage added for it, its trials, and r34.

The split net
-------------

r33's route database was rebuilt on this machine from 28d3d86 (the same flow as c904f2b), at 8
threads, through the route stage. Its extraction (``flow/extract.tcl``, slow) read by
``flow/split_nets.py`` gave the same net as the sign-off and the r30 trial:

.. code-block:: text

   split net34906: 2 pieces: _91850_:A2 _91853_:C _91843_:C _91839_:C _91840_:A2 _91844_:A2 _91849_:C fanout34907:X | _97753_:A2; apart from the driver: _97753_:A2
   nets 66660 split 1

The driver is the repair buffer ``fanout34907`` (``sg13g2_buf_2``), with eight loads (r33's
record said three), and the wire spans 1573.9 to 1590.7 um in x and 2061.8 to 2081.0 um in y. In the SPEF the pin ``_97753_:A2`` (``sg13g2_a21oi_1``, mirrored in
x) has two resistors of its own, to two internal nodes (0.70 fF on the first), and no resistor
joins them to the rest of the net. In the routed wire (DEF of the route database) the path from
that pin runs up on Metal2, along Metal3 and down Metal2 to (1581.60, 2076.90) um, its only
point in common with the rest of the wire, where three Metal2 segments, a Metal3 jog, a Via1
and a Via2 meet. The geometry joins there, and lvs passed on r33, so the wire is whole: the
extraction's ordering of the wire into a tree loses the join at that point. Why it does was not
read further in the extractor.

The stage
---------

``make split-nets`` runs between the antenna and finish stages:

1. extract the antenna stage's database (slow) and list each net whose RC network does not join
   every pin, with the pins apart from the driver's piece (``flow/split_nets.py``);
2. destroy those nets' wires, mark them for the incremental global route (each pin disconnected
   and connected again, so that their guides are made again), and route them in detail
   (``flow/split_nets.tcl``);
3. extract and list again; a second round mirrors the cells of the pins apart in place (the
   site and the cells are symmetric in Y), so that the router reaches those pins at other
   points, and routes every net of those cells again;
4. extract once more. The project check ``split-nets-final`` fails while that list is not
   empty; the flow goes on, so that the sign-off still judges the rest of the layout.

``flow/split_nets.py`` stops (exit 2) on a line that it does not read, a file without a net or a
net without its end. ``make split-nets-bad`` runs it on ``tests/cases/split_net_case.spef``, a
small SPEF written for the check, with one net in two pieces, and passes only when the script fails it and
names the net; it runs in CI and in ``make signoff``.

Trials on the rebuilt route database
------------------------------------

- t36 (rounds 1 and 2 as in the Makefile, 8 threads): round 1 rerouted ``net34906`` in 336 s,
  detailed routing ended with 0 violations, and the next extraction listed no split net among
  66,660; round 2 had nothing to do (3 s), and the last extraction listed none.
- t37 (the mirroring round forced on t36's round-1 output, 7 threads, only to run that branch):
  ``_97753_`` was mirrored from MX to R180, its four nets were rerouted with 0 violations, and
  the extraction listed no split net.

A first run of the stage stopped on its own report line (``dbWire getLength`` gives no number in
Tcl); 9b68a24 reports each rerouted net as routed or unrouted instead, and a first r34 clone of
a55987e was stopped at the route stage for it.

r34 (9b68a24)
-------------

``make signoff`` from a clean clone of 9b68a24 (build/ empty, empty HOME, 8 threads, flow on
cores 0 to 7 and the project's checks on 8 to 14), started at 03:50. Synthesis to GDS took 106
minutes (``logs/times.txt``: route 28, the ECO passes 39, antenna 6, the split-net stage 7,
finish 10), and the whole make 3 hours 18 minutes (to 07:08).

- The split-net stage's first extraction listed ``net34906`` alone (66,877 nets), with the same
  pieces as on the rebuilt route database; round 1 rerouted it (349 s), and the next two
  extractions listed no split net (``nets 66877 split 0``).
- The sign-off printed ``SIGNOFF PASS halesia_uhs2: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record``, parasitics among the passed (3 of 3 items), drc (3,955 s) and lvs
  (25 of 25) too. Its figures equal r33's: setup +0.115 ns at slow, hold +0.055 ns at fast,
  130.11 mW, 58,526 synthesized cells, 1,284,194 um2 of cells; ``--record`` left
  ``runs/signoff.csv`` unchanged.
- The project's checks printed "24 passed, 0 failed", ``fill-bad`` and the two split-net checks
  among them.
- The clock report met every group and class at slow, typical and fast (39 lines, none missed),
  with the figures of r33 at slow: core in func 2.494 / 2.985 ns, 0.491 ns of skew; g0 to g3 in
  shift at most 2.985 ns and 0.458 ns; g1's falling-edge flops 2.856 / 3.051 ns, 0.195 ns.
- Hold share 2.26%; longest scan hop 1,642.9 um (chain 6); static IR drop at 1.25 times the
  heavier load 0.616% on VDD and 0.514% on VSS (func), 0.403% and 0.333% in shift.
- The views' timing (``runs/r34_views_timing.txt``): func +0.115 / +0.133 ns at slow, +2.232 /
  +0.091 ns at typical, +3.254 / +0.055 ns at fast (setup / hold); shift and capture met at every
  corner, hold at least +0.057 ns.

- ``signoff run signoff/halesia_uhs2.toml --release`` on the same build (its own output
  folder, cores 0 to 7, started once the sign-off had ended and while the last project checks
  ran on cores 8 to 14): ``SIGNOFF PASS halesia_uhs2: 30 passed; not applicable: frozen,
  rebuilt, levels, faults``, the record check among the passed.

r34 is release 1.1: SIGNOFF PASS, every project check passed, and ``--release`` passed on its
build. Layout, congestion and drop pictures, worst paths of each mode and corner and the views'
timing are ``runs/r34_*``.
