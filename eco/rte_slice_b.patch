--- a/rtl/rte_slice_merge.sv
+++ b/rtl/rte_slice_merge.sv
@@ -36,6 +36,7 @@
 
   import rte_pkg::LEAF_BITS;
   import rte_pkg::LEAF_VALID;
+  import rte_pkg::LEAF_STATIC;
   import rte_pkg::LEAF_PLEN_LSB;
   import rte_pkg::word_syndrome;
   import rte_pkg::word_correct;
@@ -262,7 +263,7 @@
   assign stored_data = correct_loop ? merge_data : correct_data;
   assign stored_poison = correct_loop ? merge_poison : correct_poison;
 
-  // valid and plen use a per-leaf copy of the loop select to keep the compare off the
+  // valid, static and plen use a per-leaf copy of the loop select to keep the compare off the
   // 112-bit select tree. the copy is masked with the leaf mask so that synthesis does not
   // merge it back into correct_loop.
   always_comb begin
@@ -270,14 +271,17 @@
       logic [LEAF_BITS-1:0] loop_leaf;
       logic [LEAF_BITS-1:0] held_leaf;
       logic                 stored_valid;
+      logic                 stored_static;
       logic [5:0]           stored_plen;
 
       loop_leaf = merge_data[LEAF_BITS * leaf +: LEAF_BITS];
       held_leaf = correct_data[LEAF_BITS * leaf +: LEAF_BITS];
       stored_valid = correct_loop_key[leaf] ? loop_leaf[LEAF_VALID] : held_leaf[LEAF_VALID];
+      stored_static = correct_loop_key[leaf] ? loop_leaf[LEAF_STATIC] : held_leaf[LEAF_STATIC];
       stored_plen = correct_loop_key[leaf] ? loop_leaf[LEAF_PLEN_LSB +: 6] : held_leaf[LEAF_PLEN_LSB +: 6];
       add_shorter[leaf] = correct_add_mask[leaf] & (!stored_valid | plen_below(stored_plen, correct_plen));
-      add_equal[leaf] = correct_add_mask[leaf] & stored_valid & stored_plen == correct_plen;
+      add_equal[leaf] = correct_add_mask[leaf] & stored_valid & stored_plen == correct_plen
+                        & (!stored_static | correct_leaf[LEAF_STATIC]);
       delete_equal[leaf] = correct_delete_mask[leaf] & stored_valid & stored_plen == correct_plen;
       take_new[leaf] = !stored_poison & (add_shorter[leaf] | add_equal[leaf] | delete_equal[leaf]);
       merged_data[LEAF_BITS * leaf +: LEAF_BITS] = take_new[leaf] ? correct_leaf : stored_data[LEAF_BITS * leaf +: LEAF_BITS];
