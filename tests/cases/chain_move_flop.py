# flop 10 of chain 2 moved into chain 5 between flops 29 and 30, in memory
# block and chains (the stitch list) are supplied by chain_report.py --edit

def stitched(path):
    lists = []
    for line in open(path):
        if line.startswith("chain "):
            lists.append([])
        elif line.startswith("  ") and lists:
            lists[-1].append(line.split()[3])
    return lists


def scan_pin(name):
    inst = block.findInst(name)
    if inst is None:
        raise RuntimeError(f"{name} from the chain list is not in the block")
    return inst, inst.findITerm("SCD")


lists = stitched(chains)
if len(lists) < 6 or len(lists[2]) < 12 or len(lists[5]) < 31:
    raise RuntimeError("chains 2 and 5 are too short to move a flop")

moved, moved_scan = scan_pin(lists[2][10])
_, next_scan = scan_pin(lists[2][11])
_, target_scan = scan_pin(lists[5][30])
before_moved = moved_scan.getNet()
before_target = target_scan.getNet()

next_scan.disconnect()
next_scan.connect(before_moved)
moved_scan.disconnect()
moved_scan.connect(before_target)
target_scan.disconnect()
target_scan.connect(moved.findITerm("Q").getNet())
plain = moved.getName().replace("\\", "")
print(f"moved {plain} from chain 2 position 10 to chain 5 position 30")
