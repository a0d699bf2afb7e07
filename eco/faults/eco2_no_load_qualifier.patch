deliberate test bug: the right-edge term of range_error loses its c_load
qualifier, so a row start that the stage before the step clamp keeps
through a core reset sets the flag again. make eco2-qualifier-selftest
applies it to a copy of its own and expects the reset_core run to fail.

--- a/build/moura_pse_eco2/source/rtl/pse_coord_gen.sv
+++ b/build/moura_pse_eco2/source/rtl/pse_coord_gen.sv
@@ -637,7 +637,7 @@
         p_valid  <= m_valid;
       end
       c_valid            <= c_load || (c_valid && !push);
-      range_error_set    <= (c_load && (x_error || p_y_negative || x_edge_first)) || (use_record && staged_step_clamp);
+      range_error_set    <= (c_load && (x_error || p_y_negative)) || x_edge_first || (use_record && staged_step_clamp);
       extent_error_set   <= c_load && extent_error;
       sequence_error_set <= discard || extend_set;
     end
