diff --git a/design.json b/design.json
index c99d8f3..7eee342 100644
--- a/design.json
+++ b/design.json
@@ -63,6 +63,7 @@
       "+test=tokens",
       "+test=registers",
       "+test=status_clear",
+      "+test=trigger_missed",
       "+test=pass_end",
       "+test=reset_pulse"
     ]
