diff -ru a/rtl/frl_regs.v b/rtl/frl_regs.v
--- a/rtl/frl_regs.v
+++ b/rtl/frl_regs.v
@@ -24,6 +24,7 @@
     input             s_axi_rready,
     output            irq,
     output            link_en,
+    output     [2:0]  lowest_rate,
     output     [12:0] h_active,
     output     [1:0]  fmt,
     output     [7:0]  sr_period,
@@ -131,6 +132,7 @@
 
     // CONFIGURATION
     reg        link_enable;
+    reg [2:0]  lowest_rate_field;
     reg [12:0] h_active_field;
     reg [1:0]  format_field;
     reg [7:0]  sr_period_field;
@@ -140,6 +142,7 @@
     always @(posedge clk) begin
         if (!rst_n) begin
             link_enable <= 1'b0;
+            lowest_rate_field <= 3'd5;
             h_active_field <= 13'd3840;
             format_field <= 2'd1;
             sr_period_field <= 8'd16;
@@ -148,6 +151,7 @@
         end else begin
             if (write_ctrl && write_strobe[0]) begin
                 link_enable <= write_data[0];
+                lowest_rate_field <= write_data[6:4];
             end
             if (write_video && write_strobe[0]) begin
                 h_active_field[7:0] <= write_data[7:0];
@@ -175,6 +179,7 @@
 
     // Fields read back as written, and the units get the value that a reserved code is taken as.
     assign link_en = link_enable;
+    assign lowest_rate = lowest_rate_field[2] && lowest_rate_field[1] ? 3'd5 : lowest_rate_field;
     assign h_active = h_active_field == 13'd0 ? 13'd1 : h_active_field;
     assign fmt = format_field == 2'd3 ? 2'd2 : format_field;
     assign sr_period = sr_period_field == 8'd0 ? 8'd1 : sr_period_field;
@@ -227,7 +232,7 @@
     always @(*) begin
         case (read_index)
             ADDR_ID:           read_value = ID_VALUE;
-            ADDR_CTRL:         read_value = {31'd0, link_enable};
+            ADDR_CTRL:         read_value = {25'd0, lowest_rate_field, 3'd0, link_enable};
             ADDR_VIDEO:        read_value = {14'd0, format_field, 3'd0, h_active_field};
             ADDR_LINK:         read_value = {timeout_field, 8'd0, sr_period_field};
             ADDR_STATUS:       read_value = link_status;
diff -ru a/rtl/frl_training.v b/rtl/frl_training.v
--- a/rtl/frl_training.v
+++ b/rtl/frl_training.v
@@ -4,6 +4,7 @@
     input             rst_n,
     input             link_rst_n,
     input             link_en,
+    input      [2:0]  lowest_rate,
     input      [7:0]  sr_period,
     input      [15:0] train_timeout,
     input      [15:0] scdc_status,
@@ -39,8 +40,6 @@
     localparam [2:0] DOWN    = 3'd6;
     localparam [2:0] RESTART = 3'd7;
 
-    localparam [2:0] RATE_LAST = 3'd5;
-
     // SYNCHRONIZERS
     wire ready;
     wire switch_hi;
@@ -112,6 +111,9 @@
     wire park_hi = next_rate >= 3'd3;
     wire rate_hi = rate < 3'd3;
 
+    // A link that runs slower than LOWEST_RATE starts again from 4x12, as after DOWN.
+    wire below_lowest = rate > lowest_rate;
+
     // LANE REQUESTS
     wire [3:0] want_pattern;
     wire [3:0] want_ffe;
@@ -282,7 +284,7 @@
                     if (link_en) begin
                         start_link = 1'b1;
                         clear_training = 1'b1;
-                        next_state = link_down ? PARK : SELECT;
+                        next_state = link_down || below_lowest ? PARK : SELECT;
                     end
                 end
 
@@ -367,8 +369,9 @@
                 end
             endcase
 
+            // Steps stop at LOWEST_RATE
             if (step) begin
-                if (rate == RATE_LAST) begin
+                if (rate >= lowest_rate) begin
                     enter_down = 1'b1;
                     next_state = DOWN;
                 end else begin
@@ -437,6 +440,9 @@
             if (start_link) begin
                 lanes_used <= 1'b1;
             end
+            if (start_link && below_lowest) begin
+                link_down <= 1'b1;
+            end
             if (enter_down) begin
                 link_down <= 1'b1;
             end
diff -ru a/rtl/frl_tx.v b/rtl/frl_tx.v
--- a/rtl/frl_tx.v
+++ b/rtl/frl_tx.v
@@ -170,6 +170,7 @@
 
     // REGISTERS
     wire        link_en;
+    wire [2:0]  lowest_rate;
     wire [12:0] cfg_h_active;
     wire [1:0]  cfg_fmt;
     wire [7:0]  cfg_sr_period;
@@ -210,6 +211,7 @@
         .s_axi_rready     (s_axi_rready),
         .irq              (irq),
         .link_en          (link_en),
+        .lowest_rate      (lowest_rate),
         .h_active         (cfg_h_active),
         .fmt              (cfg_fmt),
         .sr_period        (cfg_sr_period),
@@ -246,6 +248,7 @@
         .rst_n        (a_rst_n),
         .link_rst_n   (al_rst_n),
         .link_en      (link_en),
+        .lowest_rate  (lowest_rate),
         .sr_period    (cfg_sr_period),
         .train_timeout(cfg_train_timeout),
         .scdc_status  (scdc_status),
