diff --git a/rtl/scu_alarm.sv b/rtl/scu_alarm.sv
index e7bf64b..cfb96ac 100644
--- a/rtl/scu_alarm.sv
+++ b/rtl/scu_alarm.sv
@@ -34,16 +34,32 @@ module scu_alarm (
     .q     (enable_synced)
   );
 
-  // BROADCAST AND EDGE COUNT
-  logic alarm_previous;
+  // RELEASE HOLD-OFF
+  // Throttling stays on for eight cycles after the synchronized alarm falls,
+  // so that an alarm chattering near its threshold lets no credit out between
+  // droops. The count has no reset: alarm_previous resets high and loads it.
+  logic       alarm_previous;
+  logic [2:0] holdoff_count;
+  logic       holdoff;
 
+  always_ff @(posedge clk) begin
+    if (alarm_previous) begin
+      holdoff_count <= 3'd7;
+    end else if (holdoff_count != 3'd0) begin
+      holdoff_count <= holdoff_count - 3'd1;
+    end
+  end
+
+  assign holdoff = alarm_previous | (holdoff_count != 3'd0);
+
+  // BROADCAST AND EDGE COUNT
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       throttle       <= 1'b1;
       alarm_previous <= 1'b1;
       alarm_count    <= 2'b00;
     end else begin
-      throttle       <= (alarm_synced & enable_synced) | window_hold;
+      throttle       <= ((alarm_synced | holdoff) & enable_synced) | window_hold;
       alarm_previous <= alarm_synced;
       if (alarm_synced && !alarm_previous) begin
         alarm_count <= {alarm_count[0], !alarm_count[1]};
diff --git a/rtl/scu_ring_node.sv b/rtl/scu_ring_node.sv
index 4b5ec5c..542f0e2 100644
--- a/rtl/scu_ring_node.sv
+++ b/rtl/scu_ring_node.sv
@@ -17,7 +17,7 @@ module scu_ring_node (
 );
 
   localparam logic [3:0]  NODE = 4'd3;
-  localparam logic [15:0] IDENTITY = 16'h5C01;
+  localparam logic [15:0] IDENTITY = 16'h5C02;   // metal revision 2
 
   // WORD FIELDS
   logic       served;
@@ -31,12 +31,21 @@ module scu_ring_node (
   assign write_data = ring_in_data[15:0];
 
   // REGISTERS
+  // TRIM is locked while the monitor is enabled, since a trim change during a
+  // conversion corrupts its code; a refused write sets ALARM bit 2.
   logic ctrl_write;
+  logic trim_access;
   logic trim_write;
+  logic trim_refusal;
+  logic refusal_clear;
+  logic trim_refused;
 
   assign ctrl_write = served & write & (address == 8'h00);
-  assign trim_write = served & write & (address == 8'h01);
+  assign trim_access = served & write & (address == 8'h01);
+  assign trim_write = trim_access & !monitor_enable;
+  assign trim_refusal = trim_access & monitor_enable;
   assign sticky_clear = served & write & (address == 8'h03) & write_data[1];
+  assign refusal_clear = served & write & (address == 8'h03) & write_data[2];
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
@@ -54,6 +63,16 @@ module scu_ring_node (
     end
   end
 
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      trim_refused <= 1'b0;
+    end else if (trim_refusal) begin
+      trim_refused <= 1'b1;
+    end else if (refusal_clear) begin
+      trim_refused <= 1'b0;
+    end
+  end
+
   // READ
   logic [15:0] read_data;
 
@@ -62,7 +81,7 @@ module scu_ring_node (
       8'h00:   read_data = {14'd0, throttle_enable, monitor_enable};
       8'h01:   read_data = {8'd0, monitor_trim};
       8'h02:   read_data = {code_captured, 5'd0, code_value};
-      8'h03:   read_data = {14'd0, alarm_sticky, alarm_live};
+      8'h03:   read_data = {13'd0, trim_refused, alarm_sticky, alarm_live};
       8'h04:   read_data = IDENTITY;
       default: read_data = 16'd0;
     endcase
