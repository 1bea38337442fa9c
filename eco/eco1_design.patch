--- a/design.json
+++ b/design.json
@@ -71,7 +71,9 @@
       "+test=both_resets +seed=3",
       "+test=config_race +seed=1",
       "+test=config_race +seed=2",
-      "+test=backpressure +seed=1"
+      "+test=backpressure +seed=1",
+      "+test=sat",
+      "+test=sat_resets"
     ]
   },
   "spec": "doc/specification.rst",
