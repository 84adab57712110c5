--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -36,6 +36,7 @@
   localparam logic [3:0] REG_DRIFT_MAX = 4'd7;
   localparam logic [3:0] REG_DEPTH_FACTOR = 4'd8;
   localparam logic [3:0] REG_STATUS = 4'd9;
+  localparam logic [3:0] REG_OUTPUT_PEAK = 4'd10;
 
   // address decode
   logic in_settings;
@@ -48,6 +49,7 @@
   logic settings_write;
   logic counter_write;
   logic table_start;
+  logic peak_write;
 
   // storage
   chain_events_t [CHAINS-1:0] events_seen;
@@ -59,6 +61,7 @@
   logic [31:0] read_value;
   logic table_finished;
   logic [1:0] unused_byte_address;
+  logic [9:0] output_peak;
 
   // decode the address
   assign unused_byte_address = core_address[1:0];
@@ -73,6 +76,7 @@
   assign settings_write = core_request & core_write & in_settings;
   assign counter_write = core_request & core_write & in_counters;
   assign table_start = core_request & in_table;
+  assign peak_write = settings_write & (register_number == REG_OUTPUT_PEAK);
 
   // gate the settings bank
   // Every gate is open during reset, so that a two-state simulation that
@@ -112,6 +116,17 @@
     end
   end
 
+  // follow the peak of the output stage
+  // A write restarts the peak at the count of its own cycle. A new peak in
+  // that cycle is the same count, so neither needs priority over the other.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      output_peak <= '0;
+    end else if (peak_write || fill_level > output_peak) begin
+      output_peak <= fill_level;
+    end
+  end
+
   // register the chain events
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -346,6 +361,7 @@
         REG_DRIFT_MAX: read_value = {8'd0, settings.drift_max};
         REG_DEPTH_FACTOR: read_value = {17'd0, settings.depth_factor};
         REG_STATUS: read_value = {holding, 6'd0, fill_level};
+        REG_OUTPUT_PEAK: read_value = {22'd0, output_peak};
         default: read_value = '0;
       endcase
     end else if (in_counters) begin
