diff --git a/design.json b/design.json
index 96ea766..c99d8f3 100644
--- a/design.json
+++ b/design.json
@@ -62,6 +62,7 @@
       "+test=coded_bound",
       "+test=tokens",
       "+test=registers",
+      "+test=status_clear",
       "+test=pass_end",
       "+test=reset_pulse"
     ]
