r11: bench, survivors of r06
============================

The interface chapter now gives two levels that it left open. ``wp_n`` is low while the flash
domain is in reset (by ``rst_n`` or by a flash reset) and follows ``CONTROL`` bit 0 again by the
time the ports are back. Before the chains are stitched, ``fa_dq[7:4]`` and ``fb_dq[7:4]`` are
driven low in test mode, and after stitching they are low once zeros have been shifted through
the longest chain. It also says that register accesses are answered in order and that answers
of other kinds have no fixed order. The bench checks ``wp_n`` low with ``rst_n`` low and at the
strobe edges of a flash reset, and ``wp_n`` back at ``CONTROL`` bit 0 64 link cycles after the
``EOP`` of the ``RESET`` write (``reset_flash``). It also shifts zeros for 1250 shift cycles in
test mode and then checks the scan outputs low (``power``). Each new check failed once on a bad
input: mutant 8, mutant 28, and two copies of ``flash_phy.v`` outside the repository (``wp_n``
reset high, and ``wp_n`` stuck low).

The run was ``taskset -c 11-13 signoff run signoff/halesia_uhs2.toml --only
lock,design,bench,coverage,mutants --out build/tb-dev/run1 -j 3``::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed       lines 97.517 %, branches 96.587 %
    PASS  mutants      2 of 2 items passed       28 of 30 all, 18 of 20 control

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - now
   * - mutants, all
     - 26 of 30
     - 28 of 30
   * - mutants, control
     - 18 of 20
     - 18 of 20
   * - lines, branches
     - 97.5 %, 96.4 %
     - 97.5 %, 96.6 %
   * - twelve runs on one core (budget 18 s)
     - about 16 s
     - 14.8 s wall, 14.4 s CPU
   * - ``power`` run, simulated time
     - 105 us
     - 149 us

Mutants 8 (constant on ``dq[4]`` in test mode) and 28 (flash soft reset never asserted) are
now caught. Four survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - 7, ``reg_access.v``, response arbiter turn inverted
     - Only the order of answers from different sources changes, and every answer still leaves.
       The interface leaves that order free, so no test at the pins may fail on it.
   * - 15, ``task_dispatch.v``, dispatch limit always open
     - Equivalent. The burst engine's table has ``SCOREBOARD_DEPTH`` entries. An entry is set at
       the dispatch handshake, in the same edge that raises ``tasks_dispatched``, and is cleared
       one edge before ``retire_valid`` lowers the count, so the count is always the number of
       valid entries plus one retire still in flight. ``dispatch_ready`` needs a free entry in
       the previous cycle and no take in it (``dispatch_hold``), so it is low in every cycle
       in which ``tasks_dispatched`` equals the limit, and the open offer is never taken.
   * - 97, ``burst_engine.v``, ``spare_available`` not reset
     - Equivalent. The register is loaded every clock from ``count_unheld > reserve_seen``,
       and both are held at their reset values (32 and 0) in the same reset, so any clock edge
       in reset loads 1, the reset value. Without such an edge, ``reserve_make`` and
       ``read_grant`` are still gated by ``reserve_wanted`` and ``prefetch_candidate``, both
       reset to 0, at the first edge after reset. The register is used nowhere else.
   * - 100, ``burst_engine.v``, issue lookup state match inverted
     - Equivalent. ``issue_index`` is then loaded in the clock after the lookup from the same
       ``issue_slot``, and is read only in ``ISSUE_ADDRESS`` after a lookup that saw the slot
       ``SLOT_QUEUED``. A slot's index is written only when the slot is granted, and a grant
       applies one clock after a turn that picked the slot from the free slots, so the slot is
       free at that edge. An index that was queued at the lookup therefore cannot change by the
       next clock.

The first hint for mutant 15 was a case where the burst engine's eight entries do not limit
dispatch. There is no such case: both counts move in step, as shown above.

Two weaknesses were checked against the requirements, which say nothing on either. The
interface chapter settles both. A read's ``COMPLETE`` follows its last data packet, and a later
retry still replays the packets (``link``: three packets unacknowledged after ``COMPLETE`` and
all three resent, pass). A fifth outstanding request "may be dropped", so answering some is
allowed (``link``: 4 of 12 back-to-back register writes refused, ``----aaaarrrr``, pass). No
new test was needed, and no failing test was added.

The proofs of mutants 15, 97 and 100 are arguments from the RTL and were not run through a
formal tool. The gatesim check was not run, so the zero shift and the ``wp_n`` checks have not
been run on the synthesized or stitched netlist. Mutant 5 hung in ``read``, which counts as
caught, on a machine shared with other jobs. By hand it fails at the watchdog.
