include = ["signoff/lirone_pri.limits.toml", "signoff/lirone_pri.common.toml"]
design = "build/eco/src/design.json"
name = "lirone_pri_eco"

[files]
synth = "build/eco/flow/results/asap7/lirone_pri/base/1_synth.v"
odb = "build/eco/final/lirone_pri.odb"
gds = "build/eco/final/lirone_pri.gds"

# release 1.0's final database is the start of the ECO
[frozen]
start = "build/flow/final/lirone_pri.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the count's 32 scan flops and its clock gate, which join the clk tree as its new sinks
  "u_ahb.integ_count_q*",
  "u_ahb.u_gate_count.u_icg",
  # the buffer that drives them from the gate, as the tree drives every other gated group
  "clkbuf_0_u_ahb.count_clk",
  # gates that the patch leaves driving nothing and sweeps; the rectification of the read-value
  # registers keeps release 1.0's read multiplexer, so the list is empty
  # swept gates, written by eco/swept_except.py from build/eco/reports/patch.txt
  # end of swept gates
]
reason = "the INTEG_COUNT flops, their clock gate and clock buffer are the ECO's new sequential and clock cells; swept gates, were there any, would be release 1.0 gates that drive nothing after the patch"

# cells added by the ECO: twice the patch stage's own count of 198 cells
[[goal]]
figure = "cells_added"
max = 396

[[goal]]
figure = "cells_moved"
max = 0

# under 1 % of release 1.0's 49,955 nets
[[goal]]
figure = "nets_rerouted"
max = 499

# release 1.1's own checks run in the ECO's root, whose build/flow folders are the ECO's,
# each with a planted fault that it must catch at a release
[[fault]]
name = "eco_slices_stray_buffer"
build = "cd build/eco/root && FAULT=stray_buffer openroad -no_init -exit scripts/plant_fault.tcl"
command = "cd build/eco/root && openroad -no_init -exit scripts/check_slices.tcl"
says = "sits on the net of"
needs = ["build/eco/final/lirone_pri.odb", "build/flow/stages/3_2_slices.odb"]
release = true

[[fault]]
name = "eco_clocks_short_lead"
build = "cd build/eco/root && FAULT=short_lead openroad -no_init -exit scripts/plant_fault.tcl"
command = "cd build/eco/root && CHECK_MODE=func CHECK_CORNER=fast openroad -no_init -exit scripts/check_clocks.tcl"
says = "leads its slice registers by"
needs = ["build/eco/final/lirone_pri.odb", "build/eco/final/lirone_pri_fast.spef"]
release = true

# the clock check, with the register files' check derate left out of the constraints. It runs
# in the copy's own root, since the eco root links the project's constraints by absolute path.
[[fault]]
name = "eco_clocks_underated_regfile"
patch = "tests/cases/faults/regfile_checks_underated.patch"
command = "CHECK_MODE=func CHECK_CORNER=fast CHECK_DB=build/eco/final/lirone_pri.odb CHECK_SPEF=build/eco/final/lirone_pri_fast.spef openroad -no_init -exit scripts/check_clocks.tcl"
says = "register-file hold check at"
needs = ["build/eco/final/lirone_pri.odb", "build/eco/final/lirone_pri_fast.spef"]
release = true

# the utilization limit that flow/back.mk exports
[[fault]]
name = "eco_vt_slvt_share"
build = "cd build/eco/root && FAULT=slvt_cells openroad -no_init -exit scripts/plant_fault.tcl"
command = "cd build/eco/root && MAX_UTILIZATION=70 openroad -no_init -exit scripts/check_vt.tcl"
says = "SLVT share"
needs = ["build/eco/final/lirone_pri.odb"]
release = true

[[fault]]
name = "eco_floorplan_pin_side"
build = "cd build/eco/root && FAULT=north_dump_pin openroad -no_init -exit scripts/plant_fault.tcl"
command = "cd build/eco/root && openroad -no_init -exit scripts/check_floorplan.tcl"
says = "is not on the south edge"
needs = ["build/eco/stages/e3_place.odb", "build/eco/flow/results/asap7/lirone_pri/base/1_synth.v"]
release = true

[[fault]]
name = "eco_scan_cut_enable"
build = "cd build/eco/root && FAULT=cut_scan_enable openroad -no_init -exit scripts/plant_fault.tcl"
command = "cd build/eco/root && tests/scan/run.sh"
says = "chains do not shift"
needs = ["build/eco/final/lirone_pri.odb"]
release = true

[[fault]]
name = "eco_xprop_unreset_ready"
build = "cd build/eco/root && FAULT=unreset_ready openroad -no_init -exit scripts/plant_fault.tcl"
command = "cd build/eco/root && tests/xprop/run.sh"
says = "unknown samples of control outputs"
release = true

# release 1.1's hand-off views, committed apart from release 1.0's, each equal to the one that
# make eco-handoff just built in the ECO's root
[[rebuilt]]
committed = "handoff/release-1.1/lirone_pri.lef"
built = "build/eco/handoff/lirone_pri.lef"

[[rebuilt]]
committed = "handoff/release-1.1/lirone_pri_*.lib"
built = "build/eco/handoff/lirone_pri_*.lib"

[[rebuilt]]
committed = "handoff/release-1.1/lirone_pri_*.sdc"
built = "build/eco/handoff/lirone_pri_*.sdc"

[[rebuilt]]
committed = "handoff/release-1.1/lirone_pri_pins.txt"
built = "build/eco/handoff/lirone_pri_pins.txt"
