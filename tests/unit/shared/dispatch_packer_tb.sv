`timescale 1ns/1ps

// Unit testbench of the dispatcher and the packer, with behavioural engines.
module dispatch_packer_tb;
  import cabac_pkg::*;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enh_rst_n = 1'b1;
  logic enh_iso_en = 1'b0;
  logic enh_stop;
  logic enh_run;

  always #0.561 clk = ~clk;

  assign enh_stop = !enh_rst_n || enh_iso_en;

  always_ff @(posedge clk) begin
    enh_run <= rst_n && !enh_stop;
  end

  // PORT SIGNALS
  logic         bs_valid = 1'b0;
  logic [2:0]   bs_engine = '0;
  logic         bs_last = 1'b0;
  logic [127:0] bs_data = '0;
  logic [3:0]   bs_ready;
  logic         se_valid;
  logic [2:0]   se_engine;
  logic         se_last;
  logic [127:0] se_data;
  logic         se_ready = 1'b1;
  logic [3:0]   engine_enable = 4'hF;
  logic [1:0]   coupling_enable = 2'b00;

  // DUT
  logic [1:0]         beat_valid;
  logic [1:0][127:0]  beat_data;
  logic [1:0]         beat_last;
  logic [1:0]         beat_error;
  logic [1:0]         north_valid;
  logic [127:0]       north_data;
  logic               north_last;
  logic               north_error;
  logic [3:0]         in_credit;
  logic [3:0]         cmd_push;
  logic [3:0]         cmd_forwarded;
  logic [3:0][3:0]    cmd_code;
  logic [3:0][7:0]    cmd_slice_id;
  logic [3:0]         cmd_retire;
  logic [3:0]         rec_clear;
  logic [1:0]         base_au_begin;
  logic [1:0]         suspended;
  logic [1:0]         coupling_on;
  logic [3:0]         rec_valid;
  logic [3:0][31:0]   rec_data;
  logic [3:0]         rec_last;
  logic [3:0]         rec_credit;
  logic [3:0]         error_valid;
  logic [3:0][3:0]    error_code;
  logic [3:0][7:0]    error_slice_id;

  cabac_dispatch u_dispatch (
    .clk, .rst_n, .scan_en (1'b0),
    .bs_valid, .bs_engine, .bs_last, .bs_data, .bs_ready,
    .engine_enable, .coupling_enable, .enh_stop, .enh_run, .rec_clear,
    .beat_valid, .beat_data, .beat_last, .beat_error,
    .north_valid, .north_data, .north_last, .north_error,
    .in_credit, .cmd_push, .cmd_forwarded, .cmd_code, .cmd_slice_id, .cmd_retire,
    .base_au_begin, .suspended, .coupling_on);

  cabac_packer u_packer (
    .clk, .rst_n, .scan_en (1'b0),
    .rec_valid, .rec_data, .rec_last, .rec_credit,
    .cmd_push, .cmd_forwarded, .cmd_code, .cmd_slice_id, .cmd_retire,
    .enh_run, .rec_clear, .error_valid, .error_code, .error_slice_id,
    .se_valid, .se_engine, .se_last, .se_data, .se_ready);

  // ENGINES
  // The enhancement engines see the partition's landing and output flops
  // and the top's landing flops, as in the top level.
  logic [3:0] overflow;
  logic [3:0] model_busy;

  for (genvar e = 0; e < 2; e++) begin : g_base
    logic        valid;
    logic [31:0] data;
    logic        last;
    logic        start;
    logic        au_start;

    unit_engine_model #(.DEPTH (BASE_IN_DEPTH), .SEED (11 + e)) u_model (
      .clk, .rst_n,
      .in_valid (beat_valid[e]), .in_data (beat_data[e]), .in_last (beat_last[e]), .in_error (beat_error[e]),
      .in_credit (in_credit[e]),
      .rec_valid (valid), .rec_data (data), .rec_last (last), .rec_credit (rec_credit[e]),
      .busy (model_busy[e]), .il_start (start), .il_au_start (au_start), .overflow (overflow[e]));

    always_ff @(posedge clk) begin
      rec_valid[e] <= rst_n && valid;
      rec_data[e] <= data;
      rec_last[e] <= last;
    end

    assign base_au_begin[e] = start && au_start;
  end

  for (genvar k = 0; k < 2; k++) begin : g_enh
    localparam int E = 2 + k;
    logic        land_valid;
    logic [127:0] land_data;
    logic        land_last;
    logic        land_error;
    logic        land_credit;
    logic        credit;
    logic        valid;
    logic [31:0] data;
    logic        last;
    logic        out_credit;
    logic        out_valid;
    logic [31:0] out_data;
    logic        out_last;

    always_ff @(posedge clk) begin
      land_valid <= enh_run && north_valid[k];
      land_data <= north_data;
      land_last <= north_last;
      land_error <= north_error;
      land_credit <= enh_run && rec_credit[E];
      out_credit <= enh_run && credit;
      out_valid <= enh_run && valid;
      out_data <= data;
      out_last <= last;
      in_credit[E] <= enh_run && out_credit;
      rec_valid[E] <= enh_run && out_valid;
      rec_data[E] <= out_data;
      rec_last[E] <= out_last;
    end

    unit_engine_model #(.DEPTH (ENH_IN_DEPTH), .SEED (21 + k)) u_model (
      .clk, .rst_n (enh_run),
      .in_valid (land_valid), .in_data (land_data), .in_last (land_last), .in_error (land_error),
      .in_credit (credit),
      .rec_valid (valid), .rec_data (data), .rec_last (last), .rec_credit (land_credit),
      .busy (model_busy[E]), .il_start (), .il_au_start (), .overflow (overflow[E]));
  end

  // CHECKS
  int failures = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("%t FAIL: %s", $realtime, what);
    end
  endtask

  // Expected END records of each engine, in order: slice_id, code, and
  // whether an enhancement reset may turn the code into 7.
  typedef struct {
    logic [7:0] slice_id;
    logic [3:0] code;
    bit         may_abort;
  } expect_t;

  expect_t expected [4][$];
  int      ends_seen [4];
  int      records_seen [4];

  // Beats held for each engine by the source
  logic [128:0] queue [4][$];

  // No beat is taken by an enhancement engine while its domain is stopped
  logic enh_stop_q;

  always @(posedge clk) begin
    enh_stop_q <= enh_stop;
    for (int e = 2; e < 4; e++) begin
      if (bs_ready[e]) begin
        check(enh_run && !enh_stop_q, $sformatf("bs_ready[%0d] high while the domain is in reset", e));
      end
    end
    if (rst_n) begin
      check(overflow == 4'd0, "engine input buffer overflow");
    end
  end

  // Syntax-out framing and ordering
  logic [127:0] held_data;
  logic         held_valid = 1'b0;
  logic [2:0]   held_engine;

  always @(posedge clk) begin
    if (held_valid) begin
      check(se_valid && se_data == held_data && se_engine == held_engine, "syntax-out beat changed before it was taken");
    end
    held_valid <= se_valid && !se_ready;
    held_data <= se_data;
    held_engine <= se_engine;
    if (se_valid && se_ready) begin
      bit seen_end;
      seen_end = 0;
      for (int r = 0; r < 4; r++) begin
        logic [31:0] record;
        record = se_data[32*r +: 32];
        if (seen_end) begin
          check(record == 32'd0, "slot after END is not empty");
        end else begin
          check(record[31:26] != 6'h00, "empty slot before END");
          records_seen[se_engine]++;
          if (record[31:26] == 6'h14) begin
            seen_end = 1;
            check(expected[se_engine].size() > 0, $sformatf("unexpected END on engine %0d", se_engine));
            if (expected[se_engine].size() > 0) begin
              expect_t want;
              want = expected[se_engine].pop_front();
              check(record[15:8] == want.slice_id,
                    $sformatf("engine %0d END slice %0d, expected %0d", se_engine, record[15:8], want.slice_id));
              check(record[3:0] == want.code || (want.may_abort && record[3:0] == ERR_ABORT),
                    $sformatf("engine %0d slice %0d END code %0d, expected %0d", se_engine, record[15:8],
                              record[3:0], want.code));
            end
            ends_seen[se_engine]++;
          end
        end
      end
      check(se_last == seen_end, "se_last does not mark the END beat");
    end
  end

  // SOURCE
  // Each cycle the source offers a beat of a random engine that has one,
  // ready or not, and keeps it when it is not taken.
  int   seed = 5;
  bit   random_ready = 1'b0;

  bit taken = 1'b0;

  always @(posedge clk) begin
    taken = bs_valid && bs_ready[bs_engine];
  end

  always @(negedge clk) begin
    if (taken) begin
      void'(queue[bs_engine].pop_front());
    end
    bs_valid = 1'b0;
    for (int tries = 0; tries < 4; tries++) begin
      int e;
      e = $urandom(seed) % 4;
      seed = seed + 1;
      if (!bs_valid && queue[e].size() > 0) begin
        bs_valid = 1'b1;
        bs_engine = 3'(e);
        {bs_last, bs_data} = queue[e][0];
      end
    end
    if (random_ready) begin
      se_ready = ($urandom(seed) % 3) != 0;
    end else begin
      se_ready = 1'b1;
    end
  end

  // COMMANDS
  function automatic logic [127:0] descriptor(input int layer, input int slice_id, input int data_bytes,
                                              input bit coupled, input bit pair, input bit au_start);
    logic [127:0] d;
    d = '0;
    d[D_SLICE_TYPE +: 3] = SLICE_I;
    d[D_SLICE_QP +: 6] = 6'd30;
    d[D_LAYER +: 2] = 2'(layer);
    d[D_FIRST_MB +: 13] = 13'd0;
    d[D_MB_COUNT +: 13] = 13'd20;
    d[D_WIDTH +: 8] = 8'd4;
    d[D_DATA_BYTES +: 20] = 20'(data_bytes);
    d[D_COUPLED] = coupled;
    d[D_PAIR] = pair;
    d[D_SCAN_END +: 4] = 4'd15;
    d[D_CHROMA_FORMAT +: 2] = 2'd1;
    d[D_AU_START] = au_start;
    d[D_SLICE_ID +: 8] = 8'(slice_id);
    d[D_COMMAND +: 8] = SLICE_COMMAND;
    return d;
  endfunction

  // Queue one command; last_at moves bs_last (0: where it belongs)
  task automatic command(input int e, input logic [127:0] d, input logic [3:0] code,
                         input int last_at = 0, input bit may_abort = 0);
    int beats;
    expect_t want;
    beats = 1 + IMAGE_BEATS + (int'(d[D_DATA_BYTES +: 20]) + 15) / 16;
    if (last_at == 0) begin
      last_at = beats;
    end
    queue[e].push_back({last_at == 1, d});
    for (int i = 2; i <= last_at; i++) begin
      logic [127:0] beat;
      beat = 128'(i);
      if (i > 1 + IMAGE_BEATS) begin
        beat[7:0] = 8'h5A;
        beat[15:8] = 8'(i);
      end
      queue[e].push_back({i == last_at, beat});
    end
    want.slice_id = d[D_SLICE_ID +: 8];
    want.code = code;
    want.may_abort = may_abort;
    expected[e].push_back(want);
  endtask

  task automatic drain(input int cycles);
    int idle;
    idle = 0;
    while (idle < cycles) begin
      @(posedge clk);
      if (queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size() == 0 && !se_valid) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
  endtask

  function automatic bit all_ends_seen();
    return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() == 0;
  endfunction

  logic [127:0] d;

  initial begin
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // NORMAL SLICES AND EVERY REJECTION
    random_ready = 1'b1;
    for (int e = 0; e < 4; e++) begin
      command(e, descriptor(e >= 2 ? 1 : 0, 10 + e, 48, 0, 0, 0), ERR_NONE);
    end
    d = descriptor(0, 20, 48, 0, 0, 0);
    d[D_COMMAND +: 8] = 8'hC4;
    command(0, d, ERR_COMMAND);
    d = descriptor(0, 21, 48, 0, 0, 0);
    d[D_SLICE_QP +: 6] = 6'd52;
    command(1, d, ERR_FIELD);
    command(2, descriptor(0, 22, 48, 0, 0, 0), ERR_LAYER);
    command(3, descriptor(1, 23, 48, 1, 0, 1), ERR_COUPLING);
    d = descriptor(2, 24, 48, 1, 0, 0);
    command(2, d, ERR_FIELD);
    d = descriptor(0, 25, 48, 0, 0, 0);
    d[D_FIRST_MB +: 13] = 13'd1024;
    command(0, d, ERR_FIELD);
    command(1, descriptor(0, 26, 48, 0, 0, 0), ERR_LENGTH, 66);
    command(2, descriptor(1, 27, 48, 0, 0, 0), ERR_LENGTH, 70);
    command(3, descriptor(1, 28, 20, 0, 0, 0), ERR_LENGTH, 1);
    for (int e = 0; e < 4; e++) begin
      command(e, descriptor(e >= 2 ? 2 : 0, 30 + e, 40, 0, 0, 0), ERR_NONE);
    end
    drain(60);
    check(all_ends_seen(), "missing END records after the rejections");

    // ENGINE DISABLED IN MID-COMMAND
    $display("%t %s", $realtime, "engine disabled in mid-command");
    command(1, descriptor(0, 40, 160, 0, 0, 0), ERR_NONE);
    command(1, descriptor(0, 41, 16, 0, 0, 0), ERR_NONE);
    @(posedge clk iff queue[1].size() < 110);
    engine_enable[1] = 1'b0;
    @(posedge clk iff queue[1].size() == 66);
    repeat (50) @(posedge clk);
    check(queue[1].size() == 66, "disabled engine took a beat of its next command");
    check(bs_ready[1] == 1'b0, "bs_ready high for a disabled engine between commands");
    engine_enable[1] = 1'b1;
    drain(60);
    check(all_ends_seen(), "missing END records after the enable test");

    // ENHANCEMENT RESET IN MID-SLICE
    $display("%t %s", $realtime, "enhancement reset in mid-slice");
    command(2, descriptor(1, 50, 400, 0, 0, 0), ERR_ABORT, 0, 1);
    command(3, descriptor(2, 51, 400, 0, 0, 0), ERR_ABORT, 0, 1);
    command(0, descriptor(0, 52, 400, 0, 0, 0), ERR_NONE);
    @(posedge clk iff records_seen[2] > 0 && queue[2].size() < 20);
    @(negedge clk);
    enh_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    enh_rst_n = 1'b1;
    command(2, descriptor(1, 53, 48, 0, 0, 0), ERR_NONE);
    command(3, descriptor(2, 54, 48, 0, 0, 0), ERR_NONE);
    drain(60);
    check(all_ends_seen(), "missing END records after the enhancement reset");
    check(suspended == 2'b11, "coupling not suspended by the enhancement reset");

    // ISOLATION IN MID-SLICE
    $display("%t %s", $realtime, "isolation in mid-slice");
    command(3, descriptor(2, 55, 400, 0, 0, 0), ERR_ABORT, 0, 1);
    @(posedge clk iff records_seen[3] > 0 && queue[3].size() < 20);
    @(negedge clk);
    enh_iso_en = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    enh_iso_en = 1'b0;
    command(3, descriptor(2, 56, 48, 0, 0, 0), ERR_NONE);
    drain(60);
    check(all_ends_seen(), "missing END records after isolation");

    // COUPLING
    $display("%t %s", $realtime, "coupling");
    // While suspended a coupled enhancement slice is rejected; a coupled
    // base slice that starts an access unit ends the suspension.
    coupling_enable = 2'b11;
    command(2, descriptor(1, 60, 48, 1, 0, 1), ERR_COUPLING);
    drain(30);
    command(0, descriptor(0, 61, 48, 1, 0, 1), ERR_NONE);
    drain(30);
    check(suspended[0] == 1'b0, "coupled base slice with au_start did not end the suspension");
    command(2, descriptor(1, 62, 48, 1, 0, 1), ERR_NONE);
    command(2, descriptor(1, 63, 48, 1, 0, 0), ERR_NONE);
    drain(30);

    // An enhancement slice of a new access unit waits for its base slice
    $display("%t %s", $realtime, "an enhancement slice of a new access unit waits for its base slice");
    command(1, descriptor(0, 68, 48, 1, 1, 1), ERR_NONE);
    drain(30);
    command(3, descriptor(1, 69, 48, 1, 1, 1), ERR_NONE);
    drain(30);
    command(3, descriptor(1, 70, 48, 1, 1, 1), ERR_NONE);
    repeat (80) @(posedge clk);
    check(expected[3].size() == 1 && queue[3].size() > 0, "enhancement slice did not wait for its base slice");
    command(1, descriptor(0, 71, 48, 1, 1, 1), ERR_NONE);
    drain(60);
    check(all_ends_seen(), "missing END records in the coupling test");
    check(suspended == 2'b00, "suspension left after both pairs restarted");

    // Wrong pair, and coupling switched off by the register
    $display("%t %s", $realtime, "wrong pair, and coupling switched off by the register");
    command(1, descriptor(0, 80, 48, 1, 0, 1), ERR_COUPLING);
    coupling_enable = 2'b00;
    command(2, descriptor(1, 81, 48, 1, 0, 0), ERR_COUPLING);
    command(0, descriptor(0, 82, 48, 1, 0, 1), ERR_NONE);
    drain(60);
    check(all_ends_seen(), "missing END records in the register coupling test");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d)", failures);
    end
    $finish;
  end

  initial begin
    #60000;
    $display("BENCH FAIL (watchdog) %0d %0d %0d %0d", expected[0].size(), expected[1].size(),
             expected[2].size(), expected[3].size());
    $finish;
  end

endmodule
