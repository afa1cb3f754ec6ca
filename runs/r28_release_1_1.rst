r24 to r28: last ECO passes, the link stop at a fill grant, detoured nets
==========================================================================

This series carries the misses of the r23 trial (``runs/r23_falling_branches.rst``) into the
ECO stage, and one RTL fix found by a new test of the burst engine.

- ``Makefile``, ``flow/eco.tcl``: the last ECO passes are func hold at fast, capture hold at
  fast, and three func passes at slow, the first with a 0.1 ns setup margin and the other two
  standing down where their extraction meets setup and hold (c3cc965, 6f531eb).
- ``rtl/burst_engine.v``: a fill grant applied in the first cycle of a link stop is dropped
  (965aed1), with ``make link-stop-test`` in CI and in the sign-off steps.
- ``flow/eco.tcl``: each repairing pass puts an ``sg13g2_buf_8`` beside the driver of a net
  that the router took far around on a failing path (e410276, a768a7f).

ECO passes on the r23 trial
---------------------------

The r23 trial's build was continued from its ECO database with the new last passes (4 threads,
not a clean checkout). The capture pass found 6 hold endpoints at fast (-0.098 ns before) and
inserted 6 buffers. The first slow pass read -0.038 ns, repaired to +0.106 ns, and its reroute
left +0.040 ns. The second slow pass, which then repaired to its 0.05 ns margin, left -0.052 ns
after its own reroute (two cells resized, six wire buffers from ``repair_design``). On that final
database ``signoff run --only slack,clocks,electrical,sdc``:

.. list-table::
   :header-rows: 1

   * - check
     - r23 trial
     - continued
   * - slack
     - 54 of 57
     - 56 of 57
   * - setup, func, slow
     - -0.0506 ns
     - -0.0502 ns (``send_state[2]`` to ``u_fifo_transmit/storage[1][9]``, 3 endpoints)
   * - hold, capture, fast
     - -0.0976 ns
     - +0.0513 ns
   * - clocks, electrical, sdc
     - pass
     - pass (63, 28 and 31 items)

The flow's own extraction of the final database read -0.0502 ns too, with the platform's cut
resistances and with the kit's (Via1 to Via4 20 ohm against 2.0 ohm in the databases), so the
cut values are not the cause, and a change that set them was withdrawn. The ECO output
itself read -0.052 ns, so the loss came from the second slow pass's reroute and not from the
antenna or finish stages. A second slow pass that stands down where its extraction is met
changed nothing on the same input (+0.040 ns).

Link stop at a fill grant
-------------------------

``make link-stop-test`` drives the burst engine alone, with the clock and reset sequencer
raising the stop through a link soft reset, and sweeps the stop's first cycle from three cycles
before to three after the cycle in which the fill grant of block 0 or block 1 is applied. It
checks that no slot is left filling, that every task ends with its error response, that one
response and one retire come for each task, that no port takes a transfer during the stop, and
that 32 slots are free at the end.

.. list-table::
   :header-rows: 1

   * - engine
     - points failed
     - at the end
   * - 24338d6
     - 2 of 14 (offset 0, both blocks)
     - slot 17 (block 0) or slot 2 (block 1) filling, ``slots_free`` 31
   * - 965aed1
     - 0 of 14
     - every slot free
   * - without the stop's release of its filling slot
     - 8 of 14 (every point past the grant)
     - bad input, fails as it must

The stop marked the slot for release in the cycle in which the grant marked it filling, the
slot table takes the fill first, and the payload had left its body, so nothing freed the slot
and the entry's check stayed busy. With the fix, the sign-off's bench, coverage and mutants
passed with the same five survivors (0, 7, 15, 97, 100), and the reset check, the defect test
and the mutant proofs passed.

Clean runs
----------

- r24 (c3cc965): stopped by hand at the route stage for the RTL fix. Up to the route stage
  its reports equalled the r23 trial's.
- r25 (965aed1): global route -4.414 ns before repair, -0.460 ns after the first round and
  -2.896 ns after the second, when the rounds stopped for want of gain (hold -0.566 ns slow,
  -0.609 ns fast). The ECO's first func pass read -2.067 ns on extracted wires and the slow pass
  -0.883 ns, which no repair changed: ``_11453_``, whose two pins lie 269 um apart, was routed
  into 0.57 pF on an ``sg13g2_a22oi_1``, which has no larger size (FLW-0143), and
  ``repair_timing`` could not buffer it. Stopped in the ECO stage.
- r26 (6f531eb): stopped at the route stage, whose result equals r25's, for the same net.
- r27 (e410276): the ECO routed detoured nets on failing paths again. On r25's ECO database
  the net came back at 570 fF and -0.858 ns, so r27 was stopped at the route stage.
- r28 (a768a7f): a buffer beside the driver. On r25's ECO database the pass found the one net,
  and the next extraction read -0.121 ns (was -0.883 ns).

r28
---

``make signoff`` of a clean clone of a768a7f (build/ empty, empty HOME, 8 threads).

Synthesis to GDS took 99 minutes (stage times in ``logs/times.txt``: route 27, ECO 53,
antenna 5, finish 7). The route stage equalled r25's: -4.414 ns before repair, -0.460 ns after
the first round, -2.896 ns after the second, which the stage kept, and 36 gcells over. The ECO
passes read, on their own extractions at slow:

.. list-table::
   :header-rows: 1

   * - pass
     - setup before (ns)
     - hold before (ns)
     - changes
   * - func, slow and fast
     - -2.067
     - -0.333 / -0.417
     - ``_11453_`` buffered beside its driver, 4 drivers sized up, 214 nets rerouted
   * - shift, slow and fast
     - +6.173
     - -0.628 / -0.665
     - hold repair
   * - func, slow (interface)
     - -0.109
     - -0.191 (``fa_dq[3]``)
     - 8 pad delay cells, 29 nets
   * - last, fast
     - +3.223
     - +0.049
     - 4 nets
   * - last, capture, fast
     - +4.150
     - -0.152
     - 12 nets
   * - last, slow, 0.1 ns margin
     - -0.085
     - +0.170
     - 3 wire buffers, 16 cells resized, 29 nets
   * - last, slow 2
     - -0.180
     - +0.170
     - 3 wire buffers, 7 cells resized, 13 nets
   * - last, slow 3
     - -0.266
     - +0.170
     - 1 wire buffer, 2 cells resized, 4 nets

Each of the last three slow passes added one ``sg13g2_buf_16`` (``wire49806``, ``wire49809``,
``wire49810``) on the wire from ``bank2`` ``A_DOUT[14]`` to ``a_read_data[78]``, which already held
nine, and ``repair_timing`` then reached only -0.095, -0.126 and -0.200 ns on that endpoint.

The sign-off, ``signoff run signoff/halesia_uhs2.toml --record`` (lines of its log):

    FAIL  slack        56 of 57 items passed
            fail setup/func/slow_1p08V_125C: -0.33801 ns (at least 0), u_core/u_buffer_banks/bank2/u_macro/A_DOUT[14] to u_core/u_buffer_banks/a_read_data[78]$_DFF_PN0_/D; 3 of 10222 endpoints miss, by 0.4745 ns in all
    FAIL  clocks       61 of 63 items passed
            fail port_skew/func/slow_1p08V_125C/flash_clk: 0.85486 ns (at most 0.6), u_core/u_flash_phy_a/dq_rising[1]$_DFF_PN0_/CLK at 4.641, mean 3.787; 3 of 46 port registers over
            fail port_skew/func/typ_1p20V_25C/flash_clk: 0.68063 ns (at most 0.6), u_core/u_flash_phy_a/dq_rising[1]$_DFF_PN0_/CLK at 3.167, mean 2.486; 3 of 46 port registers over

Every other mode and corner met setup and hold (``runs/r28_worst_paths.txt``; hold +0.051 ns in
capture and func at fast, the capture hold of the r23 trial included), and electrical, sdc,
crossings, lvs, ir and the function groups passed. The clock path of ``dq_rising[1]`` on the
sign-off's slow SPEF runs through ``flash_trunk_g0_a_east_2_net_l1_1333`` (``sg13g2_buf_16``),
whose net was routed into 0.597 pF, so the ``sg13g2_buf_8`` behind it takes 1.024 ns. The same
leaf sets the clock report's g0 miss in shift (3.826 ns, skew 1.154 ns at slow); g2 misses at
3.502 ns and 0.980 ns on its flash registers. The detour follows from the congestion round the
bank channels and the column gap (``runs/r28_congestion.png``), which the second repair round at
global route made worse. Four buffers that the ECO's design rule repair put on the ``flash_clk``
source wire (``wire49748`` to ``wire49753``) lie on the common path and do not change the skew.

After r28
---------

The last three slow passes now run design rule repair without the 400 um wire limit and
``repair_timing`` without buffer removal, whose unbuffering move crashed (signal 11 in
``stitchTrees``) on r28's last-capture database once no new buffer stood on the bank2 wire.
Continued from that database (3 threads, not a clean run), the first slow pass repaired to
-0.040 ns and its reroute left -0.047 ns (r28: -0.180 ns), and the second repaired to -0.044 ns
with two nets rerouted. The third pass and the sign-off were not run on the trial before the end
of the session. The bank2 read path is then at its limit: 6.975 ns of SRAM access at slow and
about 1.4 ns of buffered wire to a register placed far from the bank, which only placement can
shorten. The route stage still keeps a repair round that made setup worse, and the ECO does not touch clock
nets, so the detoured clock leaf stays open.
