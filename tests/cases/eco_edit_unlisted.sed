# the ECO edit report with its first removed cell taken out: that cell then stands under [frozen]
# except with no change behind it, and flow/eco_frozen_list.py must fail
0,/^removed /{/^removed /d}
