The base level's bench reads the vectors that its copy's model makes
(eco/gap.mk), not those of the repository, which are release 1.1's.

diff --git a/tb/pnc_tb.sv b/tb/pnc_tb.sv
index ba70a84..b21b1d1 100644
--- a/tb/pnc_tb.sv
+++ b/tb/pnc_tb.sv
@@ -701,7 +701,7 @@ module pnc_tb;
     end
     if ($value$plusargs("seed=%d", seed))
       random_state = random_state ^ seed;
-    path = {"tests/cases/", test_name, "/"};
+    path = {"build/pnc/src/tests/cases/", test_name, "/"};
     command_memory[0] = '1;
     $readmemh({path, "cmd.hex"}, command_memory);
     $readmemh({path, "sym.hex"}, sym_memory);
