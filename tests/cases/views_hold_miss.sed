# a views timing summary with a hold miss at func fast: flow/eco_slack_table.py must fail it
/^mode func corner fast$/,/^hold_wns_ns/s/^hold_wns_ns .*/hold_wns_ns -0.012/
