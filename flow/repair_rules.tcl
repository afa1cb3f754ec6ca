# cells that no repair picks. scan flops stay sg13g2_sdfrbp_1, as the chain checks and the scan
# tests expect. a one-drive buffer on a long net was the cause of most slew misses
# at sign-off, so sg13g2_buf_1 is left out too
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_buf_1}]

# design rule repair keeps a fifth of Liberty's slew and capacitance limits in hand, and cuts
# wires at 400 um: at the slow corner's fitted wire RC such a wire loads its driver with about
# 105 fF and adds 0.03 ns of its own delay
set ::repair_design_args {-slew_margin 20 -cap_margin 20 -max_wire_length 400}
