diff -ruN a/tests/cases/mutants/ingress_proof.sv b/tests/cases/mutants/ingress_proof.sv
--- a/tests/cases/mutants/ingress_proof.sv
+++ b/tests/cases/mutants/ingress_proof.sv
@@ -65,6 +65,7 @@
     u_original.room == u_mutant.room &&
     u_original.wr_gray == u_mutant.wr_gray &&
     u_original.step_wait == u_mutant.step_wait &&
+    u_original.stepped == u_mutant.stepped &&
     u_original.writer_halted == u_mutant.writer_halted &&
     u_original.writer_hold == u_mutant.writer_hold &&
     u_original.reset_age == u_mutant.reset_age &&
