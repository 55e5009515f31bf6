diff --git a/design.json b/design.json
index 4b8ff57..552efdc 100644
--- a/design.json
+++ b/design.json
@@ -62,7 +62,8 @@
       "+test=coded_bound",
       "+test=tokens",
       "+test=registers",
-      "+test=status_clear"
+      "+test=status_clear",
+      "+test=trigger_missed"
     ]
   },
   "spec": "doc/interface.rst",
