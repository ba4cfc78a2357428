--- a/design.json	2026-12-24 15:52:17.575323823 +0000
+++ b/design.json	2026-12-24 16:36:37.517156455 +0000
@@ -67,10 +67,10 @@
       "+test=reset_both +verilator+rand+reset+2 +verilator+seed+16",
       "+test=reset_both +verilator+rand+reset+2 +verilator+seed+22",
       "+test=protocol +then=miso",
-      "+test=config",
+      "+test=config +then=clip",
       "+test=modes",
       "+test=swap +then=spectrum",
-      "+test=rephase",
+      "+test=rephase +then=history_stall",
       "+test=random +seed=3"
     ]
   },
