--- a/rtl/bwc_csr.sv
+++ b/rtl/bwc_csr.sv
@@ -63,6 +63,11 @@
     localparam logic [9:0] WORD_ERROR      = 10'h007;
     localparam logic [9:0] WORD_PROTOCOL   = 10'h008;
     localparam logic [9:0] WORD_CAPABILITY = 10'h009;
+    localparam logic [9:0] WORD_HIT_SNAPSHOT      = 10'h00A;
+    localparam logic [9:0] WORD_MISS_SNAPSHOT     = 10'h00B;
+    localparam logic [9:0] WORD_LATE_SNAPSHOT     = 10'h00C;
+    localparam logic [9:0] WORD_ERROR_SNAPSHOT    = 10'h00D;
+    localparam logic [9:0] WORD_PROTOCOL_SNAPSHOT = 10'h00E;
 
     localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
     localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
@@ -74,6 +79,13 @@
     logic [31:0] error_count;
     logic [31:0] protocol_count;
     logic [31:0] protocol_step;
+    logic [31:0] protocol_restart;
+    logic        snapshot;
+    logic [31:0] hit_snapshot;
+    logic [31:0] miss_snapshot;
+    logic [31:0] late_snapshot;
+    logic [31:0] error_snapshot;
+    logic [31:0] protocol_snapshot;
     logic        hit_counted;
     logic        miss_counted;
     logic        late_counted;
@@ -101,8 +113,8 @@
     assign s_axil_wready  = write_ready;
     assign s_axil_arready = read_ready;
 
-    assign write_mapped = s_axil_awaddr[11:2] <= WORD_CAPABILITY;
-    assign read_mapped  = s_axil_araddr[11:2] <= WORD_CAPABILITY;
+    assign write_mapped = s_axil_awaddr[11:2] <= WORD_PROTOCOL_SNAPSHOT;
+    assign read_mapped  = s_axil_araddr[11:2] <= WORD_PROTOCOL_SNAPSHOT;
 
     // Ready rises one lite_clk cycle after both address and data are valid and
     // lasts one cycle. It stays low while either domain is in reset, and also
@@ -175,7 +187,12 @@
             WORD_LATE:       read_value = late_count;
             WORD_ERROR:      read_value = error_count;
             WORD_PROTOCOL:   read_value = protocol_count;
-            WORD_CAPABILITY: read_value = {8'd0, 8'd32, 8'd4, 8'(LANES)};
+            WORD_CAPABILITY: read_value = {8'd1, 8'd32, 8'd4, 8'(LANES)};
+            WORD_HIT_SNAPSHOT:      read_value = hit_snapshot;
+            WORD_MISS_SNAPSHOT:     read_value = miss_snapshot;
+            WORD_LATE_SNAPSHOT:     read_value = late_snapshot;
+            WORD_ERROR_SNAPSHOT:    read_value = error_snapshot;
+            WORD_PROTOCOL_SNAPSHOT: read_value = protocol_snapshot;
             default:         read_value = '0;
         endcase
     end
@@ -252,6 +269,29 @@
 
     assign protocol_step = &protocol_counted ? protocol_count + 32'd2 : protocol_count + 32'd1;
 
+    // Snapshot
+    // A snapshot restarts each counter with the event counted at its own
+    // edge, so that no event falls between two intervals.
+    assign snapshot = apply && write_word == WORD_CTRL && write_bytes[0] && write_value[1];
+
+    assign protocol_restart = {30'd0, &protocol_counted, ^protocol_counted};
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            hit_snapshot      <= '0;
+            miss_snapshot     <= '0;
+            late_snapshot     <= '0;
+            error_snapshot    <= '0;
+            protocol_snapshot <= '0;
+        end else if (snapshot) begin
+            hit_snapshot      <= hit_count;
+            miss_snapshot     <= miss_count;
+            late_snapshot     <= late_count;
+            error_snapshot    <= error_count;
+            protocol_snapshot <= protocol_count;
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (rst) begin
             hit_count      <= '0;
@@ -259,6 +299,12 @@
             late_count     <= '0;
             error_count    <= '0;
             protocol_count <= '0;
+        end else if (snapshot) begin
+            hit_count      <= {31'd0, hit_counted};
+            miss_count     <= {31'd0, miss_counted};
+            late_count     <= {31'd0, late_counted};
+            error_count    <= {31'd0, error_counted};
+            protocol_count <= protocol_restart;
         end else begin
             if (hit_counted) begin
                 hit_count <= hit_count + 32'd1;
