Functional ECO after release 1.1: the sweep's PREpb takes the active operation's sequence.

A host REFab inside tRP of the block's own PREpb aborts the operation that the bank table's record
of that PREpb names. The record took sequence 0, so the abort could name an operation that was not
running (directed test sweep_refresh, seed 23). Tianguis-NDP interface, section Slots, asks for
the operation that was active when the block sent the PREpb, else the next one queued.

This patch is applied in rtl/. The release layout is rebuilt from the RTL with it taken back
(make reverses it into the build folder), and the routed database takes the change as a functional
ECO (flow/function_eco.tcl).

diff --git a/rtl/ndp_issue.sv b/rtl/ndp_issue.sv
index 7a949fe..7130a96 100644
--- a/rtl/ndp_issue.sv
+++ b/rtl/ndp_issue.sv
@@ -71,6 +71,7 @@ module ndp_issue #(
   input  logic                      head_last_burst,
   input  logic [6:0]                head_psum_row,
   input  logic [1:0]                head_seq,
+  input  logic [1:0]                active_seq,
   input  logic                      head_accum,
   input  logic                      head_first,
   input  logic                      head_op_last,
@@ -515,6 +516,7 @@ module ndp_issue #(
       choice.valid = 1'b1;
       choice.kind  = KIND_PRE;
       choice.bank  = sweep_bank_q;
+      choice.seq   = active_seq;          // a late REF inside its tRP aborts the active operation
     end else if (act_any) begin
       choice.valid    = 1'b1;
       choice.kind     = KIND_ACT;
diff --git a/rtl/ndp_opq.sv b/rtl/ndp_opq.sv
index d5e7ef1..b3757a0 100644
--- a/rtl/ndp_opq.sv
+++ b/rtl/ndp_opq.sv
@@ -49,6 +49,7 @@ module ndp_opq #(
   output logic                          head_last_burst,
   output logic [6:0]                    head_psum_row,
   output logic [1:0]                    head_seq,
+  output logic [1:0]                    active_seq,    // active operation, else the next one queued
   output logic                          head_accum,
   output logic                          head_first,
   output logic                          head_op_last,
@@ -382,6 +383,8 @@ module ndp_opq #(
   assign head_first      = entry_q[0].op_first && (entry_q[0].burst == 4'd0);
   assign head_op_last    = entry_q[0].op_last && head_last_burst;
 
+  assign active_seq = op_q[0].valid ? op_q[0].seq : next_seq_q;
+
   assign busy     = op_q[0].valid;
   assign pending  = op_q[1].valid;
   assign seq_dead = seq_dead_q;
diff --git a/rtl/tianguis_ndp.sv b/rtl/tianguis_ndp.sv
index bc8e6a3..8515d48 100644
--- a/rtl/tianguis_ndp.sv
+++ b/rtl/tianguis_ndp.sv
@@ -456,6 +456,7 @@ module tianguis_ndp #(
   logic                      head_last_burst;
   logic [6:0]                head_psum_row;
   logic [1:0]                head_seq;
+  logic [1:0]                active_seq;
   logic                      head_accum;
   logic                      head_first;
   logic                      head_op_last;
@@ -510,6 +511,7 @@ module tianguis_ndp #(
     .head_last_burst   (head_last_burst),
     .head_psum_row     (head_psum_row),
     .head_seq          (head_seq),
+    .active_seq        (active_seq),
     .head_accum        (head_accum),
     .head_first        (head_first),
     .head_op_last      (head_op_last),
@@ -598,6 +600,7 @@ module tianguis_ndp #(
     .head_last_burst   (head_last_burst),
     .head_psum_row     (head_psum_row),
     .head_seq          (head_seq),
+    .active_seq        (active_seq),
     .head_accum        (head_accum),
     .head_first        (head_first),
     .head_op_last      (head_op_last),
