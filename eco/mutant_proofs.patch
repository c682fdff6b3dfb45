diff -ruN a/tests/cases/mutants/ingress_proof.sv b/tests/cases/mutants/ingress_proof.sv
--- a/tests/cases/mutants/ingress_proof.sv
+++ b/tests/cases/mutants/ingress_proof.sv
@@ -71,6 +71,7 @@
     u_original.open == u_mutant.open &&
     u_original.beat == u_mutant.beat &&
     u_original.mark == u_mutant.mark &&
+    u_original.loss == u_mutant.loss &&
     u_original.drop_pending == u_mutant.drop_pending &&
     u_original.drop_gray == u_mutant.drop_gray &&
     u_original.u_rd_sync.stage1 == u_mutant.u_rd_sync.stage1 &&
diff -ruN a/tests/cases/mutants/packer_facts_proof.sv b/tests/cases/mutants/packer_facts_proof.sv
--- a/tests/cases/mutants/packer_facts_proof.sv
+++ b/tests/cases/mutants/packer_facts_proof.sv
@@ -10,7 +10,8 @@
   input logic [3:0]   pk_lane_valid,
   input logic [31:0]  pk_tag,
   input logic [255:0] pk_field,
-  input logic [255:0] pk_other
+  input logic [255:0] pk_other,
+  input logic         flit_loss
 );
 
   logic         word_valid;
@@ -31,6 +32,7 @@
     .pk_tag        (pk_tag),
     .pk_field      (pk_field),
     .pk_other      (pk_other),
+    .flit_loss     (flit_loss),
     .word_valid    (word_valid),
     .word_data     (word_data),
     .word_side     (word_side)
diff -ruN a/tests/cases/mutants/packer_proof.sv b/tests/cases/mutants/packer_proof.sv
--- a/tests/cases/mutants/packer_proof.sv
+++ b/tests/cases/mutants/packer_proof.sv
@@ -10,7 +10,8 @@
   input logic [3:0]   pk_lane_valid,
   input logic [31:0]  pk_tag,
   input logic [255:0] pk_field,
-  input logic [255:0] pk_other
+  input logic [255:0] pk_other,
+  input logic         flit_loss
 );
 
   logic         word_valid [2];
@@ -31,6 +32,7 @@
     .pk_tag        (pk_tag),
     .pk_field      (pk_field),
     .pk_other      (pk_other),
+    .flit_loss     (flit_loss),
     .word_valid    (word_valid[0]),
     .word_data     (word_data[0]),
     .word_side     (word_side[0])
@@ -50,6 +52,7 @@
     .pk_tag        (pk_tag),
     .pk_field      (pk_field),
     .pk_other      (pk_other),
+    .flit_loss     (flit_loss),
     .word_valid    (word_valid[1]),
     .word_data     (word_data[1]),
     .word_side     (word_side[1])
@@ -100,13 +103,16 @@
     u_original.compact_last == u_mutant.compact_last &&
     u_original.compact_header == u_mutant.compact_header &&
     u_original.compact_cleared == u_mutant.compact_cleared &&
-    u_original.compact_drop == u_mutant.compact_drop;
+    u_original.compact_drop == u_mutant.compact_drop &&
+    u_original.compact_loss == u_mutant.compact_loss;
 
   // SAME SLOTS WHERE THEY CAN STILL LEAVE
   // Slots below ready_words hold finished words. The open word in slot
   // ready_words holds the record bytes below the accumulator position, and
   // the group that finishes it writes every other byte and every flag but
-  // the start flag. The other slots are written before they leave.
+  // the start and loss flags. The other slots are written before they leave.
+  // The loss flags are reset with the packer and written only from registers
+  // of control_equal, so they are equal in every slot.
   logic [5:0] position;
   logic [2:0] slot_live;
   logic [2:0] slot_same;
@@ -126,6 +132,7 @@
 
     assign slot_same[slot] =
       &byte_same &&
+      u_original.accumulator_slot[slot].loss == u_mutant.accumulator_slot[slot].loss &&
       (!slot_live[slot] || (
         u_original.accumulator_slot[slot].header == u_mutant.accumulator_slot[slot].header &&
         u_original.accumulator_slot[slot].count == u_mutant.accumulator_slot[slot].count &&
