# the ECO edit report without the new register's line: the register is then a new cell of the
# final database with no reason, and flow/eco_cell_list.py must fail
/^register .*: clock, reset and scan enable of /d
