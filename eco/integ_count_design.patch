--- a/design.json
+++ b/design.json
@@ -1,6 +1,6 @@
 {
   "top": "lirone_pri",
-  "files": ["rtl/*.sv"],
+  "files": ["build/eco/src/rtl/*.sv"],
   "inc": [],
   "clocks": [
     {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
@@ -10,9 +10,9 @@
   "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
   "bench": {
     "top": "lirone_pri_tb",
-    "files": ["tb/pri_tb_pkg.sv", "tb/pri_tb_engine.sv", "tb/pri_tb_score.sv", "tb/pri_tb_judge.sv", "tb/pri_tb_regs.sv", "tb/pri_tb_ahb.sv", "tb/pri_tb_source.sv", "tb/pri_tb_sink.sv", "tb/pri_tb_steps.sv", "tb/pri_tb_tests_stream.sv", "tb/pri_tb_tests_control.sv", "tb/pri_tb_tests_reset.sv", "tb/pri_tb_tests_bus.sv", "tb/lirone_pri_tb.sv"],
+    "files": ["build/eco/src/tb/pri_tb_pkg.sv", "build/eco/src/tb/pri_tb_engine.sv", "build/eco/src/tb/pri_tb_score.sv", "build/eco/src/tb/pri_tb_judge.sv", "build/eco/src/tb/pri_tb_regs.sv", "build/eco/src/tb/pri_tb_ahb.sv", "build/eco/src/tb/pri_tb_source.sv", "build/eco/src/tb/pri_tb_sink.sv", "build/eco/src/tb/pri_tb_steps.sv", "build/eco/src/tb/pri_tb_tests_stream.sv", "build/eco/src/tb/pri_tb_tests_control.sv", "build/eco/src/tb/pri_tb_tests_reset.sv", "build/eco/src/tb/pri_tb_tests_bus.sv", "build/eco/src/tb/lirone_pri_tb.sv"],
     "inc": [],
-    "data": ["tests/cases/golden"],
+    "data": ["build/eco/src/tests/cases/golden"],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
@@ -30,11 +30,11 @@
       "+test=saturate"
     ]
   },
-  "spec": "doc/specification.rst",
-  "model": "model/pri_model.py",
+  "spec": "build/eco/src/doc/specification.rst",
+  "model": "build/eco/src/model/pri_model.py",
   "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
   "platform": "asap7",
-  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
+  "flow": {"config": "build/eco/src/flow/config.mk", "sdc": ["build/eco/src/constraints/func.sdc"]},
   "goal": {"figure": "bench_sweep_cycles", "claimed": null},
   "lineage": {"kind": "own", "documents": []}
 }
