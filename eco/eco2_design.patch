--- a/design.json
+++ b/design.json
@@ -68,7 +68,7 @@
       "+test=reset_both +verilator+rand+reset+2 +verilator+seed+22",
       "+test=protocol +then=miso",
       "+test=config +then=clip",
-      "+test=modes",
+      "+test=modes +then=tx_schedule",
       "+test=swap +then=spectrum",
       "+test=rephase +then=history_stall",
       "+test=random +seed=3"
