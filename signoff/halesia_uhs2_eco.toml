include = ["signoff/halesia_uhs2.limits.toml", "signoff/halesia_uhs2.common.toml"]
name = "halesia_uhs2-eco"

# release 1.2: the release 1.1 layout with the write-protection change of the patches in eco/
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/eco_final.odb"
gds = "build/eco/flow/eco_final.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# except: the start cells that the patch leaves with no load, removed, and the new STATUS bit 7
# register, a new sink of the core clock tree. flow/eco_frozen_list.py (make eco-frozen-list)
# checks that this list equals what flow/eco_edit.py reports as removed and added.
except = [
  # the register block's CONTROL, STATUS and response logic that the patch replaces: gates
  # whose every load moved to the new gates
  "_48830_", "_91070_", "_91071_", "_96514_", "_96516_", "_96517_",
  "_97722_", "_97724_", "_97725_", "_97726_", "_97727_", "_97728_", "_97730_",
  "_97836_", "_97837_", "_97838_", "_97839_", "_97840_", "_97841_", "_97842_",
  "_97843_", "_97844_", "_97845_",
  # repair buffers (wire and max-length buffers of the base's repair) on nets of those gates,
  # left with no load once the gates went
  "max_length41652", "wire41651", "wire41653", "wire41654", "wire41655", "wire44999",
  "wire45010", "wire45594", "wire48487", "wire48488", "wire48679", "wire48680", "wire48681",
  "wire48752", "wire48753", "wire48913", "wire49070",
  # the new STATUS bit 7 register: a new sink on the leaf clock net of held_low_byte[2]
  "u_core.u_reg_access.status[7]$_DFF_PN0_",
]
reason = "a functional ECO on the release 1.1 database (write protection from reset, STATUS bit 7): new cells in free sites and every start cell locked; the listed start cells are removed because the patch leaves them with no load, and the new register is a new clock-tree sink"

# the ECO's own targets (specification, section Release 1.2 ECO), on the frozen check's figures
[[goal]]
figure = "cells_added"
max = 100
[[goal]]
figure = "cells_removed"
max = 60
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 400
