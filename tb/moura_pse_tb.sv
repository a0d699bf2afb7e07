// ============================================================================
// moura_pse_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module moura_pse_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================
  localparam int      CHAIN_BITS      = 171;
  localparam int      MAX_RECORDS     = 64;
  localparam int      MAX_BEATS       = 16384;
  localparam int      MAX_MESH        = 4096;
  localparam int      STALL_ALLOWANCE = 5;
  localparam int      MAX_POLLS       = 400;
  localparam int      OUTPUT_TIMEOUT  = 40000;
  localparam int      MAX_ERRORS      = 10;
  // The status field is rebuilt through the ring reset synchronizer and the
  // status synchronizers, about six ring_clk edges, so reads wait eight.
  localparam int      RING_SETTLE     = 8;
  localparam realtime RING_HALF       = 25.0;
  localparam realtime RING_RESET_MIN  = 200.0;
  localparam realtime WATCHDOG_NS     = 12000000.0;

  // Status field bits
  localparam int PENDING        = 0;
  localparam int OVERRUN        = 1;
  localparam int CORE_READY     = 2;
  localparam int RANGE_ERROR    = 3;
  localparam int EXTENT_ERROR   = 4;
  localparam int SEQUENCE_ERROR = 5;

  // Record fields used by the bench
  localparam int NEW_STRIP_BIT     = 0;
  localparam int OUT_GROUPS_M1_LSB = 17;
  localparam int OUT_ROWS_M1_LSB   = 25;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk         = 1'b0;
  logic        rst_n       = 1'b1;
  logic [63:0] src_data    = '0;
  logic        src_valid   = 1'b0;
  logic        src_ready;
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_ready   = 1'b0;
  logic [31:0] mesh_data   = '0;
  logic        mesh_valid  = 1'b0;
  logic        mesh_ready;
  logic        ring_clk    = 1'b0;
  logic        ring_rst_n  = 1'b1;
  logic        ring_in     = 1'b0;
  logic        ring_shift  = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_out;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [8:0]  scan_in     = '0;
  logic [8:0]  scan_out;

  moura_pse dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .src_data    (src_data),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .mesh_data   (mesh_data),
    .mesh_valid  (mesh_valid),
    .mesh_ready  (mesh_ready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================
  string       test_name   = "";
  int          seed        = 1;
  realtime     clk_period  = 8.51;
  int          error_count = 0;
  bit          finished    = 1'b0;
  longint      clk_cycle   = 0;
  logic [31:0] random_state = 32'h2545_f491;

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      end
      $finish;
    end
  endtask

  task automatic report_error(input string message);
    if (!finished) begin
      error_count++;
      $display("ERROR %s at %0.3f ns, clk cycle %0d: %s", test_name, $realtime, clk_cycle, message);
      if (error_count >= MAX_ERRORS) begin
        finish_run();
      end
    end
  endtask

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (percent > 0) && ((random_word() % 100) < percent);
  endfunction

  function automatic logic [1:0] gray(input int count);
    logic [1:0] binary;
    binary = 2'(count);
    return {binary[1], binary[1] ^ binary[0]};
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 8.51;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts off the core clock's grid, as the two are asynchronous
  initial begin
    #(3.7);
    forever begin
      #(RING_HALF);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    clk_cycle++;
  end

  initial begin
    #(WATCHDOG_NS);
    report_error("watchdog: the run did not finish in time");
    finish_run();
  end

  // ==========================================================================
  // Reset tracking
  // ==========================================================================
  bit  reset_seen          = 1'b0;
  int  reset_assertions    = 0;
  int  edges_since_release = 0;

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    reset_assertions++;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_release = 0;
    end else if (edges_since_release < 1000000) begin
      edges_since_release++;
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================
  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  started;
    logic [3:0]  crossings;
    logic [15:0] tag;
    logic [31:0] index;
    logic [3:0]  strip;
    logic [15:0] row;
    logic [15:0] group;
  } expect_t;

  logic [163:0] case_ring   [0:MAX_RECORDS-1];
  logic [63:0]  case_source [0:MAX_BEATS-1];
  logic [31:0]  case_mesh   [0:MAX_MESH-1];
  logic [63:0]  case_expect [0:MAX_BEATS-1];
  logic [7:0]   case_cross  [0:MAX_BEATS-1];
  logic [31:0]  case_meta   [0:7];

  int case_records      = 0;
  int case_source_beats = 0;
  int case_mesh_entries = 0;
  int case_out_beats    = 0;
  int case_crossings    = 0;
  int case_sticky       = 0;
  int case_groups       = 0;
  int case_lanes        = 0;

  // LANES of the run, from +lanes=N or else from the first case loaded
  int run_lanes = 0;

  task automatic load_case(input string name);
    string folder;
    int    started;
    int    crossings;
    bit    bad_record;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8; i++) begin
      case_meta[i] = '1;
    end
    $readmemh({folder, "meta.hex"}, case_meta);
    if (case_meta[0] == 0 || case_meta[0] > MAX_RECORDS || case_meta[1] > MAX_BEATS
        || case_meta[2] > MAX_MESH || case_meta[3] > MAX_BEATS || case_meta[7] < 6 || case_meta[7] > 8
        || case_meta[3] * 8 != case_meta[6] * case_meta[7]) begin
      report_error($sformatf("case %s: meta.hex is missing or does not fit this bench (LANES %0d)", name, case_meta[7]));
      finish_run();
    end
    if (run_lanes == 0) begin
      run_lanes = int'(case_meta[7]);
    end
    if (case_meta[7] != 32'(run_lanes)) begin
      report_error($sformatf("case %s is written for LANES %0d, the run expects %0d", name, case_meta[7], run_lanes));
      finish_run();
    end
    $readmemh({folder, "ring.hex"}, case_ring);
    $readmemh({folder, "source.hex"}, case_source);
    $readmemh({folder, "mesh.hex"}, case_mesh);
    $readmemh({folder, "expect.hex"}, case_expect);
    for (int i = 0; i < int'(case_meta[3]); i++) begin
      case_cross[i] = '1;
    end
    $readmemh({folder, "cross.hex"}, case_cross);
    case_records      = int'(case_meta[0]);
    case_source_beats = int'(case_meta[1]);
    case_mesh_entries = int'(case_meta[2]);
    case_out_beats    = int'(case_meta[3]);
    case_crossings    = int'(case_meta[4]);
    case_sticky       = int'(case_meta[5]);
    case_groups       = int'(case_meta[6]);
    case_lanes        = int'(case_meta[7]);

    // Beat records: groups started in the beat, crossings before them
    started    = 0;
    crossings  = 0;
    bad_record = 1'b0;
    for (int i = 0; i < case_out_beats; i++) begin
      started   += int'(case_cross[i][7:4]);
      crossings += int'(case_cross[i][3:0]);
      bad_record |= case_cross[i][7:4] == 4'd0 || case_cross[i][7:4] > 4'd2 || case_cross[i][3:0] > case_cross[i][7:4];
    end
    if (bad_record || started != case_groups || crossings != case_crossings) begin
      report_error($sformatf("case %s: cross.hex holds %0d groups and %0d crossings, meta.hex %0d and %0d%s", name,
                             started, crossings, case_groups, case_crossings, bad_record ? ", with a bad beat record" : ""));
      finish_run();
    end
  endtask

  function automatic logic [162:0] record_of(input int index);
    return case_ring[index][162:0];
  endfunction

  // ==========================================================================
  // Stream agents
  // ==========================================================================
  logic [63:0] source_queue [$];
  logic [31:0] mesh_queue   [$];
  expect_t     expect_queue [$];
  string       tag_names    [$];

  int     source_gap_percent = 0;
  int     mesh_gap_percent   = 0;
  int     sink_stall_percent = 0;
  bit     source_pause       = 1'b0;
  bit     sink_hold          = 1'b0;
  bit     sink_discard       = 1'b0;
  bit     random_inputs      = 1'b0;
  bit     source_fire        = 1'b0;
  bit     mesh_fire          = 1'b0;
  bit     out_fire           = 1'b0;
  bit     out_waiting        = 1'b0;
  logic [63:0] out_waiting_data = '0;
  int     waiting_mark       = 0;
  longint source_accepted    = 0;
  longint mesh_accepted      = 0;
  longint out_delivered      = 0;
  bit     measuring          = 1'b0;
  longint out_cycles    [$];
  int     out_started   [$];
  int     out_crossings [$];
  int     out_strips    [$];
  longint source_first_cycle = -1;
  int     source_measured    = 0;

  function automatic void queue_inputs();
    for (int i = 0; i < case_source_beats; i++) begin
      source_queue.push_back(case_source[i]);
    end
    for (int i = 0; i < case_mesh_entries; i++) begin
      mesh_queue.push_back(case_mesh[i]);
    end
  endfunction

  task automatic queue_expected(input string label);
    int      tag;
    int      strip;
    int      row;
    int      beat;
    int      beats_per_row;
    int      rows_left;
    int      record;
    expect_t entry;
    tag = tag_names.size();
    tag_names.push_back(label);

    // Position of each beat, from the strip records
    strip = -1;
    record = 0;
    rows_left = 0;
    row = 0;
    beat = 0;
    beats_per_row = 1;
    for (int i = 0; i < case_out_beats; i++) begin
      if (rows_left == 0) begin
        while (record < case_records && !case_ring[record][NEW_STRIP_BIT]) begin
          record++;
        end
        if (record < case_records) begin
          beats_per_row = (int'(case_ring[record][OUT_GROUPS_M1_LSB +: 8]) + 1) * case_lanes / 8;
          rows_left = int'(case_ring[record][OUT_ROWS_M1_LSB +: 10]) + 1;
          record++;
        end else begin
          rows_left = 1 << 20;
        end
        strip++;
        row = 0;
        beat = 0;
      end
      entry.data      = case_expect[i];
      entry.started   = case_cross[i][7:4];
      entry.crossings = case_cross[i][3:0];
      entry.tag       = 16'(tag);
      entry.index     = 32'(i);
      entry.strip     = 4'(strip);
      entry.row       = 16'(row);
      entry.group     = 16'(8 * beat / case_lanes);
      expect_queue.push_back(entry);
      beat++;
      if (beat >= beats_per_row) begin
        beat = 0;
        row++;
        rows_left--;
      end
    end
  endtask

  task automatic queue_case(input string label);
    queue_inputs();
    queue_expected(label);
  endtask

  // Called at a control point only, so that no transfer is under way
  function automatic void flush_streams();
    source_queue.delete();
    mesh_queue.delete();
    expect_queue.delete();
    src_valid   = 1'b0;
    mesh_valid  = 1'b0;
    source_fire = 1'b0;
    mesh_fire   = 1'b0;
  endfunction

  task automatic take_output();
    expect_t entry;
    if (sink_discard) begin
      out_delivered++;
    end else if (expect_queue.size() == 0) begin
      report_error($sformatf("unexpected output beat %016h", out_data));
    end else begin
      entry = expect_queue.pop_front();
      if (out_data !== entry.data) begin
        report_error($sformatf("case %s beat %0d (strip %0d, output row %0d, pixel 0 in group %0d): expected %016h, got %016h",
                               tag_names[entry.tag], entry.index, entry.strip, entry.row, entry.group,
                               entry.data, out_data));
      end
      out_delivered++;
      if (measuring) begin
        out_cycles.push_back(clk_cycle + 1);
        out_started.push_back(int'(entry.started));
        out_crossings.push_back(int'(entry.crossings));
        out_strips.push_back(int'(entry.strip));
      end
    end
  endtask

  task automatic sample_ports();
    bit window;
    if (reset_seen) begin
      window = !rst_n || edges_since_release < 2;
      if (window && src_ready !== 1'b0) begin
        report_error("src_ready is high during the core reset or within two clk edges of its release");
      end
      if (window && mesh_ready !== 1'b0) begin
        report_error("mesh_ready is high during the core reset or within two clk edges of its release");
      end
      if (window && out_valid !== 1'b0) begin
        report_error("out_valid is high during the core reset or within two clk edges of its release");
      end
      if (out_waiting && rst_n && reset_assertions == waiting_mark) begin
        if (out_valid !== 1'b1) begin
          report_error("out_valid fell before out_ready took the beat");
        end else if (out_data !== out_waiting_data) begin
          report_error($sformatf("out_data changed from %016h to %016h while out_valid waited for out_ready",
                                 out_waiting_data, out_data));
        end
      end
    end
    source_fire = src_valid && src_ready;
    mesh_fire   = mesh_valid && mesh_ready;
    out_fire    = out_valid && out_ready;
    if (out_fire && reset_seen) begin
      take_output();
    end
    out_waiting      = reset_seen && out_valid && !out_ready;
    out_waiting_data = out_data;
    waiting_mark     = reset_assertions;
  endtask

  // Inputs change on the falling edge and the ports are read a quarter period
  // later, so every transfer is known before the rising edge that makes it.
  always @(negedge clk) begin
    if (source_fire) begin
      // The writer takes two beats before it holds its strip record, so
      // the third marks the start of the strip's writing
      if (measuring && source_measured < 3) begin
        source_measured++;
        if (source_measured == 3) begin
          source_first_cycle = clk_cycle;
        end
      end
      if (source_queue.size() > 0 && !random_inputs) begin
        void'(source_queue.pop_front());
      end
      src_valid = 1'b0;
      source_accepted++;
    end
    if (mesh_fire) begin
      if (mesh_queue.size() > 0 && !random_inputs) begin
        void'(mesh_queue.pop_front());
      end
      mesh_valid = 1'b0;
      mesh_accepted++;
    end

    if (random_inputs) begin
      if (!src_valid && chance(50)) begin
        src_valid = 1'b1;
        src_data  = {random_word(), random_word()};
      end
      if (!mesh_valid && chance(50)) begin
        mesh_valid = 1'b1;
        mesh_data  = random_word();
      end
    end else begin
      if (!src_valid && !source_pause && source_queue.size() > 0 && !chance(source_gap_percent)) begin
        src_valid = 1'b1;
        src_data  = source_queue[0];
      end
      if (!mesh_valid && mesh_queue.size() > 0 && !chance(mesh_gap_percent)) begin
        mesh_valid = 1'b1;
        mesh_data  = mesh_queue[0];
      end
    end
    out_ready = !sink_hold && !chance(sink_stall_percent);

    #(clk_period / 4.0);
    sample_ports();
  end

  // Bench actions on the core side happen here, between the input change and
  // the port sampling of the same cycle.
  task automatic control_point();
    @(negedge clk);
    #(clk_period / 8.0);
  endtask

  task automatic wait_outputs(input string label);
    longint last;
    int     idle;
    last = out_delivered;
    idle = 0;
    while (expect_queue.size() > 0 && !finished) begin
      @(posedge clk);
      if (out_delivered != last) begin
        last = out_delivered;
        idle = 0;
      end else begin
        idle++;
        if (idle > OUTPUT_TIMEOUT) begin
          report_error($sformatf("%s: no output beat for %0d clk cycles, waiting for beat %0d of %s (%0d beats outstanding)",
                                 label, OUTPUT_TIMEOUT, expect_queue[0].index, tag_names[expect_queue[0].tag],
                                 expect_queue.size()));
          finish_run();
        end
      end
    end
  endtask

  // ==========================================================================
  // Ring host
  // ==========================================================================
  logic [162:0] chain_expect  = '0;
  bit           chain_known   = 1'b0;
  bit           ring_abort    = 1'b0;
  bit           host_busy     = 1'b0;
  int           taken_expect  = 0;
  bit           taken_may_lag = 1'b0;

  task automatic ring_idle(input int cycles);
    for (int i = 0; i < cycles && !ring_abort; i++) begin
      @(negedge ring_clk);
    end
  endtask

  // Shifts a frame in, most significant bit first, and returns the status
  // that left through ring_out. The record bits that leave are checked
  // against the frame that went in before.
  task automatic ring_frame(input logic [162:0] record, output logic [7:0] status, output bit complete);
    logic [170:0] frame;
    logic [170:0] seen;
    frame    = {record, 8'h00};
    seen     = '0;
    complete = 1'b0;
    status   = '0;
    @(negedge ring_clk);
    ring_shift = 1'b1;
    ring_in    = frame[CHAIN_BITS-1];
    for (int k = 1; k <= CHAIN_BITS; k++) begin
      @(negedge ring_clk);
      seen[CHAIN_BITS-k] = ring_out;
      if (ring_abort) begin
        ring_shift  = 1'b0;
        ring_in     = 1'b0;
        chain_known = 1'b0;
        return;
      end
      if (k < CHAIN_BITS) begin
        ring_in = frame[CHAIN_BITS-1-k];
      end
    end
    ring_shift = 1'b0;
    ring_in    = 1'b0;
    status      = seen[7:0];
    complete    = 1'b1;
    if (chain_known && seen[170:8] !== chain_expect) begin
      if (seen[170:9] === chain_expect[161:0]) begin
        report_error("ring_out is one bit ahead of the chain: the bit shifted out of chain bit 170 must appear on ring_out after the shift edge");
      end else begin
        report_error($sformatf("record bits shifted out of the chain differ from those shifted in: got %041h, expected %041h",
                               seen[170:8], chain_expect));
      end
    end
    chain_expect = record;
    chain_known  = 1'b1;
  endtask

  task automatic ring_pulse_update();
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // The copy, and so taken_count, follows the acknowledge by two clk cycles,
  // so the read that first shows pending low may still show the old count.
  task automatic check_taken(input logic [7:0] status, input string where);
    if (status[7:6] === gray(taken_expect)) begin
      taken_may_lag = 1'b0;
    end else if (!(taken_may_lag && status[7:6] === gray(taken_expect - 1))) begin
      report_error($sformatf("%s: taken_count is %02b, expected %02b (Gray of %0d records)",
                             where, status[7:6], gray(taken_expect), taken_expect));
    end
  endtask

  task automatic check_running_status(input logic [7:0] status, input string where);
    if (status[OVERRUN]) begin
      report_error($sformatf("%s: overrun is set, but no update was sent while one was pending", where));
    end
    if (!status[CORE_READY]) begin
      report_error($sformatf("%s: core_ready is low while the core is out of reset", where));
    end
    check_taken(status, where);
  endtask

  // Sends one record: shifts it in while reading the status, repeats until
  // no update is pending, then transfers it.
  task automatic ring_send(input logic [162:0] record, input string where, input int idle_after);
    logic [7:0] status;
    bit         complete;
    int         polls;
    polls = 0;
    forever begin
      ring_frame(record, status, complete);
      if (!complete) begin
        return;
      end
      check_running_status(status, where);
      if (!status[PENDING]) begin
        break;
      end
      polls++;
      if (polls > MAX_POLLS) begin
        report_error($sformatf("%s: pending stayed high over %0d status reads", where, MAX_POLLS));
        finish_run();
      end
      ring_idle(2);
      if (ring_abort) begin
        return;
      end
    end
    ring_pulse_update();
    taken_expect++;
    taken_may_lag = 1'b1;
    ring_idle(idle_after);
  endtask

  task automatic send_records(input int first, input int last, input string label);
    host_busy = 1'b1;
    for (int i = first; i <= last && !ring_abort; i++) begin
      ring_send(record_of(i), $sformatf("%s record %0d", label, i), 6);
    end
    host_busy = 1'b0;
  endtask

  task automatic read_status(output logic [7:0] status);
    bit complete;
    ring_frame(chain_known ? chain_expect : '0, status, complete);
  endtask

  // Reads the status until no update is pending
  task automatic wait_not_pending(input string where, output logic [7:0] status);
    int polls;
    polls = 0;
    read_status(status);
    while (status[PENDING]) begin
      polls++;
      if (polls > MAX_POLLS) begin
        report_error($sformatf("%s: pending stayed high over %0d status reads", where, MAX_POLLS));
        finish_run();
      end
      ring_idle(2);
      read_status(status);
    end
  endtask

  task automatic check_final_status(input int sticky, input string where);
    logic [7:0] status;
    ring_idle(8);
    wait_not_pending(where, status);
    ring_idle(8);
    read_status(status);
    if (status[OVERRUN]) begin
      report_error($sformatf("%s: overrun is set", where));
    end
    if (!status[CORE_READY]) begin
      report_error($sformatf("%s: core_ready is low", where));
    end
    if ({status[SEQUENCE_ERROR], status[EXTENT_ERROR], status[RANGE_ERROR]} !== 3'(sticky)) begin
      report_error($sformatf("%s: sticky status sequence/extent/range is %03b, expected %03b",
                             where, {status[SEQUENCE_ERROR], status[EXTENT_ERROR], status[RANGE_ERROR]}, 3'(sticky)));
    end
    if (status[7:6] !== gray(taken_expect)) begin
      report_error($sformatf("%s: taken_count is %02b, expected %02b (Gray of %0d records)",
                             where, status[7:6], gray(taken_expect), taken_expect));
    end
    taken_may_lag = 1'b0;
    $display("INFO %s: status %08b", where, status);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic power_on_reset();
    #(1.0);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    control_point();
    rst_n = 1'b1;
    chain_expect  = '0;
    chain_known   = 1'b1;
    taken_expect  = 0;
    taken_may_lag = 1'b0;
    ring_idle(4);
  endtask

  // Core reset for a number of clk cycles, asserted at once, so the caller
  // stands at a control point. The case is queued again while the reset is
  // held, so the source and mesh offers already stand at the release.
  task automatic core_reset(input int cycles, input bit requeue, input string label);
    rst_n = 1'b0;
    flush_streams();
    taken_expect  = 0;
    taken_may_lag = 1'b0;
    if (requeue) begin
      queue_case(label);
    end
    repeat (cycles) control_point();
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input realtime length);
    ring_rst_n  = 1'b0;
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    ring_in     = 1'b0;
    #(length);
    ring_rst_n   = 1'b1;
    chain_expect = '0;
    chain_known  = 1'b1;
    ring_idle(RING_SETTLE);
  endtask

  // ==========================================================================
  // Updates around a reset release
  // ==========================================================================

  // Releases fall 1 to 10 ns after a falling edge of ring_clk, well away
  // from its rising edges, so that the rising edges after a release can be
  // counted. An update at the first or second of them is ignored and one at
  // the third is taken.
  task automatic release_after_ring_fall(input bit core, input bit ring);
    @(negedge ring_clk);
    control_point();
    if (core) begin
      rst_n = 1'b1;
    end
    if (ring) begin
      ring_rst_n = 1'b1;
    end
  endtask

  // Holds ring_update high at exactly one rising edge of ring_clk, counted
  // from a release made by release_after_ring_fall
  task automatic update_at_edge(input int edge_number);
    for (int i = 1; i < edge_number; i++) begin
      @(negedge ring_clk);
    end
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic check_release_update(input int edge_number, input bit sequence_set, input string where);
    logic [7:0] status;
    string      outcome;
    outcome = "ignored";
    if (edge_number >= 3) begin
      outcome = "taken";
    end
    ring_idle(RING_SETTLE);
    read_status(status);
    if (status[PENDING] || status[OVERRUN] || !status[CORE_READY] || status[7:6] !== gray(taken_expect)
        || status[SEQUENCE_ERROR] !== sequence_set) begin
      report_error($sformatf("%s: status %08b after an update at ring_clk edge %0d after the release, expected it %s (taken_count %02b, sequence_error %0b)",
                             where, status, edge_number, outcome, gray(taken_expect), sequence_set));
    end
    taken_may_lag = 1'b0;
  endtask

  // The chain holds a strip record, which only the update at the third edge
  // copies
  task automatic updates_after_core_reset();
    logic [7:0] status;
    bit         complete;
    load_case("tiny");
    ring_frame(record_of(0), status, complete);
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      control_point();
      $display("INFO core reset: update at ring_clk edge %0d after the release", edge_number);
      rst_n = 1'b0;
      flush_streams();
      taken_expect  = 0;
      taken_may_lag = 1'b0;
      if (edge_number == 3) begin
        queue_case("tiny after an update at the third edge");
      end
      repeat (4) control_point();
      release_after_ring_fall(1'b1, 1'b0);
      update_at_edge(edge_number);
      if (edge_number == 3) begin
        taken_expect = 1;
      end
      check_release_update(edge_number, 1'b0, "core reset");
    end
    wait_outputs("tiny after an update at the third edge");
    check_final_status(0, "tiny after an update at the third edge");
  endtask

  // The reset clears the chain, so the update at the third edge copies a
  // record with new_strip at 0, which sets sequence_error with no strip
  // active
  task automatic updates_after_ring_reset(input int sticky);
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      @(negedge ring_clk);
      $display("INFO ring reset: update at ring_clk edge %0d after the release", edge_number);
      ring_rst_n  = 1'b0;
      ring_shift  = 1'b0;
      ring_update = 1'b0;
      ring_in     = 1'b0;
      #(RING_RESET_MIN);
      release_after_ring_fall(1'b0, 1'b1);
      chain_expect = '0;
      chain_known  = 1'b1;
      update_at_edge(edge_number);
      if (edge_number == 3) begin
        taken_expect++;
      end
      check_release_update(edge_number, edge_number == 3, "ring reset");
    end
    check_final_status(sticky | 4, "updates after ring resets");
  endtask

  // An update at the third edge after the first release is ignored, because
  // the other reset still holds. After the later release the third edge
  // copies the cleared chain.
  task automatic updates_after_both_resets();
    for (int ring_first = 1; ring_first >= 0; ring_first--) begin
      for (int edge_number = 1; edge_number <= 3; edge_number++) begin
        control_point();
        $display("INFO both resets, %s released first: update at ring_clk edge %0d after the later release",
                 ring_first ? "ring" : "core", edge_number);
        rst_n       = 1'b0;
        ring_rst_n  = 1'b0;
        ring_shift  = 1'b0;
        ring_update = 1'b0;
        ring_in     = 1'b0;
        flush_streams();
        taken_expect  = 0;
        taken_may_lag = 1'b0;
        #(RING_RESET_MIN);
        release_after_ring_fall(!ring_first, ring_first);
        update_at_edge(3);
        ring_idle(1);
        release_after_ring_fall(ring_first, !ring_first);
        chain_expect = '0;
        chain_known  = 1'b1;
        update_at_edge(edge_number);
        if (edge_number == 3) begin
          taken_expect = 1;
        end
        check_release_update(edge_number, edge_number == 3, ring_first ? "both resets, ring first" : "both resets, core first");
      end
    end
  endtask

  task automatic stop_host();
    ring_abort = 1'b1;
    wait (!host_busy);
    ring_abort  = 1'b0;
    ring_shift  = 1'b0;
    ring_update = 1'b0;
  endtask

  // Control points spent in a wait loop of the sequencer
  int wait_steps = 0;

  task automatic control_step(input string where);
    control_point();
    wait_steps++;
    if (wait_steps > OUTPUT_TIMEOUT) begin
      report_error($sformatf("%s: the awaited port state did not occur", where));
      finish_run();
    end
  endtask

  task automatic wait_delivered(input longint count, input string where);
    int idle;
    idle = 0;
    while (out_delivered < count && !finished) begin
      @(posedge clk);
      idle++;
      if (idle > OUTPUT_TIMEOUT) begin
        report_error($sformatf("%s: output beat %0d did not arrive", where, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(input longint count, input string where);
    int idle;
    idle = 0;
    while (source_accepted < count && !finished) begin
      @(posedge clk);
      idle++;
      if (idle > OUTPUT_TIMEOUT) begin
        report_error($sformatf("%s: source beat %0d was not accepted", where, count));
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Case runs
  // ==========================================================================
  task automatic run_case(input string name, input bit measure);
    load_case(name);
    queue_case(name);
    measuring = measure;
    out_cycles.delete();
    out_started.delete();
    out_crossings.delete();
    out_strips.delete();
    source_first_cycle = -1;
    source_measured    = 0;
    send_records(0, case_records - 1, name);
    wait_outputs(name);
    measuring = 1'b0;
    check_final_status(case_sticky, name);
    $display("INFO case %s: %0d output beats checked, LANES %0d", name, case_out_beats, case_lanes);
  endtask

  // A beat is complete when the group that holds its last pixel is, so the
  // groups made between two beats are those that start in the later one. A
  // beat may follow the one before by one cycle per such group, plus five
  // per crossing before them. The cycles beyond that are excess stalls.
  task automatic measure_stalls(input string name, output longint groups, output longint cycles, output longint excess);
    longint stall;
    longint allowance;
    int     beats;
    int     shown;
    beats  = out_cycles.size();
    groups = case_groups;
    cycles = beats > 0 ? out_cycles[beats-1] - out_cycles[0] + out_started[0] : 0;
    excess = 0;
    shown  = 0;
    for (int i = 1; i < beats; i++) begin
      stall = out_cycles[i] - out_cycles[i-1] - out_started[i];
      allowance = STALL_ALLOWANCE * out_crossings[i];
      if (stall > allowance) begin
        excess += stall - allowance;
        if (shown < 10) begin
          $display("INFO %s: %0d stall cycles before beat %0d (crossings %0d)", name, stall, i, out_crossings[i]);
          shown++;
        end
      end
    end
    if (beats != case_out_beats) begin
      report_error($sformatf("%s: %0d output beats timed, %0d expected", name, beats, case_out_beats));
    end
  endtask

  // Throughput across back-to-back strips. The stall before the first beat
  // of each later strip, beyond the allowance, is what its strip-start wait
  // costs. The first strip waits before the first output beat, so its wait
  // is reported on its own, from the third source beat.
  task automatic measure_strips(input string name);
    longint groups;
    longint cycles;
    longint excess;
    longint stall;
    longint start_stalls;
    longint first_wait;
    int     strips;
    measure_stalls(name, groups, cycles, excess);
    start_stalls = 0;
    strips       = out_strips.size() > 0 ? 1 : 0;
    for (int i = 1; i < out_strips.size(); i++) begin
      if (out_strips[i] != out_strips[i-1]) begin
        stall = out_cycles[i] - out_cycles[i-1] - out_started[i];
        $display("INFO %s: strip %0d starts after %0d stall cycles, %0d crossings before its first beat",
                 name, out_strips[i], stall, out_crossings[i]);
        stall -= STALL_ALLOWANCE * out_crossings[i];
        start_stalls += stall > 0 ? stall : 0;
        strips++;
      end
    end
    first_wait = out_cycles.size() > 0 && source_first_cycle >= 0 ? out_cycles[0] - source_first_cycle : -1;
    $display("FIGURE %s_groups %0d", name, groups);
    $display("FIGURE %s_cycles %0d", name, cycles);
    $display("FIGURE %s_strips %0d", name, strips);
    $display("FIGURE %s_strip_start_stalls %0d", name, start_stalls);
    $display("FIGURE %s_other_excess_stalls %0d", name, excess - start_stalls);
    $display("FIGURE %s_first_strip_wait %0d", name, first_wait);
    if (cycles > 0 && strips > 0) begin
      $display("FIGURE %s_groups_per_cycle %0.4f", name, real'(groups) / real'(cycles));
      $display("INFO %s: %0d groups in %0d cycles over %0d strips, %0.4f groups per cycle, (groups + 5 * crossings) / cycles = %0.4f",
               name, groups, cycles, strips, real'(groups) / real'(cycles),
               real'(groups + STALL_ALLOWANCE * case_crossings) / real'(cycles));
      $display("INFO %s: strip starts cost %0d cycles beyond the allowance, %0.1f per later strip; first output beat %0d cycles after the third source beat",
               name, start_stalls, strips > 1 ? real'(start_stalls) / real'(strips - 1) : 0.0, first_wait);
    end
  endtask

  // ==========================================================================
  // Tests: function and throughput
  // ==========================================================================
  task automatic test_workload();
    longint groups;
    longint cycles;
    longint excess;
    power_on_reset();
    run_case("workload", 1'b1);
    measure_stalls("workload", groups, cycles, excess);
    $display("FIGURE workload_groups %0d", groups);
    $display("FIGURE workload_cycles %0d", cycles);
    $display("FIGURE workload_crossings %0d", case_crossings);
    $display("FIGURE workload_excess_stalls %0d", excess);
    if (cycles > 0) begin
      $display("INFO workload: %0d groups in %0d cycles, (groups + 5 * crossings) / cycles = %0.4f",
               groups, cycles, real'(groups + STALL_ALLOWANCE * case_crossings) / real'(cycles));
    end
    if (excess != 0) begin
      report_error($sformatf("workload: %0d stall cycles beyond the allowance", excess));
    end
    if (cycles == 0 || groups + STALL_ALLOWANCE * case_crossings < cycles) begin
      report_error("workload: (groups + 5 * crossings) / cycles is below 1.0");
    end
  endtask

  task automatic test_magnify();
    longint groups;
    longint cycles;
    longint excess;
    power_on_reset();
    run_case("magnify", 1'b1);
    measure_stalls("magnify", groups, cycles, excess);
    $display("FIGURE magnify_excess_stalls %0d", excess);
    $display("INFO magnify: %0d groups in %0d cycles", groups, cycles);
    if (excess != 0) begin
      report_error($sformatf("magnify: %0d stall cycles beyond the allowance", excess));
    end
  endtask

  task automatic test_plain(input string name);
    power_on_reset();
    run_case(name, 1'b0);
  endtask

  task automatic test_stall();
    power_on_reset();
    source_gap_percent = 30;
    mesh_gap_percent   = 40;
    sink_stall_percent = 35;
    run_case("backtrack", 1'b0);
    run_case("stripes", 1'b0);
    run_case("areas", 1'b0);

    // Heavy sink stalls keep the fetch look-ahead at the tail of the
    // coordinate queue, so most groups are planned against the last
    // allocation rather than one still in flight.
    source_gap_percent = 0;
    mesh_gap_percent   = 0;
    sink_stall_percent = 85;
    run_case("areas", 1'b0);
  endtask

  // Groups of the overlap case reach back into beats that the group before
  // them staged. Sink stalls let the look-ahead run dry, so most of them are
  // planned against the last allocation rather than one still in flight.
  task automatic test_backtrack();
    power_on_reset();
    run_case("backtrack", 1'b0);
    sink_stall_percent = 50;
    run_case("overlap", 1'b0);
  endtask

  task automatic test_stripes();
    power_on_reset();
    run_case("stripes", 1'b1);
    measure_strips("stripes");
    run_case("multistrip", 1'b1);
    measure_strips("multistrip");
  endtask

  task automatic test_meshwrap();
    power_on_reset();
    mesh_gap_percent = 45;
    run_case("meshwrap", 1'b0);
  endtask

  task automatic test_areas_edges();
    power_on_reset();
    run_case("areas", 1'b0);
    control_point();
    core_reset(4, 1'b0, "");
    ring_idle(4);
    run_case("edges", 1'b0);
    control_point();
    core_reset(4, 1'b0, "");
    ring_idle(4);
    run_case("sequence", 1'b0);
    control_point();
    core_reset(4, 1'b0, "");
    ring_idle(4);
    run_case("rightedge", 1'b0);
  endtask

  // ==========================================================================
  // Tests: core reset
  // ==========================================================================
  task automatic check_after_core_reset(input string where);
    logic [7:0] status;
    ring_idle(4);
    read_status(status);
    if (status[PENDING]) begin
      report_error($sformatf("%s: pending is still high after the core reset", where));
    end
    if (status[7:3] !== 5'b0 || status[OVERRUN]) begin
      report_error($sformatf("%s: status %08b after the core reset, expected taken_count, sticky bits and overrun clear",
                             where, status));
    end
    if (!status[CORE_READY]) begin
      report_error($sformatf("%s: core_ready is low after the core reset", where));
    end
  endtask

  task automatic resend_and_check(input string where);
    check_after_core_reset(where);
    send_records(0, case_records - 1, where);
    wait_outputs(where);
    check_final_status(case_sticky, where);
  endtask

  task automatic test_reset_core();
    longint     mark;
    logic [7:0] status;
    power_on_reset();
    load_case("areas");

    // One update, reset during a source transfer
    queue_case("areas before core reset 1");
    ring_send(record_of(0), "areas record 0", 6);
    mark = source_accepted;
    wait_steps = 0;
    do control_step("core reset 1"); while (!(source_accepted >= mark + 150 && src_valid && src_ready) && !finished);
    $display("INFO core reset 1: after 1 update, with a source beat in transfer");
    core_reset(4, 1'b1, "areas after core reset 1");
    resend_and_check("areas after core reset 1");

    // Two updates, reset while an output beat waits for out_ready
    queue_case("areas before core reset 2");
    mark = out_delivered;
    ring_send(record_of(0), "areas record 0", 6);
    ring_send(record_of(1), "areas record 1", 6);
    wait_delivered(mark + 40, "core reset 2");
    sink_hold = 1'b1;
    wait_steps = 0;
    do control_step("core reset 2"); while (!out_valid && !finished);
    repeat (3) control_point();
    $display("INFO core reset 2: after 2 updates, with an output beat waiting");
    core_reset(4, 1'b1, "areas after core reset 2");
    sink_hold = 1'b0;
    resend_and_check("areas after core reset 2");

    // One update, reset while it crosses to the core
    queue_case("areas before core reset 3");
    ring_send(record_of(0), "areas record 0", 0);
    control_point();
    $display("INFO core reset 3: after 1 update, during its transfer to the core");
    core_reset(4, 1'b1, "areas after core reset 3");
    resend_and_check("areas after core reset 3");

    // No update, reset during a mesh transfer
    mesh_gap_percent = 60;
    mark = mesh_accepted;
    queue_case("areas before core reset 4");
    wait_steps = 0;
    do control_step("core reset 4"); while (!(mesh_accepted >= mark + 5 && mesh_valid && mesh_ready) && !finished);
    $display("INFO core reset 4: before any update, with a mesh entry in transfer");
    core_reset(4, 1'b1, "areas after core reset 4");
    mesh_gap_percent = 0;
    resend_and_check("areas after core reset 4");

    // Three updates, reset while the third is pending behind a full held record
    queue_case("areas before core reset 5");
    mark = source_accepted;
    ring_send(record_of(0), "areas record 0", 6);
    wait_accepted(mark + 100, "core reset 5");
    source_pause = 1'b1;
    ring_send(record_of(1), "areas record 1", 6);
    ring_send(record_of(2), "areas record 2", 6);
    read_status(status);
    if (!status[PENDING]) begin
      report_error("core reset 5: record 2 is not pending while the source is held back");
    end
    control_point();
    $display("INFO core reset 5: after 3 updates, the last one pending");
    core_reset(4, 1'b1, "areas after core reset 5");
    source_pause = 1'b0;
    resend_and_check("areas after core reset 5");

    // Updates at the first three ring_clk edges after a core reset
    updates_after_core_reset();
  endtask

  // ==========================================================================
  // Tests: ring reset
  // ==========================================================================
  task automatic ring_reset_in_traffic(input string where);
    logic [7:0] status;
    if (expect_queue.size() == 0) begin
      report_error($sformatf("%s: the output finished before the ring reset", where));
    end
    @(negedge ring_clk);
    #(real'(random_word() % 50));
    ring_reset(RING_RESET_MIN);
    read_status(status);
    if (status[PENDING] || status[OVERRUN] || !status[CORE_READY] || status[7:6] !== gray(taken_expect)) begin
      report_error($sformatf("%s: status %08b after the ring reset, expected taken_count %02b, core_ready, nothing pending",
                             where, status, gray(taken_expect)));
    end
    taken_may_lag = 1'b0;
  endtask

  // A ring reset at a swept time around the transfer of the first record of
  // a case, whose record is already in the chain
  task automatic sweep_point(input realtime offset, input string name, input string next, inout int copied, inout int cancelled);
    logic [7:0] status;
    bit         complete;
    int         taken_before;
    load_case(name);
    queue_case($sformatf("%s, ring reset %0.1f ns from the update edge", name, offset));
    taken_before = taken_expect;
    @(negedge ring_clk);
    ring_update = 1'b1;
    fork
      begin
        @(negedge ring_clk);
        ring_update = 1'b0;
      end
      begin
        #(RING_HALF + offset);
        ring_rst_n = 1'b0;
        #(RING_RESET_MIN);
        ring_rst_n = 1'b1;
      end
    join
    ring_update  = 1'b0;
    chain_expect = '0;
    chain_known  = 1'b1;
    ring_idle(RING_SETTLE);
    ring_frame(record_of(0), status, complete);
    if (status[PENDING] || status[OVERRUN] || !status[CORE_READY]) begin
      report_error($sformatf("%s: status %08b after the ring reset, expected nothing pending and core_ready", name, status));
    end
    if (status[7:6] === gray(taken_before + 1)) begin
      copied++;
      taken_expect = taken_before + 1;
      if (offset < -2.0) begin
        report_error($sformatf("%s: an update whose edge fell %0.1f ns into the ring reset was copied", name, -offset));
      end
    end else if (status[7:6] === gray(taken_before)) begin
      cancelled++;
      if (offset > 100.0) begin
        report_error($sformatf("%s: an update %0.1f ns before the ring reset was not copied", name, offset));
      end
      ring_pulse_update();
      taken_expect  = taken_before + 1;
      taken_may_lag = 1'b1;
      ring_idle(6);
    end else begin
      report_error($sformatf("%s: taken_count %02b after the ring reset, expected %02b or %02b",
                             name, status[7:6], gray(taken_before), gray(taken_before + 1)));
      taken_expect = taken_before + 1;
    end
    send_records(1, case_records - 1, name);
    wait_outputs(name);

    // Next record into the chain, with nothing pending
    load_case(next);
    ring_frame(record_of(0), status, complete);
    while (status[PENDING] && !finished) begin
      ring_idle(2);
      ring_frame(record_of(0), status, complete);
    end
    check_taken(status, name);
  endtask

  task automatic test_reset_ring();
    logic [7:0]   status;
    logic [170:0] frame;
    logic [170:0] seen;
    bit           complete;
    int           copied;
    int           cancelled;
    int           point;
    int           taken_before;
    longint       mark;
    realtime      offset;
    power_on_reset();

    // Reset after an odd update count while the core runs
    load_case("areas");
    queue_case("areas with ring resets");
    ring_send(record_of(0), "areas record 0", 6);
    wait_not_pending("areas record 0", status);
    wait_delivered(30, "ring reset 1");
    $display("INFO ring reset 1: after 1 update, in traffic");
    ring_reset_in_traffic("ring reset after 1 update");
    send_records(1, case_records - 1, "areas");
    wait_outputs("areas with ring resets");
    check_final_status(case_sticky, "areas with ring resets");

    // Reset after an even update count while the core runs
    load_case("tiny");
    queue_case("tiny before ring reset 2");
    ring_send(record_of(0), "tiny record 0", 6);
    load_case("areas");
    queue_case("areas with ring reset 2");
    ring_send(record_of(0), "areas record 0", 6);
    wait_not_pending("areas record 0", status);
    $display("INFO ring reset 2: after 4 updates, in traffic");
    ring_reset_in_traffic("ring reset after 4 updates");
    send_records(1, case_records - 1, "areas");
    wait_outputs("areas with ring reset 2");
    check_final_status(case_sticky, "areas with ring reset 2");

    // Overrun, then a ring reset cancels the pending update
    queue_case("areas with overrun");
    mark = source_accepted + source_queue.size() - case_source_beats;
    ring_send(record_of(0), "areas record 0", 6);
    wait_accepted(mark + 100, "overrun");
    source_pause = 1'b1;
    ring_send(record_of(1), "areas record 1", 6);
    taken_before = taken_expect;
    ring_send(record_of(2), "areas record 2", 6);
    read_status(status);
    if (!status[PENDING]) begin
      report_error("record 2 is not pending while the source is held back");
    end
    ring_pulse_update();
    ring_idle(4);
    read_status(status);
    if (!status[OVERRUN] || !status[PENDING]) begin
      report_error($sformatf("status %08b after an update while pending, expected overrun and pending", status));
    end
    $display("INFO ring reset 3: with an update pending behind a full held record");
    ring_reset(RING_RESET_MIN);
    read_status(status);
    if (status[PENDING] || status[OVERRUN] || status[7:6] !== gray(taken_before)) begin
      report_error($sformatf("status %08b after the ring reset, expected overrun and pending clear and taken_count %02b",
                             status, gray(taken_before)));
    end
    taken_expect  = taken_before;
    taken_may_lag = 1'b0;
    ring_send(record_of(2), "areas record 2 again", 6);
    source_pause = 1'b0;
    wait_outputs("areas with overrun");
    check_final_status(case_sticky, "areas with overrun");

    // Shift and update are ignored in the ring reset and for two edges after
    // it. The frame starts at the third edge.
    load_case("tiny");
    queue_case("tiny after ignored ring inputs");
    taken_before = taken_expect;
    @(negedge ring_clk);
    #(5.0);
    ring_rst_n  = 1'b0;
    ring_in     = 1'b1;
    ring_shift  = 1'b1;
    ring_update = 1'b1;
    #(RING_RESET_MIN);
    ring_rst_n = 1'b1;
    $display("INFO ring reset 4: shift and update held high through the reset");
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_update = 1'b0;
    frame = {record_of(0), 8'h00};
    seen  = '0;
    ring_in = frame[CHAIN_BITS-1];
    for (int k = 1; k <= CHAIN_BITS; k++) begin
      @(negedge ring_clk);
      seen[CHAIN_BITS-k] = ring_out;
      if (k < CHAIN_BITS) begin
        ring_in = frame[CHAIN_BITS-1-k];
      end
    end
    ring_shift = 1'b0;
    ring_in    = 1'b0;
    if (seen !== '0) begin
      report_error($sformatf("chain after the ring reset reads %043h, expected all zero", seen));
    end
    chain_expect = record_of(0);
    chain_known  = 1'b1;
    read_status(status);
    if (status[PENDING] || status[OVERRUN] || status[SEQUENCE_ERROR] || status[7:6] !== gray(taken_before)) begin
      report_error($sformatf("status %08b after ring inputs in reset, expected no update taken", status));
    end
    ring_pulse_update();
    taken_expect++;
    taken_may_lag = 1'b1;
    wait_outputs("tiny after ignored ring inputs");
    check_final_status(case_sticky, "tiny after ignored ring inputs");

    // An update on a shift edge takes the chain from before that shift. The
    // frame is followed by one more shift edge that carries the update.
    load_case("tiny");
    queue_case("tiny with an update on a shift edge");
    ring_frame(record_of(0), status, complete);
    check_running_status(status, "update on a shift edge");
    @(negedge ring_clk);
    ring_shift  = 1'b1;
    ring_update = 1'b1;
    ring_in     = 1'b1;
    @(negedge ring_clk);
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    ring_in     = 1'b0;
    // Chain bit 8 now holds a captured status bit
    chain_known = 1'b0;
    taken_expect++;
    taken_may_lag = 1'b1;
    wait_outputs("tiny with an update on a shift edge");
    check_final_status(case_sticky, "tiny with an update on a shift edge");

    // Ring reset swept across the transfer of a record. Two cases alternate,
    // so that the shadow changes at every update.
    copied    = 0;
    cancelled = 0;
    point     = 0;
    load_case("tiny");
    ring_frame(record_of(0), status, complete);
    for (offset = -20.0; offset <= 175.0; offset += 3.3) begin
      if (point % 2 == 0) begin
        sweep_point(offset, "tiny", "edges", copied, cancelled);
      end else begin
        sweep_point(offset, "edges", "tiny", copied, cancelled);
      end
      point++;
    end
    $display("INFO ring reset sweep: %0d points, %0d updates copied, %0d cancelled", point, copied, cancelled);
    if (copied == 0 || cancelled == 0) begin
      report_error("the ring reset sweep did not see both outcomes");
    end
    check_final_status(1, "ring reset sweep");

    // Updates at the first three ring_clk edges after a ring reset
    updates_after_ring_reset(1);
  endtask

  // ==========================================================================
  // Tests: both resets
  // ==========================================================================
  task automatic random_phase(input int cycles);
    logic [31:0] word;
    random_inputs      = 1'b1;
    sink_discard       = 1'b1;
    sink_stall_percent = 50;
    for (int i = 0; i < cycles; i++) begin
      control_point();
      if (i % 6 == 0) begin
        word        = random_word();
        ring_in     = word[0];
        ring_shift  = word[1];
        ring_update = word[2] & word[3];
      end
    end
  endtask

  task automatic end_random_phase();
    random_inputs      = 1'b0;
    sink_stall_percent = 0;
    ring_in            = 1'b0;
    ring_shift         = 1'b0;
    ring_update        = 1'b0;
    flush_streams();
  endtask

  task automatic after_both_resets(input string where);
    sink_discard  = 1'b0;
    chain_expect  = '0;
    chain_known   = 1'b1;
    taken_expect  = 0;
    taken_may_lag = 1'b0;
    ring_idle(4);
    check_after_core_reset(where);
    run_case("tiny", 1'b0);
  endtask

  task automatic test_reset_both();
    logic [7:0] status;
    bit         complete;
    int         lead;

    // Random start, both resets together, core released first
    random_phase(40 + int'(random_word() % 40));
    @(negedge ring_clk);
    #(real'(random_word() % 40));
    ring_rst_n  = 1'b0;
    rst_n       = 1'b0;
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    $display("INFO both resets from a random start, core released first");
    fork
      begin
        control_point();
        repeat (3) control_point();
        end_random_phase();
        control_point();
        rst_n = 1'b1;
      end
      begin
        #(RING_RESET_MIN);
        ring_rst_n = 1'b1;
      end
    join
    after_both_resets("both resets, core released first");

    // Random traffic, both resets overlapping, ring released first
    random_phase(60 + int'(random_word() % 60));
    @(negedge ring_clk);
    #(real'(random_word() % 40));
    ring_rst_n  = 1'b0;
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    lead = 4 + int'(random_word() % 3);
    $display("INFO both resets after random traffic, ring released first");
    fork
      begin
        #(RING_RESET_MIN - real'(lead) * clk_period / 2.0);
        control_point();
        rst_n = 1'b0;
        repeat (3) control_point();
        end_random_phase();
        control_point();
        rst_n = 1'b1;
      end
      begin
        #(RING_RESET_MIN);
        ring_rst_n = 1'b1;
      end
    join
    after_both_resets("both resets, ring released first");

    // An update during a core reset is not taken, and the core waits
    load_case("tiny");
    ring_frame(record_of(0), status, complete);
    control_point();
    rst_n = 1'b0;
    flush_streams();
    taken_expect  = 0;
    taken_may_lag = 1'b0;
    ring_idle(3);
    $display("INFO update during a core reset");
    ring_pulse_update();
    ring_idle(4);
    read_status(status);
    if (status[PENDING] || status[CORE_READY] || status[7:6] !== 2'b00) begin
      report_error($sformatf("status %08b during a core reset after an update, expected core_ready low and nothing pending or taken", status));
    end
    control_point();
    rst_n = 1'b1;
    queue_inputs();
    ring_idle(4);
    read_status(status);
    if (status[PENDING] || !status[CORE_READY] || status[7:6] !== 2'b00) begin
      report_error($sformatf("status %08b after the core reset, expected core_ready and nothing pending or taken", status));
    end
    ring_idle(20);

    // The chain still holds the record, so an update alone repeats it
    queue_expected("tiny after an update in core reset");
    ring_pulse_update();
    taken_expect++;
    taken_may_lag = 1'b1;
    wait_outputs("tiny after an update in core reset");
    check_final_status(0, "tiny after an update in core reset");

    // Updates at the first three ring_clk edges after both resets
    updates_after_both_resets();
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("lanes=%d", run_lanes)) begin
      run_lanes = 0;
    end
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    $display("INFO test %s, seed %0d, clk period %0.3f ns, ring_clk period %0.1f ns",
             test_name, seed, clk_period, 2.0 * RING_HALF);

    case (test_name)
      "workload":    test_workload();
      "magnify":     test_magnify();
      "downscale":   test_plain("downscale");
      "backtrack":   test_backtrack();
      "stall":       test_stall();
      "stripes":     test_stripes();
      "meshwrap":    test_meshwrap();
      "areas_edges": test_areas_edges();
      "extent":      test_plain("extent");
      "reset_core":  test_reset_core();
      "reset_ring":  test_reset_ring();
      "reset_both":  test_reset_both();
      default: begin
        report_error($sformatf("unknown test '%s'", test_name));
      end
    endcase
    finish_run();
  end

endmodule
