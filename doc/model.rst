Protocol models
===============

The sequence, retry and credit rules of the link and the task dispatch pipeline are model-checked in
Murphi. ``model/link.m`` holds the link messages between a host and the card, and
``model/dispatch.m`` the dispatch pipeline clock by clock. Both are run by ``make -C model``,
which translates them with rumur, compiles the verifier with ``cc -O2 -mcx16``, runs it on four
threads and fails on any error or on a run longer than five minutes. Build output goes to
``build/model``. The runs are not part of CI.

Link model
----------

The model holds a host and the card joined by two lanes, each a queue of two words that keeps
its order. Data packets are numbered in both directions with 3-bit sequence numbers and a replay
window of four. The receiving side acknowledges with ``ACK`` and asks for a resend with ``NAK``
as given in the halesia-uhs2 interface, section Sequence numbers and retry, and the sending side
goes back to the number in the ``NAK`` and resends the rest of its window unchanged. Any data
packet may arrive with a bad CRC. The host sends ``FCR`` before its first data packet, takes
each ``FCG`` as its limit and sends a new packet only while ``(limit - k)`` is between 1 and
half the modulus. The credit limit of the card is its accepted count plus its reserve count. The
core reserves free slots, and each reservation crosses to the link as one step of the reserve
count. An accepted packet crosses back through the payload FIFO and fills a reserved slot, which
the flash side frees later. The card sends the grant first, then ``ACK`` or ``NAK``, then
packets. An ``FCG`` that arrives at the card or an ``FCR`` that arrives at the host is an error.

Link and core resets are single steps. A link reset clears both lanes, both windows, the
sequence numbers and the grant held by the host, drops the payload FIFO and sets the reserve of
the link to zero. The core then sends its reserved and unfilled slots again as reserve steps. A
core reset frees all slots, drops the payload FIFO and the reserve steps in flight, and sets
the reserve of the link to zero. The sequence numbers are kept.

.. list-table:: Properties of the link model
   :header-rows: 1

   * - property
     - kind
   * - a data packet is accepted only with the next index (checked on a 4-bit index, on which a packet from a previous lap of the sequence numbers would be seen)
     - assertion
   * - a packet reaches the core only into a reserved slot, and the reserve of the link plus the steps and packets in flight equals the core's reserved slots
     - assertion, invariant
   * - the host holds no packet past the limit of the card, except after a core reset until it has a later grant
     - invariant
   * - a grant lowers the limit only after a core reset
     - assertion
   * - an expected packet finds no reserved slot only after a core reset
     - assertion
   * - sequence numbers of each side stay within the window of the other side
     - invariant
   * - from each state the link can return to idle (lanes empty, nothing unacknowledged, no reply pending)
     - liveness
   * - from each state the host can again hold credit for a new packet
     - liveness

Numbers are held relative to the next packet that the receiver expects. On each accept the
whole direction turns back by one instead of the receiver counting up. Because the rules compare
numbers only modulo 8 or 16, this merges states that differ by a rotation and leaves the wrap of
the sequence numbers and of the credit count intact.

Dispatch model
--------------

The model holds the task contexts, the queue order of the queued tasks from oldest to
youngest, the scoreboard of active tasks with their block ranges, and the list of skipped
ranges. The dispatcher is a two-stage pipeline. The read stage fetches the context of the next
task in age order, and in the next clock the check stage compares its range with the
scoreboard and the skipped list. The check stage then dispatches the task, adds its range to
the list, or holds. Each clock a command may arrive with any range, one active task may
retire, and the burst engine may refuse the dispatch.

When a task is accepted, the model records which tasks already held overlap it. A task may
end only after all of those have ended. This is how the model checks that a read sees the
writes before it and that writes to a block land in command order. Reads and writes are not
told apart, because the dispatch rule treats all overlaps alike.

.. list-table:: Properties of the dispatch model
   :header-rows: 1

   * - property
     - kind
   * - a dispatched task overlaps no active task and no older queued task, checked against the true queue and not against the skipped list
     - assertion
   * - a task ends only after all older tasks on its blocks
     - assertion
   * - each tag is in one and only one of free, queue order and scoreboard
     - invariant
   * - no two active tasks overlap
     - invariant
   * - both pipeline stages hold queued tasks, and different ones
     - invariant
   * - from each state each queued task can still be dispatched
     - liveness
   * - no state without a way on
     - deadlock check

Decisions
---------

These points are not fixed by the halesia-uhs2 interface and were settled in the models.

Because the check and the writes of the scoreboard and skipped list take one clock, the next
check already sees them and no bypass is needed. A slot that a retire frees is used from the
next clock, and the retiring task still blocks overlapping tasks in its last clock. A command
takes its tag before a retire in the same clock frees one.

When the check finds an overlap and the skipped list is full, the scan starts again from the
oldest queued task with the list cleared. Holding at that task instead deadlocks, because the
task waits on an older skipped task that is not checked again. The scan also starts again from
the oldest task, with the list cleared, once it has passed the youngest task. A new command
joins the running scan if the read stage has not yet passed the youngest task. A dispatchable
task that meets a full scoreboard or a refusing burst engine holds the check stage and keeps its
place.

The card keeps one pending acknowledge or retry. A later accept replaces it with the newer
``ACK``, and a ``NAK`` replaces a pending ``ACK``. Because ``ACK(n)`` acknowledges everything
before n, the host still sees each accepted packet acknowledged.

An expected data packet with a good CRC that finds no reserved slot is dropped with
``NAK(e)``, each time it arrives and not only once. This happens only after a core reset,
which sets the reserve count of the link to zero and lets the limit fall to the accepted count.
The host can still hold older credit and packets in flight, and resends after a ``NAK`` are
outside the credit check. These packets are therefore asked for again until the core has
reserved slots. For this reason the host must take each ``FCG`` as its limit, including one
that is lower after a core reset.

The reserve steps that the core sends after a link reset count from zero. Slots that hold
blocks are not counted, and packets dropped from the payload FIFO leave their slots reserved.
These slots are therefore granted again.

Left out
--------

The models leave out the following.

- the loss of control symbols and any timer on either side
- packet framing, lengths and the CRC itself
- command, register and response packets on the lanes
- tags, block indices and ``WRITE_READY``
- the latencies
- the flash reset

Because resets are single steps, the stop handshake and the words that the host sends while the
link is down are not modeled. The reserve count crosses as whole steps, with no Gray code. The
dispatch model has no port conflict on the context SRAM, no rejected commands and no resets.
Liveness is checked as "can still be reached" and not under fairness. A schedule that keeps
overtaking a task is therefore not ruled out.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - sizes
     - states
     - rules fired
     - time
   * - ``dispatch``
     - 4 tasks, 3 blocks, scoreboard depth 2, skipped list 1
     - 358,389
     - 2,417,038
     - 38 s
   * - ``link_writes``
     - host to card data only, modulus 8 for the credit count, 2 slots, lanes of 2
     - 365,618
     - 2,605,357
     - 4 s
   * - ``link_reads``
     - card to host data only, the same sizes
     - 721,854
     - 5,221,531
     - 7 s
   * - ``link_both``
     - both directions, the same sizes, no liveness
     - 33,710,394
     - 253,621,104
     - 169 s

Times are wall-clock times. Three tasks are the fewest at which a skipped task
stands between an active task and a younger one, and the fourth task fills the one-entry
skipped list behind a skipped task. Two slots give a limit that can rise while packets are in
flight. A credit modulus of 8 with a half of 4 still wraps within a run and leaves room for
the two slots of credit.

With both data directions in one run, the liveness pass after the search did not end within five
minutes. ``link.m`` is therefore run three times, once with both directions and without the
liveness properties, and twice with one data direction off and with them. The runs with one
direction still carry the control symbols of both directions on the same lanes, but the liveness
properties are not checked where data packets of both directions compete for a lane.

The ``broken`` target applies each patch in ``tests/cases`` to a copy of its model and
requires the check to fail with a trace.

.. list-table:: Broken variants
   :header-rows: 1

   * - variant
     - what is broken
     - caught by
   * - ``model_dispatch_no_older_check``
     - the check stage ignores the skipped list
     - dispatch passes an older queued task
   * - ``model_dispatch_full_list_passes``
     - with the list full, an overlapping task is passed over without being recorded
     - dispatch passes an older queued task
   * - ``model_dispatch_full_list_holds``
     - with the list full, the check stage holds at the overlapping task
     - deadlock
   * - ``model_link_reset_rebuilds_filled_slots``
     - after a link reset the link counts filled slots as reserve
     - reserve accounting
   * - ``model_link_core_reset_keeps_reserve``
     - a core reset leaves the reserve count of the link
     - reserve accounting
