include = ["signoff/lirone_pri.limits.toml", "signoff/lirone_pri.common.toml"]
design = "build/eco/src/design.json"
name = "lirone_pri_spares"

# release 1.1's function, so its patched design and reference netlist
[files]
synth = "build/eco/flow/results/asap7/lirone_pri/base/1_synth.v"
odb = "build/spares/final/lirone_pri.odb"
gds = "build/spares/final/lirone_pri.gds"

# release 1.1's final database is the start of the spare ECO
[frozen]
start = "build/eco/final/lirone_pri.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_g*"]
reason = "the 36 spare groups are the only new cells: 13 cells each, every input on the group's own tie net spare_gNN_tie, every output open, placed in free sites with every release 1.1 cell locked"

# 36 groups of 13 cells, bound at twice that
[[goal]]
figure = "cells_added"
max = 936

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 36 tie nets and the held nets that routing them frees, bound at twice the tie nets
[[goal]]
figure = "nets_rerouted"
max = 72

# the spare check, with a spare input moved off its group's tie net
[[fault]]
name = "spares_bad_tie"
build = "cd build/spares/root && FAULT=bad_spare openroad -no_init -exit scripts/plant_fault.tcl"
command = "cd build/spares/root && openroad -no_init -exit scripts/check_spares.tcl"
says = "is off its tie net"
needs = ["build/spares/final/lirone_pri.odb"]
release = true

# the floorplan and scan check, with a spare flop's D on a function net (R24)
[[fault]]
name = "spares_floorplan_spare_flop"
build = "cd build/spares/root && FAULT=spare_flop_function_d openroad -no_init -exit scripts/plant_fault.tcl"
command = "cd build/spares/root && openroad -no_init -exit scripts/check_floorplan.tcl"
says = "scan flops are on no chain"
needs = ["build/spares/stages/s3_tie.odb", "build/eco/flow/results/asap7/lirone_pri/base/1_synth.v"]
release = true

# release 1.1's own checks in the spares' root, whose build/flow folders are release 1.2's
[[fault]]
name = "spares_slices_stray_buffer"
build = "cd build/spares/root && FAULT=stray_buffer openroad -no_init -exit scripts/plant_fault.tcl"
command = "cd build/spares/root && openroad -no_init -exit scripts/check_slices.tcl"
says = "sits on the net of"
needs = ["build/spares/final/lirone_pri.odb", "build/flow/stages/3_2_slices.odb"]
release = true

[[fault]]
name = "spares_clocks_short_lead"
build = "cd build/spares/root && FAULT=short_lead openroad -no_init -exit scripts/plant_fault.tcl"
command = "cd build/spares/root && CHECK_MODE=func CHECK_CORNER=fast openroad -no_init -exit scripts/check_clocks.tcl"
says = "leads its slice registers by"
needs = ["build/spares/final/lirone_pri.odb", "build/spares/final/lirone_pri_fast.spef"]
release = true

# the clock check, with the register files' check derate left out of the constraints. It runs
# in the copy's own root, since the spares root links the project's constraints by absolute path.
[[fault]]
name = "spares_clocks_underated_regfile"
patch = "tests/cases/faults/regfile_checks_underated.patch"
command = "CHECK_MODE=func CHECK_CORNER=fast CHECK_DB=build/spares/final/lirone_pri.odb CHECK_SPEF=build/spares/final/lirone_pri_fast.spef openroad -no_init -exit scripts/check_clocks.tcl"
says = "register-file hold check at"
needs = ["build/spares/final/lirone_pri.odb", "build/spares/final/lirone_pri_fast.spef"]
release = true

# the utilization limit that flow/back.mk exports
[[fault]]
name = "spares_vt_slvt_share"
build = "cd build/spares/root && FAULT=slvt_cells openroad -no_init -exit scripts/plant_fault.tcl"
command = "cd build/spares/root && MAX_UTILIZATION=70 openroad -no_init -exit scripts/check_vt.tcl"
says = "SLVT share"
needs = ["build/spares/final/lirone_pri.odb"]
release = true

[[fault]]
name = "spares_floorplan_pin_side"
build = "cd build/spares/root && FAULT=north_dump_pin openroad -no_init -exit scripts/plant_fault.tcl"
command = "cd build/spares/root && openroad -no_init -exit scripts/check_floorplan.tcl"
says = "is not on the south edge"
needs = ["build/spares/stages/s3_tie.odb", "build/eco/flow/results/asap7/lirone_pri/base/1_synth.v"]
release = true

[[fault]]
name = "spares_scan_cut_enable"
build = "cd build/spares/root && FAULT=cut_scan_enable openroad -no_init -exit scripts/plant_fault.tcl"
command = "cd build/spares/root && tests/scan/run.sh"
says = "chains do not shift"
needs = ["build/spares/final/lirone_pri.odb"]
release = true

[[fault]]
name = "spares_xprop_unreset_ready"
build = "cd build/spares/root && FAULT=unreset_ready openroad -no_init -exit scripts/plant_fault.tcl"
command = "cd build/spares/root && tests/xprop/run.sh"
says = "unknown samples of control outputs"
release = true

# release 1.2's hand-off views, apart from the earlier releases', each equal to the one that
# make spare-handoff just built in the spares' root
[[rebuilt]]
committed = "handoff/release-1.2/lirone_pri.lef"
built = "build/spares/handoff/lirone_pri.lef"

[[rebuilt]]
committed = "handoff/release-1.2/lirone_pri_*.lib"
built = "build/spares/handoff/lirone_pri_*.lib"

[[rebuilt]]
committed = "handoff/release-1.2/lirone_pri_*.sdc"
built = "build/spares/handoff/lirone_pri_*.sdc"

[[rebuilt]]
committed = "handoff/release-1.2/lirone_pri_pins.txt"
built = "build/spares/handoff/lirone_pri_pins.txt"

[[rebuilt]]
committed = "handoff/release-1.2/lirone_pri_spares.txt"
built = "build/spares/handoff/lirone_pri_spares.txt"
