diff -ru a/rtl/erc_admit.sv b/rtl/erc_admit.sv
--- a/rtl/erc_admit.sv
+++ b/rtl/erc_admit.sv
@@ -3,11 +3,16 @@
   input  logic [15:0] victim_counts,
   input  logic        victim_invalid,
   input  logic        miss,
+  input  logic [7:0]  candidate_table,
+  input  logic [7:0]  tie_limit,
   output logic        admit
 );
 
   logic [3:0] above;
+  logic [3:0] level;
   logic       greater;
+  logic       equal;
+  logic       tie_allowed;
 
   // The compare's end stays a net, because the ECO revision's tie term joins it there. Synthesis
   // had otherwise folded it into the gate with the miss.
@@ -16,10 +21,15 @@
   // the estimate beats the minimum exactly when it beats one of the four
   for (genvar row = 0; row < 4; row++) begin : g_row
     assign above[row] = candidate_estimate > victim_counts[4*row +: 4];
+    assign level[row] = candidate_estimate == victim_counts[4*row +: 4];
   end
 
   assign greater = |above;
   assign compare = victim_invalid | greater;
-  assign admit = miss & compare;
+
+  // where no row is below the estimate, one row at its level is the minimum
+  assign equal = |level;
+  assign tie_allowed = candidate_table <= tie_limit;
+  assign admit = miss & (compare | (tie_allowed & equal));
 
 endmodule
diff -ru a/rtl/erc_regfile.sv b/rtl/erc_regfile.sv
--- a/rtl/erc_regfile.sv
+++ b/rtl/erc_regfile.sv
@@ -19,10 +19,11 @@
   input  logic        event_fill,
   input  logic        event_fill_error,
   input  logic        event_halving,
-  output logic [15:0] halve_period
+  output logic [15:0] halve_period,
+  output logic [7:0]  tie_limit
 );
 
-  localparam logic [31:0] SLICE_ID = 32'h4552_4301;
+  localparam logic [31:0] SLICE_ID = 32'h4552_4302;
 
   logic            aligned;
   logic            control_block;
@@ -32,6 +33,7 @@
   logic            write_strobe;
   logic            write_period;
   logic            write_status;
+  logic            write_limit;
   logic            period_enable;
   logic            period_clk;
   logic            fill_error;
@@ -47,7 +49,7 @@
   assign control_block = aligned & (reg_address[11:5] == 7'd0);
   assign statistics_block = aligned & (reg_address[11:5] == 7'd1);
   assign word = reg_address[4:2];
-  assign control_word = (word == 3'd0) | (word == 3'd2) | (word == 3'd3) | (word == 3'd4);
+  assign control_word = (word == 3'd0) | (word == 3'd2) | (word == 3'd3) | (word == 3'd4) | (word == 3'd5);
   assign reg_error = !(statistics_block | (control_block & control_word));
 
   // read data
@@ -61,6 +63,7 @@
         3'd2: reg_read_data = {16'd0, halve_period};
         3'd3: reg_read_data = {30'd0, fill_error, clearing};
         3'd4: reg_read_data = 32'(MISS_ENTRIES);
+        3'd5: reg_read_data = {24'd0, tie_limit};
         default: reg_read_data = '0;
       endcase
     end
@@ -70,6 +73,7 @@
   assign write_strobe = reg_valid & reg_write;
   assign write_period = write_strobe & control_block & (word == 3'd2);
   assign write_status = write_strobe & control_block & (word == 3'd3);
+  assign write_limit = write_strobe & control_block & (word == 3'd5);
 
   // halve period
   assign period_enable = write_period | !rst_n;
@@ -89,6 +93,17 @@
     end
   end
 
+  // tie limit
+  // the revision is made on the routed database, which takes no new clock gate, so each flop holds
+  // through a multiplexer in front of it
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      tie_limit <= '0;
+    end else if (write_limit) begin
+      tie_limit <= reg_write_data[7:0];
+    end
+  end
+
   // sticky fill error, a clearing write wins over a discard in the same cycle
   assign fill_error_clear = write_status & reg_write_data[1];
   assign fill_error_enable = event_fill_error | fill_error_clear | !rst_n;
diff -ru a/rtl/erc_slice.sv b/rtl/erc_slice.sv
--- a/rtl/erc_slice.sv
+++ b/rtl/erc_slice.sv
@@ -46,6 +46,7 @@
   logic [31:0] reg_read_data;
   logic        reg_error;
   logic [15:0] halve_period;
+  logic [7:0]  tie_limit;
 
   logic        clearing;
   logic [6:0]  clear_address;
@@ -180,7 +181,8 @@
     .event_fill       (event_fill),
     .event_fill_error (event_fill_error),
     .event_halving    (event_halving),
-    .halve_period     (halve_period)
+    .halve_period     (halve_period),
+    .tie_limit        (tie_limit)
   );
 
   // pipeline control
@@ -302,6 +304,8 @@
     .victim_counts      (l5_victim_counts),
     .victim_invalid     (l5_victim_invalid),
     .miss               (l5_miss),
+    .candidate_table    (l5_key[31:24]),
+    .tie_limit          (tie_limit),
     .admit              (admit)
   );
 
