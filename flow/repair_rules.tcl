# cells that no repair picks. scan flops stay sg13g2_sdfrbp_1, as the chain checks and the scan
# tests expect. a one-drive buffer on a long net was the cause of most slew misses
# at sign-off, so sg13g2_buf_1 is left out too
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_buf_1}]

# design rule repair keeps a fifth of Liberty's slew and capacitance limits in hand, and cuts
# wires at 1,500 um, near the resizer's own optimum for these buffers (its warning RSZ-0065 puts
# that at about 1,570 um). run r12 cut them at 400 um: die-crossing nets then carried chains of
# buffers that cost about 2 ns at the slow corner. slew and capacitance still cut shorter where
# the driver needs it
set ::repair_design_args {-slew_margin 20 -cap_margin 20 -max_wire_length 1500}
