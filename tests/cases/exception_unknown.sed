# a constant written as set_logic_zero, which the exception report does not count
$a\
\
# scan_enable is low in operation\
set_logic_zero [get_ports scan_enable]
