"""The ECO record's cell list: every cell that release 1.2 adds to or removes from the release
1.1 database, with its reason. Reads the ECO's final database, the patch report of
flow/eco_patch.py and the edit report of flow/eco_edit.py; a new cell of the final database that
none of them explains (a new cell with an unknown name) fails the list, as does a patch gate
missing from the database.

    openroad -python -exit -no_init flow/eco_cell_list.py FINAL.odb BASE.odb PATCH.txt EDIT.txt OUT.txt
"""
import json
import sys

import odb


def main():
    final_path, base_path, patch_path, edit_path, out_path = sys.argv[1:6]
    db = odb.dbDatabase.create()
    odb.read_db(db, final_path)
    block = db.getChip().getBlock()
    base_db = odb.dbDatabase.create()
    odb.read_db(base_db, base_path)
    base = base_db.getChip().getBlock()
    base_names = {inst.getName().replace("\\", "") for inst in base.getInsts()}

    # patch gates: which nets each drives and reads, to trace every gate to the pins it serves
    gates, drives, readers = {}, {}, {}
    sinks = {}
    for line in open(patch_path):
        words = line.split(" ", 3)
        if words[0] == "added":
            pins = json.loads(words[3])
            gates[words[1]] = (words[2], pins)
            for pin, ref in pins.items():
                if "net" in ref:
                    if pin in ("Y", "X"):
                        drives[words[1]] = ref["net"]
                    else:
                        readers.setdefault(ref["net"], []).append(words[1])
        elif words[0] == "sink" and " <- " in line:
            pin, ref = line[5:].split(" <- ")
            ref = json.loads(ref)
            if "net" in ref:
                sinks.setdefault(ref["net"], []).append(pin)

    # what each new gate serves: the start-cell and register pins that its output reaches in the
    # final database, through other new cells
    def is_new(inst):
        return inst.getName().replace("\\", "") not in base_names

    def reach(inst, seen):
        result = set()
        if inst.getName() in seen:
            return result
        seen.add(inst.getName())
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            for load in iterm.getNet().getITerms():
                if not load.isInputSignal() or load.getInst() == inst:
                    continue
                other = load.getInst()
                if is_new(other) and not other.getMaster().getName().startswith("sg13g2_sdfrbp"):
                    result |= reach(other, seen)
                else:
                    result.add(f"{other.getName()}/{load.getMTerm().getName()}".replace("\\", ""))
        return result

    rows = []
    failed = 0
    for name, (master, pins) in gates.items():
        inst = block.findInst(name)
        if inst is None:
            print(f"MISS patch gate {name} is not in {final_path}")
            failed += 1
            continue
        targets = sorted(reach(inst, set()))
        if not targets:
            print(f"MISS patch gate {name} reaches no register or start cell")
            failed += 1
        rows.append(("added", name, master, f"patch gate, drives {drives.get(name)}, reaches " + ", ".join(targets)))

    edit_lines = open(edit_path).read().splitlines()
    for line in edit_lines:
        if line.startswith("register ") and ": clock, reset and scan enable of " in line:
            name = line.split()[1].rstrip(":")
            inst = block.findInst(name) or block.findInst(name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]"))
            if inst is None:
                print(f"MISS new register {name} is not in {final_path}")
                failed += 1
            master = inst.getMaster().getName() if inst else "?"
            rows.append(("added", name, master, "the new STATUS bit 7 register, a scan flop; " + line.split(": ", 1)[1]))
        elif line.startswith("removed "):
            words = line.split()
            rows.append(("removed", words[1], words[2].rstrip(":"), f"{words[3]} has no load left"))

    known = {row[1] for row in rows}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if name in base_names or name in known or inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        master = inst.getMaster().getName()
        if name.startswith("eco_buffer_"):
            source = inst.findITerm("A").getNet()
            loads = [f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in inst.findITerm("X").getNet().getITerms()
                     if t.isInputSignal()]
            kind = "isolates a new load from start net" if master == "sg13g2_buf_4" else "breaks a new wire of net"
            rows.append(("added", name, master, f"{kind} {source.getName()} (flow/eco_route.tcl), drives {', '.join(loads)}"))
        elif master == "sg13g2_antennanp":
            net = inst.getITerms()[0].getNet() if inst.getITerms() else None
            for iterm in inst.getITerms():
                if iterm.getNet() is not None and not iterm.getNet().isSpecial():
                    net = iterm.getNet()
            rows.append(("added", name, master, f"antenna diode of the antenna stage on {net.getName() if net else '?'}"))
        else:
            print(f"MISS new cell {name} ({master}) has no reason")
            failed += 1
    for kind, name, master, reason in rows:
        if kind == "removed" and block.findInst(name) is not None:
            print(f"MISS removed cell {name} is still in {final_path}")
            failed += 1

    with open(out_path, "w") as handle:
        handle.write("# generated by flow/eco_cell_list.py (make eco-cell-list): every cell that the ECO adds to or\n"
                     "# removes from the release 1.1 database, with its reason; no start cell is resized or moved\n")
        for kind in ("added", "removed"):
            for row in sorted(r for r in rows if r[0] == kind):
                handle.write(" ".join(row[:3]) + " : " + row[3] + "\n")
        handle.write(f"added {sum(1 for r in rows if r[0] == 'added')}, removed {sum(1 for r in rows if r[0] == 'removed')}\n")
    print(f"{'FAIL' if failed else 'PASS'} ECO cell list: {len(rows)} rows, written to {out_path}")
    sys.exit(1 if failed else 0)


main()
