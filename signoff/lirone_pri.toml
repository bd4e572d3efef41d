include = ["signoff/lirone_pri.limits.toml", "signoff/lirone_pri.common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/lirone_pri/base/1_synth.v"
odb = "build/flow/final/lirone_pri.odb"
gds = "build/flow/final/lirone_pri.gds"

# hand-off views committed for the integrator, each equal to the one make handoff just built
[[rebuilt]]
committed = "handoff/lirone_pri.lef"
built = "build/handoff/lirone_pri.lef"

[[rebuilt]]
committed = "handoff/lirone_pri_*.lib"
built = "build/handoff/lirone_pri_*.lib"

[[rebuilt]]
committed = "handoff/lirone_pri_*.sdc"
built = "build/handoff/lirone_pri_*.sdc"

[[rebuilt]]
committed = "handoff/lirone_pri_pins.txt"
built = "build/handoff/lirone_pri_pins.txt"

# own checks, each with a planted fault that it must catch at a release
[[fault]]
name = "slices_stray_buffer"
build = "FAULT=stray_buffer openroad -no_init -exit scripts/plant_fault.tcl"
command = "openroad -no_init -exit scripts/check_slices.tcl"
says = "sits on the net of"
needs = ["build/flow/final/lirone_pri.odb", "build/flow/stages/3_2_slices.odb"]
release = true

[[fault]]
name = "clocks_short_lead"
build = "FAULT=short_lead openroad -no_init -exit scripts/plant_fault.tcl"
command = "CHECK_MODE=func CHECK_CORNER=fast openroad -no_init -exit scripts/check_clocks.tcl"
says = "leads its slice registers by"
needs = ["build/flow/final/lirone_pri.odb", "build/flow/final/lirone_pri_fast.spef"]
release = true

# the clock check, with the register files' check derate left out of the constraints
[[fault]]
name = "clocks_underated_regfile"
patch = "tests/cases/faults/regfile_checks_underated.patch"
command = "CHECK_MODE=func CHECK_CORNER=fast openroad -no_init -exit scripts/check_clocks.tcl"
says = "register-file hold check at"
needs = ["build/flow/final/lirone_pri.odb", "build/flow/final/lirone_pri_fast.spef"]
release = true

# the utilization limit that flow/back.mk exports
[[fault]]
name = "vt_slvt_share"
build = "FAULT=slvt_cells openroad -no_init -exit scripts/plant_fault.tcl"
command = "MAX_UTILIZATION=70 openroad -no_init -exit scripts/check_vt.tcl"
says = "SLVT share"
needs = ["build/flow/final/lirone_pri.odb"]
release = true

[[fault]]
name = "floorplan_pin_side"
build = "FAULT=north_dump_pin openroad -no_init -exit scripts/plant_fault.tcl"
command = "openroad -no_init -exit scripts/check_floorplan.tcl"
says = "is not on the south edge"
needs = ["build/flow/stages/3_3_place.odb", "build/flow/results/asap7/lirone_pri/base/1_synth.v"]
release = true

[[fault]]
name = "scan_cut_enable"
build = "FAULT=cut_scan_enable openroad -no_init -exit scripts/plant_fault.tcl"
command = "tests/scan/run.sh"
says = "chains do not shift"
needs = ["build/flow/final/lirone_pri.odb"]
release = true

[[fault]]
name = "xprop_unreset_ready"
build = "FAULT=unreset_ready openroad -no_init -exit scripts/plant_fault.tcl"
command = "tests/xprop/run.sh"
says = "unknown samples of control outputs"
release = true
