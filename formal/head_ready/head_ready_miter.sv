// ============================================================================
// head_ready_miter.sv  Window as written against its mutated copy
// ============================================================================

module head_ready_miter
  import pse_pkg::*;
(
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         head_valid,
  input  group_t       head_entry,
  input  logic         next_valid,
  input  group_t       next_entry,
  input  logic [63:0]  rd_data_even,
  input  logic [63:0]  rd_data_odd,
  input  logic         rd_valid_even,
  input  logic         rd_valid_odd,
  input  logic         credit_return,
  input  logic         group_push,
  input  logic [3:0]   group_slot_even,
  input  logic [1:0]   group_count_even,
  input  logic         group_start_even,
  input  logic [3:0]   group_slot_odd,
  input  logic [1:0]   group_count_odd,
  input  logic         group_start_odd,
`ifdef STAGING_REPAIR
  input  logic [3:0]   group_release_even,
  input  logic [3:0]   group_release_odd,
  input  logic [2:0]   group_offset,
  input  logic         group_crossing,
  input  logic [3:0]   stage_slot_even,
`else
  input  logic [2:0]   group_offset,
  input  logic         group_crossing,
  input  logic [2:0]   stage_slot_even,
`endif
  input  logic         stage_capture_even,
  input  logic [1:0]   stage_word_even,
`ifdef STAGING_REPAIR
  input  logic [3:0]   stage_slot_odd,
`else
  input  logic [2:0]   stage_slot_odd,
`endif
  input  logic         stage_capture_odd,
  input  logic [1:0]   stage_word_odd
);

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  // clk toggles at every solver step, and the reset is held for the first
  // clk period. rst_n is free after that, so a reset can assert and release
  // at any step.
  (* gclk *) logic step_clk;
  logic       clk   = 1'b0;
  logic [1:0] steps = 2'd0;

  always @(posedge step_clk) begin
    clk <= ~clk;
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
  end

  always @(*) begin
    if (steps < 2'd2) begin
      assume (!rst_n);
    end
  end

  // ==========================================================================
  // Both copies
  // ==========================================================================
  logic         issue [2];
  logic         head_issue [2];
  logic [191:0] window_even [2];
  logic [191:0] window_odd [2];
  logic [3:0]   release_slot_even [2];
  logic [3:0]   release_slot_odd [2];
  logic         start_release_even [2];
  logic         start_release_odd [2];

  pse_window #(
    .LANES (6)
  ) u_written (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .head_valid         (head_valid),
    .head_entry         (head_entry),
    .next_valid         (next_valid),
    .next_entry         (next_entry),
    .head_issue         (head_issue[0]),
    .rd_data_even       (rd_data_even),
    .rd_data_odd        (rd_data_odd),
    .rd_valid_even      (rd_valid_even),
    .rd_valid_odd       (rd_valid_odd),
    .credit_return      (credit_return),
    .issue              (issue[0]),
    .window_even        (window_even[0]),
    .window_odd         (window_odd[0]),
    .group_push         (group_push),
    .group_slot_even    (group_slot_even),
    .group_count_even   (group_count_even),
    .group_start_even   (group_start_even),
    .group_slot_odd     (group_slot_odd),
    .group_count_odd    (group_count_odd),
    .group_start_odd    (group_start_odd),
`ifdef STAGING_REPAIR
    .group_release_even (group_release_even),
    .group_release_odd  (group_release_odd),
`endif
    .group_offset       (group_offset),
    .group_crossing     (group_crossing),
    .stage_slot_even    (stage_slot_even),
    .stage_capture_even (stage_capture_even),
    .stage_word_even    (stage_word_even),
    .stage_slot_odd     (stage_slot_odd),
    .stage_capture_odd  (stage_capture_odd),
    .stage_word_odd     (stage_word_odd),
    .release_slot_even  (release_slot_even[0]),
    .release_slot_odd   (release_slot_odd[0]),
    .start_release_even (start_release_even[0]),
    .start_release_odd  (start_release_odd[0])
  );

  pse_window_mutant #(
    .LANES (6)
  ) u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .head_valid         (head_valid),
    .head_entry         (head_entry),
    .next_valid         (next_valid),
    .next_entry         (next_entry),
    .head_issue         (head_issue[1]),
    .rd_data_even       (rd_data_even),
    .rd_data_odd        (rd_data_odd),
    .rd_valid_even      (rd_valid_even),
    .rd_valid_odd       (rd_valid_odd),
    .credit_return      (credit_return),
    .issue              (issue[1]),
    .window_even        (window_even[1]),
    .window_odd         (window_odd[1]),
    .group_push         (group_push),
    .group_slot_even    (group_slot_even),
    .group_count_even   (group_count_even),
    .group_start_even   (group_start_even),
    .group_slot_odd     (group_slot_odd),
    .group_count_odd    (group_count_odd),
    .group_start_odd    (group_start_odd),
`ifdef STAGING_REPAIR
    .group_release_even (group_release_even),
    .group_release_odd  (group_release_odd),
`endif
    .group_offset       (group_offset),
    .group_crossing     (group_crossing),
    .stage_slot_even    (stage_slot_even),
    .stage_capture_even (stage_capture_even),
    .stage_word_even    (stage_word_even),
    .stage_slot_odd     (stage_slot_odd),
    .stage_capture_odd  (stage_capture_odd),
    .stage_word_odd     (stage_word_odd),
    .release_slot_even  (release_slot_even[1]),
    .release_slot_odd   (release_slot_odd[1]),
    .start_release_even (start_release_even[1]),
    .start_release_odd  (start_release_odd[1])
  );

  // ==========================================================================
  // Outputs equal at every step
  // ==========================================================================
  always @(*) begin
    assert (issue[0] == issue[1]);
    assert (head_issue[0] == head_issue[1]);
    assert (window_even[0] == window_even[1]);
    assert (window_odd[0] == window_odd[1]);
    assert (release_slot_even[0] == release_slot_even[1]);
    assert (release_slot_odd[0] == release_slot_odd[1]);
    assert (start_release_even[0] == start_release_even[1]);
    assert (start_release_odd[0] == start_release_odd[1]);
  end

`ifndef OUTPUTS_ONLY

  // ==========================================================================
  // Induction invariants
  // ==========================================================================

  // Every register but head_ready matches between the copies, and
  // head_ready may differ only while the window is not settled, which
  // holds issue low in both.
  always @(*) begin
    assert (u_written.record_count == u_mutant.record_count);
    assert (u_written.credit_count == u_mutant.credit_count);
    assert (u_written.credit_ready == u_mutant.credit_ready);
    assert (u_written.stall_count == u_mutant.stall_count);
    assert (u_written.settled == u_mutant.settled);
    assert (!u_written.settled || u_written.head_ready == u_mutant.head_ready);
    assert (u_written.u_window_gate.u_cell.enabled == u_mutant.u_window_gate.u_cell.enabled);
  end

  for (genvar index = 0; index < 8; index++) begin : g_record
    always @(*) begin
      assert (u_written.records[index] == u_mutant.records[index]);
      assert (u_written.g_record[index].u_record_gate.u_cell.enabled
              == u_mutant.g_record[index].u_record_gate.u_cell.enabled);
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    always @(*) begin
      assert (u_written.g_parity[parity].filled == u_mutant.g_parity[parity].filled);
      assert (u_written.release_slot[parity] == u_mutant.release_slot[parity]);
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_word
      always @(*) begin
        assert (u_written.g_parity[parity].words[slot] == u_mutant.g_parity[parity].words[slot]);
        assert (u_written.g_parity[parity].g_word[slot].u_word_gate.u_cell.enabled
                == u_mutant.g_parity[parity].g_word[slot].u_word_gate.u_cell.enabled);
      end
    end

    for (genvar word = 0; word < 3; word++) begin : g_start
      always @(*) begin
        assert (u_written.g_parity[parity].start_words[word] == u_mutant.g_parity[parity].start_words[word]);
        assert (u_written.g_parity[parity].g_start[word].u_start_gate.u_cell.enabled
                == u_mutant.g_parity[parity].g_start[word].u_start_gate.u_cell.enabled);
      end
    end
  end

`endif

endmodule
