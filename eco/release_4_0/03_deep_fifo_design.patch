Release 4.0: the level's design description

The read-data FIFO takes four fakeregfile_128x64 register files, the queue
RAM's macro, so the level's macros are that register file and the size
RAM. The bench keeps twelve runs with the run of the deeper loop,
latency_100ns (Ananke-RBS interface specification, section 10.3), added:
idle and latency, the two shortest runs and both started from an idle
block, now follow one another in the run idle,latency. Every released run
keeps its cases, and each test can still be run alone by its name.

--- a/design.json
+++ b/design.json
@@ -36,22 +36,22 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=idle",
+      "+test=idle,latency",
       "+test=merge",
       "+test=size_config",
       "+test=reset_core",
       "+test=reset_mc",
       "+test=reset_both",
-      "+test=latency",
       "+test=axi_error",
       "+test=backpressure",
       "+test=long_latency",
+      "+test=latency_100ns",
       "+test=random_mix"
     ]
   },
   "spec": "doc/interface.rst",
   "model": "tb/rbs_ref_model.sv",
-  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeregfile_64x64"],
+  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
   "platform": "asap7",
   "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
   "goal": {"figure": "bench_return_beats_per_kcycle", "claimed": null},
