# a bound on a link to flash crossing, which the design does not have: the two domains meet only
# through the core
$a\
\
# link to flash words, bounded to one core period\
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks flash_clk]
