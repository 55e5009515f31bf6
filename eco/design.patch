diff --git a/design.json b/design.json
index c64a2bf..4b8ff57 100644
--- a/design.json
+++ b/design.json
@@ -61,7 +61,8 @@
       "+test=collisions",
       "+test=coded_bound",
       "+test=tokens",
-      "+test=registers"
+      "+test=registers",
+      "+test=status_clear"
     ]
   },
   "spec": "doc/interface.rst",
