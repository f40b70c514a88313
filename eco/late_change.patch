diff --git a/rtl/partition/admission.sv b/rtl/partition/admission.sv
index 2c79121..d555a9e 100644
--- a/rtl/partition/admission.sv
+++ b/rtl/partition/admission.sv
@@ -6,9 +6,11 @@ module admission (
   input  logic [255:0] local_flit,
   output logic         local_take,
   input  logic         straight_valid,
+  input  logic         straight_aged,
   input  logic [255:0] straight_flit,
   output logic         straight_take,
   input  logic         turn_valid,
+  input  logic         turn_aged,
   input  logic [255:0] turn_flit,
   output logic         turn_take,
   input  logic         credit_one,
@@ -21,8 +23,11 @@ module admission (
 );
 
   logic         space;
+  logic         local_ready;
   logic         straight_ready;
   logic         turn_ready;
+  logic         straight_eligible;
+  logic         turn_eligible;
   logic         turn_preferred;
   logic         admitted_clk;
   logic [255:0] selected_flit;
@@ -30,12 +35,15 @@ module admission (
   // the admission register drains into the skid buffer unless both are full
   assign space = !(admitted_valid && skid_full);
 
-  // local first, then straight and turn in turn
-  assign local_take = space && local_valid && credit_two;
+  // aged transit first, then local, then straight and turn in turn
+  assign local_ready = space && local_valid && credit_two;
   assign straight_ready = space && straight_valid && credit_one;
   assign turn_ready = space && turn_valid && credit_two;
-  assign straight_take = !local_take && straight_ready && !(turn_ready && turn_preferred);
-  assign turn_take = !local_take && turn_ready && !(straight_ready && !turn_preferred);
+  assign straight_eligible = straight_ready && (straight_aged || !local_ready);
+  assign turn_eligible = turn_ready && (turn_aged || !local_ready);
+  assign local_take = local_ready && !straight_eligible && !turn_eligible;
+  assign straight_take = straight_eligible && !(turn_eligible && turn_preferred);
+  assign turn_take = turn_eligible && !(straight_eligible && !turn_preferred);
   assign spend = local_take || straight_take || turn_take;
 
   always_ff @(posedge clk) begin
diff --git a/rtl/partition/link_partition.sv b/rtl/partition/link_partition.sv
index 7f7b679..249d351 100644
--- a/rtl/partition/link_partition.sv
+++ b/rtl/partition/link_partition.sv
@@ -84,9 +84,11 @@ module link_partition #(
 
   logic [255:0] straight_flit;
   logic         straight_valid;
+  logic         straight_aged;
   logic         straight_take;
   logic [255:0] turn_flit;
   logic         turn_valid;
+  logic         turn_aged;
   logic         turn_take;
   logic [255:0] local_flit;
   logic         local_valid;
@@ -208,11 +210,13 @@ module link_partition #(
     .clk            (clk),
     .rst_n          (core_rst_n),
     .scan_en        (scan_en),
+    .phase_start    (phase_start),
     .landing_flit   (spine_straight_flit),
     .landing_valid  (spine_straight_valid),
     .landing_credit (spine_straight_credit),
     .head_flit      (straight_flit),
     .head_valid     (straight_valid),
+    .head_aged      (straight_aged),
     .take           (straight_take)
   );
 
@@ -220,11 +224,13 @@ module link_partition #(
     .clk            (clk),
     .rst_n          (core_rst_n),
     .scan_en        (scan_en),
+    .phase_start    (phase_start),
     .landing_flit   (spine_turn_flit),
     .landing_valid  (spine_turn_valid),
     .landing_credit (spine_turn_credit),
     .head_flit      (turn_flit),
     .head_valid     (turn_valid),
+    .head_aged      (turn_aged),
     .take           (turn_take)
   );
 
@@ -261,9 +267,11 @@ module link_partition #(
     .local_flit     (local_flit),
     .local_take     (local_take),
     .straight_valid (straight_valid),
+    .straight_aged  (straight_aged),
     .straight_flit  (straight_flit),
     .straight_take  (straight_take),
     .turn_valid     (turn_valid),
+    .turn_aged      (turn_aged),
     .turn_flit      (turn_flit),
     .turn_take      (turn_take),
     .credit_one     (credit_one),
diff --git a/rtl/partition/transit_landing.sv b/rtl/partition/transit_landing.sv
index 12473ff..ef7b186 100644
--- a/rtl/partition/transit_landing.sv
+++ b/rtl/partition/transit_landing.sv
@@ -2,11 +2,13 @@ module transit_landing (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
+  input  logic         phase_start,
   input  logic [255:0] landing_flit,
   input  logic         landing_valid,
   output logic         landing_credit,
   output logic [255:0] head_flit,
   output logic         head_valid,
+  output logic         head_aged,
   input  logic         take
 );
 
@@ -28,6 +30,7 @@ module transit_landing (
   logic               any_next;
   logic [ENTRIES-1:0] read_select_next;
   logic [ENTRIES:0]   head_select;
+  logic [ENTRIES-1:0] aged_next;
 
   // input register
   clock_gate u_input_gate (
@@ -78,6 +81,8 @@ module transit_landing (
   // entries
   for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
     logic [255:0] stored;
+    logic [1:0]   phase_age;
+    logic [1:0]   age_next;
 
     clock_gate u_entry_gate (
       .clk         (clk),
@@ -91,6 +96,26 @@ module transit_landing (
     end
 
     assign entry_flit[e] = stored;
+
+    // phase age, cleared on write and held at 3
+    always_comb begin
+      age_next = phase_age;
+      if (write && write_select[e]) begin
+        age_next = 2'd0;
+      end else if (phase_start && phase_age != 2'd3) begin
+        age_next = phase_age + 2'd1;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        phase_age <= 2'd0;
+      end else begin
+        phase_age <= age_next;
+      end
+    end
+
+    assign aged_next[e] = age_next[1];
   end
 
   always_ff @(posedge clk) begin
@@ -101,6 +126,7 @@ module transit_landing (
       stored_count <= 4'd0;
       stored_any <= 1'b0;
       landing_credit <= 1'b0;
+      head_aged <= 1'b0;
     end else begin
       if (write) begin
         write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
@@ -110,6 +136,7 @@ module transit_landing (
       stored_count <= count_next;
       stored_any <= any_next;
       landing_credit <= take;
+      head_aged <= any_next && |(read_select_next & aged_next);
     end
   end
 
