# wire rc is fitted to extraction of a routed layout, because the kit's values read long nets
# 2 to 4 ns fast. capacitance is 12% up at the slow corner and 12% down at the fast one, as in
# the sign-off extraction
set grt_detour [expr {[info exists ::env(GRT_DETOUR)] ? $::env(GRT_DETOUR) : 1.05}]
foreach corner [sta::scenes] {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]

  # global route, per um of guide. guides are stretched for the detailed router's detours, because
  # unstretched the worst endpoints read 0.7 ns optimistic and at 1.15 they read 0.4 ns pessimistic
  foreach {layer capacitance} {Metal1 1.50e-4 Metal2 1.44e-4 Metal3 1.56e-4 Metal4 1.52e-4 Metal5 1.91e-4} {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {0.44e-3 * $grt_detour}] \
      -capacitance [expr {$capacitance * $scale * $grt_detour}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20.0e-3
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0e-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 2.2e-3

  # placement, per um of Steiner tree with vias and detours
  set_wire_rc -corner $corner -signal -resistance 1.2e-3 -capacitance [expr {2.35e-4 * $scale}]

  # clock nets are long and run straight with few vias, so the signal values above read them slow
  # and compress the tree's spread: on the trial of 4f31e06 (runs/trial_4f31e06.rst) the shift
  # groups' pins read 0.27 to 0.34 ns late against the extraction of the routed tree, with a
  # deviation of 0.08 to 0.11 ns, and g1 read 0.302 ns of skew where it had 0.511. these values,
  # fitted on the same tree, read the groups 0.023 ns early to 0.027 ns late, with a deviation
  # of 0.04 to 0.06 ns, and the core tree in func 0.636 ns against an extracted 0.610
  set_wire_rc -corner $corner -clock -resistance 0.5e-3 -capacitance [expr {1.9e-4 * $scale}]
}
