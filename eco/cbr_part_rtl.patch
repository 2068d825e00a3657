--- a/rtl/part/cbr_count.v
+++ b/rtl/part/cbr_count.v
@@ -10,6 +10,11 @@
   input      [1:0] command_op,
   input      [8:0] command_line,
 
+  // Fetch at the pin register, and the next value of the return pin register's
+  // valid
+  input            fetch_valid,
+  input            return_next,
+
   output reg       free_valid,
   output reg [8:0] free_line
 );
@@ -99,18 +104,114 @@
   end
 
   // ==========================================================================
-  // Zero detection
+  // Fetch fence
   // ==========================================================================
 
+  // A line whose count reaches zero waits here until every fetch that reached the
+  // pin register no later than its decrement has left the return pin register, so
+  // that a fetch in flight never reads a line that was granted again. Fetches and
+  // returns are counted modulo 8. In the cycle after a decrement's read, the fetch
+  // count holds exactly the fetches up to the decrement's pin edge, and a line waits
+  // until the return count reaches that mark. Returns come in order with a fixed
+  // latency, so a line waits at most three edges here, and four entries take one
+  // zero every cycle.
+  reg         zero_valid;
+  reg  [8:0]  zero_line;
+  reg  [2:0]  zero_mark;
+  reg  [2:0]  fetches_taken;
+  reg         return_seen;
+  reg  [2:0]  fetches_returned;
+  reg  [35:0] hold_line;
+  reg  [11:0] hold_mark;
+  reg  [1:0]  hold_write;
+  reg  [1:0]  hold_read;
+  reg  [2:0]  hold_count;
+
+  wire        release_now;
+
+  // Zero detection, registered with the line and the fetch mark, since the count
+  // comes late from the register file and the fence's entries load on it
+  always @(posedge clk) begin
+    if (!rst_n)
+      zero_valid <= 1'b0;
+    else
+      zero_valid <= stage_valid & ~stage_set & ~stage_increment & (new_count == 8'd0);
+  end
+
+  always @(posedge clk) begin
+    zero_line <= stage_line;
+    zero_mark <= fetches_taken;
+  end
+
+  // Fetch and return counts
+  // The return is seen in a copy of the return pin register's valid, so the
+  // fence adds no load to the fr_valid pin's register.
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      fetches_taken    <= 3'd0;
+      return_seen      <= 1'b0;
+      fetches_returned <= 3'd0;
+    end else begin
+      fetches_taken    <= fetches_taken + {2'b00, fetch_valid};
+      return_seen      <= return_next;
+      fetches_returned <= fetches_returned + {2'b00, return_seen};
+    end
+  end
+
+  // Waiting lines, oldest first
+  genvar entry;
+  generate
+    for (entry = 0; entry < 4; entry = entry + 1) begin : g_hold
+      always @(posedge clk) begin
+        if (zero_valid & (hold_write == entry)) begin
+          hold_line[9*entry +: 9] <= zero_line;
+          hold_mark[3*entry +: 3] <= zero_mark;
+        end
+      end
+    end
+  endgenerate
+
+  assign release_now = (hold_count != 3'd0) & (hold_mark[3*hold_read +: 3] == fetches_returned);
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      hold_write <= 2'd0;
+      hold_read  <= 2'd0;
+      hold_count <= 3'd0;
+    end else begin
+      hold_write <= hold_write + {1'b0, zero_valid};
+      hold_read  <= hold_read + {1'b0, release_now};
+      hold_count <= hold_count + {2'b00, zero_valid} - {2'b00, release_now};
+    end
+  end
+
+  // Released line to the bitmap
   always @(posedge clk) begin
     if (!rst_n)
       free_valid <= 1'b0;
     else
-      free_valid <= stage_valid & ~stage_set & ~stage_increment & (new_count == 8'd0);
+      free_valid <= release_now;
   end
 
   always @(posedge clk) begin
-    free_line <= stage_line;
+    free_line <= hold_line[9*hold_read +: 9];
   end
 
+`ifndef SYNTHESIS
+  // Checks start with the first reset
+  reg checked;
+
+  initial checked = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      checked <= 1'b1;
+  end
+
+  // Four entries cover the return latency
+  fence_room: assert property (@(posedge clk) disable iff (!rst_n || !checked)
+    !(zero_valid & (hold_count == 3'd4) & ~release_now))
+    else $error("count fence: a fifth line waits for fetch returns");
+`endif
+
 endmodule
--- a/rtl/part/cbr_part.v
+++ b/rtl/part/cbr_part.v
@@ -142,6 +142,7 @@
 
   wire       free_valid;
   wire [8:0] free_line;
+  wire       return_next;
 
   cbr_count u_count (
     .clk           (clk),
@@ -149,6 +150,8 @@
     .command_valid (count_valid),
     .command_op    (count_op),
     .command_line  (count_line),
+    .fetch_valid   (fetch_valid),
+    .return_next   (return_next),
     .free_valid    (free_valid),
     .free_line     (free_line)
   );
@@ -238,7 +241,8 @@
     .fr_data                 (fr_data),
     .fr_err                  (fr_err),
     .line_corrected          (line_corrected),
-    .line_uncorrectable      (line_uncorrectable)
+    .line_uncorrectable      (line_uncorrectable),
+    .return_next             (return_next)
   );
 
   cbr_status #(
--- a/rtl/part/cbr_return_mux.v
+++ b/rtl/part/cbr_return_mux.v
@@ -27,7 +27,10 @@
   output reg               fr_err,
 
   output reg               line_corrected,
-  output reg               line_uncorrectable
+  output reg               line_uncorrectable,
+
+  // Next value of the return pin register's valid, for the count fence
+  output                   return_next
 );
 
   // ==========================================================================
@@ -102,6 +105,8 @@
     end
   end
 
+  assign return_next = tag_valid[3];
+
   cbr_clock_gate u_return_gate (
     .clk       (clk),
     .enable    (tag_valid[3]),
