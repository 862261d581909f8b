diff --git a/design.json b/design.json
index c27c404..1e32c8f 100644
--- a/design.json
+++ b/design.json
@@ -64,7 +64,8 @@
       "+test=reset_core",
       "+test=reset_fabric",
       "+test=reset_crossing",
-      "+test=reset_both +seed=2"
+      "+test=reset_both +seed=2",
+      "+test=counters"
     ]
   },
   "spec": "doc/spec.rst",
