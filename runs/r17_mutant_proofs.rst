r17: formal checks of the surviving mutants
===========================================

The r11 record argued that mutants 15, 97 and 100 of the sign-off's mutant run are equivalent to
the RTL. Each is now a patch in ``tests/cases`` and a proof in ``tests/mutant_proofs``, run by
``make -f Makefile -f tests/mutant_proofs/proofs.mk mutant-proofs`` (82 s on two cores). Every
proof is an induction on the equality of same-named signals in the original and the mutated
design: the base case is a 2-step bounded check from reset (SymbiYosys), and the step is Yosys's
``equiv_simple`` and ``equiv_induct`` with ``equiv_status -assert``. Reset is low in the first
step, and ``async2sync`` gives each step a clock edge.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 97
     - ``spare_available`` not reset (``burst_engine.v``)
     - proved equivalent at ``burst_engine``'s ports, 3,993 signal pairs. A second proof with the
       reset kept asynchronous (``clk2fflogic``, target ``mutant-proof-97-async``) ended in 213 s
       when it was written and was not run again for this record
   * - 15
     - ``~at_limit`` stuck at 1 in ``offer`` (``task_dispatch.v``)
     - not equivalent at ``task_dispatch``'s ports (``dispatch_valid`` differs at the limit), and
       proved equivalent on ``task_dispatch``, ``task_scoreboard`` and ``burst_engine`` together
       in functional mode, given a lemma of the original (the engine is never ready with 8 tasks
       dispatched), which is proved by induction under one assumption: a dispatched tag is not
       held by a task still in the engine. That assumption comes from ``task_queue`` and is not
       proved; the induction with ``task_queue`` included did not end in 40 minutes
   * - 100
     - ``ISSUE_LOOKUP`` match inverted for ``issue_index`` (``burst_engine.v``)
     - undecided. The step holds given a lemma that a grant applies only to a free slot, but
       that lemma was not proved (a 3-cycle induction with about 25 invariants still failed, and
       PDR gave no result in 20 minutes). A bounded check found no difference through 13
       cycles. The r11 argument rests on the same lemma. With free flash-answer inputs a stray
       answer might make a free slot ready, and no such trace was built
   * - 96 (bad case)
     - ``port_head + 4'd1`` made ``+ 4'd0``, which the bench catches
     - the step fails, as it must: ``ERROR: Found 8 unproven $equiv cells in 'equiv_status -assert'``

So mutant 97 is settled, 15 rests on an unproved fact of the task queue, and 100 stays open. The
target is not in CI and not yet in ``make signoff``.
