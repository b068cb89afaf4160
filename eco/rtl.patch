diff -ru a/rtl/bpu.sv b/rtl/bpu.sv
--- a/rtl/bpu.sv
+++ b/rtl/bpu.sv
@@ -289,6 +289,26 @@
     end
   end
 
+  // STATUS.alarm_held: set in every core cycle in which status_alarm is high, cleared at the first
+  // core edge after the AXI edge that accepts a write of 1 to it, with the set winning. The clear
+  // request is an axi_clk register that stays high for two core edges, so alarm_clear_seen, its
+  // copy one core edge later, masks the second.
+  logic alarm_clear;
+  logic alarm_clear_seen;
+  logic alarm_held;
+
+  always_ff @(posedge clk) begin
+    alarm_clear_seen <= alarm_clear;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!control_reset_n) begin
+      alarm_held <= 1'b0;
+    end else begin
+      alarm_held <= status_alarm | (alarm_held & ~(alarm_clear & ~alarm_clear_seen));
+    end
+  end
+
   // AXI4-Lite slave and registers
   logic        write_enable;
   logic [11:0] write_address;
@@ -343,10 +363,12 @@
     .core_ready          (initialized),
     .core_fill_busy      (fill_busy),
     .core_alarm          (status_alarm),
+    .core_alarm_held     (alarm_held),
     .core_landing_cycles (landing_cycles),
     .core_handover_count (handover_count),
     .fill_enable         (fill_enable),
-    .sensor_config       (sensor_config)
+    .sensor_config       (sensor_config),
+    .alarm_clear         (alarm_clear)
   );
 
   // Banks
diff -ru a/rtl/bpu_registers.sv b/rtl/bpu_registers.sv
--- a/rtl/bpu_registers.sv
+++ b/rtl/bpu_registers.sv
@@ -17,10 +17,12 @@
   input  logic        core_ready,
   input  logic        core_fill_busy,
   input  logic        core_alarm,
+  input  logic        core_alarm_held,
   input  logic [15:0] core_landing_cycles,
   input  logic [31:0] core_handover_count,
   output logic        fill_enable,
-  output logic [3:0]  sensor_config
+  output logic [3:0]  sensor_config,
+  output logic        alarm_clear
 );
 
   localparam logic [11:0] ID_OFFSET = 12'h000;
@@ -73,12 +75,24 @@
     end
   end
 
-  // Read data
+  // Clear request of STATUS.alarm_held: a write of 1 to bit 3 of STATUS, registered at the AXI edge
+  // that accepts it. It stays high for the next AXI cycle, both of its core cycles; the core side
+  // takes it at the first core edge only. No write is accepted while the AXI reset acts.
+  always_ff @(posedge axi_clk) begin
+    if (!rst_n) begin
+      alarm_clear <= 1'b0;
+    end else begin
+      alarm_clear <= write_enable & write_strobe[0] & write_data[3] & (write_address == STATUS_OFFSET);
+    end
+  end
+
+  // Read data. STATUS.alarm_held is read straight from its core-clock register, on a path of one
+  // core period from the core edge before the read's AXI edge.
   always_comb begin
     case (read_address)
       ID_OFFSET:             read_data = ID_VALUE;
       CONTROL_OFFSET:        read_data = {31'b0, fill_enable};
-      STATUS_OFFSET:         read_data = {29'b0, status};
+      STATUS_OFFSET:         read_data = {28'b0, core_alarm_held, status};
       SENSOR_CONFIG_OFFSET:  read_data = {28'b0, sensor_config};
       LANDING_CYCLES_OFFSET: read_data = {16'b0, landing_cycles};
       HANDOVER_COUNT_OFFSET: read_data = handover_count;
