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
  # the gates of release 1.0's read multiplexer and its hold buffers, which drive nothing once
  # the read-value registers take their new cones
  # swept gates, written by eco/swept_except.py from build/eco/reports/patch.txt
  "_66851_",
  "_66858_",
  "_66860_",
  "_66863_",
  "_66870_",
  "_66871_",
  "_66872_",
  "_66874_",
  "_66875_",
  "_66876_",
  "_66877_",
  "_66878_",
  "_66879_",
  "_66880_",
  "_66881_",
  "_66882_",
  "_66883_",
  "_66884_",
  "_66885_",
  "_66886_",
  "_66887_",
  "_66889_",
  "_66890_",
  "_66892_",
  "_66893_",
  "_66895_",
  "_66896_",
  "_66897_",
  "_66898_",
  "_66899_",
  "_66900_",
  "_66901_",
  "_66902_",
  "_66903_",
  "_66904_",
  "_66905_",
  "_66906_",
  "_66907_",
  "_66908_",
  "_66909_",
  "_66910_",
  "_66911_",
  "_66912_",
  "_66913_",
  "_66914_",
  "_66915_",
  "_66916_",
  "_66917_",
  "_66918_",
  "_66919_",
  "_66920_",
  "_66921_",
  "_66922_",
  "_66923_",
  "_66924_",
  "_66925_",
  "_66926_",
  "_66927_",
  "_66928_",
  "_66929_",
  "_66930_",
  "_66931_",
  "_66932_",
  "_66933_",
  "_66938_",
  "_66941_",
  "_66944_",
  "_66946_",
  "_66947_",
  "_66949_",
  "_66952_",
  "_66953_",
  "_66956_",
  "_66958_",
  "_66960_",
  "_66962_",
  "_66963_",
  "_66966_",
  "_66967_",
  "_66969_",
  "_66970_",
  "_66971_",
  "_66972_",
  "_66973_",
  "_66974_",
  "_66975_",
  "_66976_",
  "_66977_",
  "_66978_",
  "_66979_",
  "_66980_",
  "_66981_",
  "_66982_",
  "_66983_",
  "_66984_",
  "_66985_",
  "_66986_",
  "_66987_",
  "_66988_",
  "_66989_",
  "_66990_",
  "_66991_",
  "_66992_",
  "_66993_",
  "_66994_",
  "_66995_",
  "_66996_",
  "_66997_",
  "_66998_",
  "_66999_",
  "_67000_",
  "_67001_",
  "_67002_",
  "_67003_",
  "_67004_",
  "_67005_",
  "_67006_",
  "_67007_",
  "_67008_",
  "_67009_",
  "_67011_",
  "_67012_",
  "_67013_",
  "_67014_",
  "_67015_",
  "_67018_",
  "_67020_",
  "_67021_",
  "_67022_",
  "_67023_",
  "_67024_",
  "_67025_",
  "_67026_",
  "_67029_",
  "_67030_",
  "_67031_",
  "_67032_",
  "_67033_",
  "_67034_",
  "_67035_",
  "_67036_",
  "_67037_",
  "_67038_",
  "_67039_",
  "_67040_",
  "_67041_",
  "_67042_",
  "_67043_",
  "_67044_",
  "_67045_",
  "_67046_",
  "_67047_",
  "_67048_",
  "_67049_",
  "_67050_",
  "_67051_",
  "_67053_",
  "_67054_",
  "_67055_",
  "_67056_",
  "_67058_",
  "_67059_",
  "_67060_",
  "_67061_",
  "_67062_",
  "_67063_",
  "_67064_",
  "_67065_",
  "_67066_",
  "_67067_",
  "_67068_",
  "_67069_",
  "_67074_",
  "_67075_",
  "_67076_",
  "_67077_",
  "_67078_",
  "_67079_",
  "_67080_",
  "_67081_",
  "_67082_",
  "_67083_",
  "_67084_",
  "_67085_",
  "_67086_",
  "_67087_",
  "_67088_",
  "_67089_",
  "_67090_",
  "_67091_",
  "_67092_",
  "_67093_",
  "_67094_",
  "_67095_",
  "_67097_",
  "_67098_",
  "_67099_",
  "_67100_",
  "_67101_",
  "_67103_",
  "_67104_",
  "_67105_",
  "_67106_",
  "_67107_",
  "_67108_",
  "_67109_",
  "_67110_",
  "_67111_",
  "_67112_",
  "_67113_",
  "_67114_",
  "_67115_",
  "_67116_",
  "_67117_",
  "_67118_",
  "_67119_",
  "_67120_",
  "_67121_",
  "_67122_",
  "_67123_",
  "_67124_",
  "_67125_",
  "_67126_",
  "_67127_",
  "_67128_",
  "_67129_",
  "_67130_",
  "_67131_",
  "_67132_",
  "_67133_",
  "_67134_",
  "_67136_",
  "_67137_",
  "_67138_",
  "_67139_",
  "_67140_",
  "_67141_",
  "_67142_",
  "_67143_",
  "_67144_",
  "_67145_",
  "_67146_",
  "_67147_",
  "_67148_",
  "_67149_",
  "_67151_",
  "_67153_",
  "_67154_",
  "_67155_",
  "_67156_",
  "_67157_",
  "_67158_",
  "_67159_",
  "_67160_",
  "_67161_",
  "_67162_",
  "_67163_",
  "_67164_",
  "_67165_",
  "_67166_",
  "_67167_",
  "_67168_",
  "_67169_",
  "_67170_",
  "_67171_",
  "_67172_",
  "_67173_",
  "_67174_",
  "_67175_",
  "_67176_",
  "_67177_",
  "_67178_",
  "_67179_",
  "_67180_",
  "_67181_",
  "_67182_",
  "_67183_",
  "_67184_",
  "_67185_",
  "_67186_",
  "_67187_",
  "_67188_",
  "_67189_",
  "_67190_",
  "_67191_",
  "_67192_",
  "_67193_",
  "_67194_",
  "_77765_",
  "_77766_",
  "_77767_",
  "_77768_",
  "place2864",
  "place2865",
  "place3001",
  "place3740",
  "place3764",
  # end of swept gates
]
reason = "the INTEG_COUNT flops, their clock gate and clock buffer are the ECO's new sequential and clock cells, and the swept gates are release 1.0's read multiplexer, dead once the read-value registers take their new cones"

# cells added by the ECO: twice the patch stage's own count of 446 cells
[[goal]]
figure = "cells_added"
max = 892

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
