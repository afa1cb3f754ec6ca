# rx_ctl misspelt in the tester's input delays
s/rx_data\[\*\] rx_ctl fa_dq/rx_data[*] rx_ctrl fa_dq/
