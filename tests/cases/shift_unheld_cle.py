#!/usr/bin/env python3
# fa_cle pad driven straight from its launch flop, without the test hold
import re
import sys

netlist_path, target = sys.argv[1:3]
text = open(netlist_path).read()
flop = re.search(r"^\s*sg13g2_sdf\w+\s+(\\u_core/u_flash_phy_a/cle_launch\S* )\s*\((.*?)\);", text, flags=re.M | re.S)
if flop is None:
    sys.exit("no cle_launch scan flop of flash port A in the netlist")
q_net = re.search(r"\.Q\((\\\S+ |[^()\s]+)\s*\)", flop.group(2))
if q_net is None:
    sys.exit(f"{flop.group(1)}has no Q net")
pad = re.search(r"^\s*sg13g2_IOPad\w+\s+\\pad_fa_cle/u_cell\s+\((.*?)\);", text, flags=re.M | re.S)
if pad is None:
    sys.exit("no fa_cle pad in the netlist")
start, end = pad.span(1)
body = re.sub(r"\.c2p\((\\\S+ |[^()\s]+)\s*\)", lambda _: f".c2p({q_net.group(1)})", text[start:end], count=1)
open(target, "w").write(text[:start] + body + text[end:])
print(f"fa_cle pad now driven by {flop.group(1).strip()}")
