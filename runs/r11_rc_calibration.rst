r11: wire RC calibration
========================

Before r11 every stage estimated wires with the kit's correlated layer values, and the route stage
repaired on those estimates. On the routed r10 database (flow at 9058f1c) the slow corner read
-0.58 ns of setup with placement estimates and -0.49 ns with global-route estimates, where the
extracted wires gave -2.59 ns and a total negative slack of -941 ns. The comparison below was
made on that database with ``make rc-calibration RC_DB=build/flow2/route.odb`` (``flow/rc_calibration.tcl``,
``flow/rc_lengths.py``, ``flow/rc_fit.py``, ``flow/rc_compare.py`` and ``flow/slack_compare.py``),
first with the kit's file (``RC_FILE=$(PLATFORM_VIEWS)/setRC.tcl``) and then with the fitted
``flow/rc.tcl``. Extraction is as at sign-off: the kit's OpenRCX rules with 20 ohm vias, and 12% more
capacitance at the slow corner.

Cause
-----

The kit's values put Metal5 at 0.086 fF/um, less than half of what extraction gives, and the long
nets run mostly on Metal4 and Metal5 (the worst net, 3.6 mm, has 2.1 mm on Metal5). They also
give wire resistance of 0.6 to 2.5 ohm/um against an extracted 0.44 ohm/um, and vias 2 ohm
against 20. Neither kind of estimate had the slow corner's 12% of capacitance. Routed wires were
1.25 to 1.39 times their Steiner length on nets of 100 um and more. The long nets were therefore
estimated at half to two thirds of their capacitance, and repair left one-drive buffers on them.

Fit
---

A least-squares fit over 2,751 routed nets (the 1,500 with the largest capacitance and 1,500 of
the rest) of extracted capacitance and resistance against the routed length on each layer and
the via count gave these nominal values. The median error of the fitted capacitance is 10% a net.

.. list-table::
   :header-rows: 1

   * - layer
     - routed length (mm)
     - fitted C (fF/um)
     - kit C (fF/um)
     - fitted R (ohm/um)
     - kit R (ohm/um)
   * - Metal2
     - 146
     - 0.144
     - 0.169
     - 0.44
     - 2.54
   * - Metal3
     - 312
     - 0.156
     - 0.183
     - 0.44
     - 1.54
   * - Metal4
     - 408
     - 0.152
     - 0.166
     - 0.44
     - 0.63
   * - Metal5
     - 635
     - 0.191
     - 0.086
     - 0.44
     - 0.68
   * - via
     - 
     - 0.66 fF each
     - 
     - 20 ohm
     - 2 ohm

Placement estimates use one value per um of Steiner length, with vias and detours in it: 0.235
fF/um and 1.2 ohm/um nominal (the kit's 0.173 and 2.07). ``flow/rc.tcl`` sets both kinds for
each loaded corner, with the capacitance scaled by 1.12 at slow and 0.88 at fast, and every stage
and the clock report read it.

Result
------

Ratios of estimated to extracted totals over the 100 nets with the largest extracted R times C
(92 of them named alike in both files) and over the 22,128 nets above 5 fF:

.. list-table::
   :header-rows: 1

   * - estimate
     - C, worst nets
     - R, worst nets
     - C, all nets
     - R, all nets
     - WNS (ns)
     - slack error at the 100 worst endpoints (ns)
   * - kit, placement
     - 0.48
     - 1.45
     - 0.79
     - 0.91
     - -0.58
     - +2.77 mean (32 in common)
   * - kit, global route
     - 0.65
     - 1.20
     - 0.89
     - 0.89
     - -0.49
     - +2.50 mean (48 in common)
   * - fitted, placement
     - 0.74
     - 0.90
     - 1.21
     - 0.82
     - -3.40
     - +0.35 mean, -0.89 to +6.33
   * - fitted, global route
     - 0.98
     - 1.02
     - 1.01
     - 1.16
     - -2.67
     - +0.72 mean, -0.35 to +1.12
   * - fitted, global route, guides stretched 1.05 (as committed)
     - 1.02
     - 1.05
     - 1.06
     - 1.17
     - -3.12
     - +0.36 mean, -0.80 to +0.72
   * - fitted, global route, guides stretched 1.15
     - 1.12
     - 1.10
     - 1.16
     - 1.19
     - -4.00
     - -0.37 mean, -1.68 to 0.00

Extracted: WNS -2.59 ns. With the fitted values the global-route estimate agrees with extraction
within 3% in capacitance and resistance on the worst nets, and its worst slack within 0.08 ns.
Endpoint slacks still read 0.7 ns optimistic on average, about 7% of the 10 ns paths. The guide
lengths are stretched by 1.05 in ``flow/rc.tcl``, between the two points measured first; measured
afterwards with ``make rc-calibration`` as committed, it reads the worst endpoints 0.36 ns
optimistic on average (about 4% of the paths) and the worst slack 0.53 ns pessimistic. The placement estimate stays pessimistic on the worst
path and spreads widely by endpoint, so placement results are judged at global route.

Not done: the fit has not been repeated on a layout built with these values (r11 onwards), and
the fast corner was not compared.
