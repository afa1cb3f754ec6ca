include = ["signoff/halesia_uhs2.limits.toml", "signoff/halesia_uhs2.toml"]
name = "halesia_uhs2-shift_load"

# shift load for power and ir drop
# the bench shifts random bits through every chain at the 80 MHz test clock, so each scan flop toggles on about
# half of its shift cycles. the window leaves out the first 1250 shift cycles, which fill the chains
[power]
mode = "shift"
# the power check appends design.json's first period (+period_ns=8.695) in this mode too, and the bench reads
# the first +period_ns it is given, so the test clock is set here
workload = "+test=shift_load +period_ns=12.5"
from_ns = "shift_load_from_ns"
to_ns = "shift_load_to_ns"
