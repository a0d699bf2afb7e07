Release 2.1: range_error on an output row whose first group lies on or past
the strip's last column. Applied by make to a copy of the sources.

--- a/rtl/pse_coord_gen.sv
+++ b/rtl/pse_coord_gen.sv
@@ -519,6 +519,7 @@
   logic [18:0] group_step;
   logic [25:0] raw_distance;
   logic        x_error;
+  logic        x_edge_first;
 
   logic [9:0]  retire_base;
   logic [10:0] retire_top;
@@ -561,6 +562,11 @@
   assign raw_distance = {1'b0, p_x_saturated} - {3'b000, c_x};
   assign x_error      = p_x_negative || (!p_row_first && (raw_distance[25] || raw_distance[24:0] > 25'h0040000));
 
+  // A row that starts on or past the last column is drawn from that column
+  // alone. Only the integer part is compared: the clamped position never
+  // exceeds (src_width - 1) << 14, so it is exact.
+  assign x_edge_first = p_row_first && p_x_edge[22:14] == {p_beats_m1, 3'b111};
+
   // Retire row relative to the strip base, R = max(R, strip_base, r_first - 3)
   assign retire_base = p_strip_first ? 10'd0 : retire;
   assign retire_top  = 11'(retire) + 11'd14;
@@ -631,7 +637,7 @@
         p_valid  <= m_valid;
       end
       c_valid            <= c_load || (c_valid && !push);
-      range_error_set    <= (c_load && (x_error || p_y_negative)) || (use_record && staged_step_clamp);
+      range_error_set    <= (c_load && (x_error || p_y_negative || x_edge_first)) || (use_record && staged_step_clamp);
       extent_error_set   <= c_load && extent_error;
       sequence_error_set <= discard || extend_set;
     end
