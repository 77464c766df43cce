Release 4.0: the level's design description

The read-data FIFO takes four fakeregfile_128x64 register files, the queue
RAM's macro, so the level's macros are that register file and the size
RAM. Its bench runs are those of the released bench with the run of the
deeper loop added (Ananke-RBS interface specification, section 10.3).

--- a/design.json
+++ b/design.json
@@ -51,7 +51,7 @@
   },
   "spec": "doc/interface.rst",
   "model": "tb/rbs_ref_model.sv",
-  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeregfile_64x64"],
+  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
   "platform": "asap7",
   "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
   "goal": {"figure": "bench_return_beats_per_kcycle", "claimed": null},
