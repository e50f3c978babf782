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
  logic [ENGINES-1:0] bs_ready;
  logic         se_valid;
  logic [2:0]   se_engine;
  logic         se_last;
  logic [127:0] se_data;
  logic         se_ready = 1'b1;
  logic [ENGINES-1:0] engine_enable = '1;
  logic [ENH_ENGINES-1:0] coupling_enable = '0;

  // DUT
  logic [BASE_ENGINES-1:0]        beat_valid;
  logic [BASE_ENGINES-1:0][127:0] beat_data;
  logic [BASE_ENGINES-1:0]        beat_last;
  logic [BASE_ENGINES-1:0]        beat_error;
  logic [ENH_ENGINES-1:0]         north_valid;
  logic [127:0]                   north_data;
  logic                           north_last;
  logic                           north_error;
  logic [ENGINES-1:0]             in_credit;
  logic [ENGINES-1:0]             cmd_push;
  logic [ENGINES-1:0]             cmd_forwarded;
  logic [ENGINES-1:0][3:0]        cmd_code;
  logic [ENGINES-1:0][7:0]        cmd_slice_id;
  logic [ENGINES-1:0]             cmd_retire;
  logic [ENGINES-1:0]             rec_clear;
  logic [ENH_ENGINES-1:0]         base_au_begin;
  logic [ENH_ENGINES-1:0]         suspended;
  logic [ENH_ENGINES-1:0]         coupling_on;
  logic [ENGINES-1:0]             rec_valid;
  logic [ENGINES-1:0][31:0]       rec_data;
  logic [ENGINES-1:0]             rec_last;
  logic [ENGINES-1:0]             rec_credit;
  logic [ENGINES-1:0]             error_valid;
  logic [ENGINES-1:0][3:0]        error_code;
  logic [ENGINES-1:0][7:0]        error_slice_id;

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
  logic [ENGINES-1:0] overflow;
  logic [ENGINES-1:0] model_busy;
  logic [BASE_ENGINES-1:0] base_start;
  logic [BASE_ENGINES-1:0] base_au_start;

  for (genvar e = 0; e < BASE_ENGINES; e++) begin : g_base
    logic        valid;
    logic [31:0] data;
    logic        last;

    unit_engine_model #(.DEPTH (BASE_IN_DEPTH), .SEED (11 + e)) u_model (
      .clk, .rst_n,
      .in_valid (beat_valid[e]), .in_data (beat_data[e]), .in_last (beat_last[e]), .in_error (beat_error[e]),
      .in_credit (in_credit[e]),
      .rec_valid (valid), .rec_data (data), .rec_last (last), .rec_credit (rec_credit[e]),
      .busy (model_busy[e]), .il_start (base_start[e]), .il_au_start (base_au_start[e]), .overflow (overflow[e]));

    always_ff @(posedge clk) begin
      rec_valid[e] <= rst_n && valid;
      rec_data[e] <= data;
      rec_last[e] <= last;
    end
  end

  for (genvar k = 0; k < ENH_ENGINES; k++) begin : g_enh
    localparam int E = BASE_ENGINES + k;

    assign base_au_begin[k] = base_start[k] && base_au_start[k];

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

  // The queues are sized for every engine number, because Verilator loses
  // entries in an array of queues whose size is not a power of two.
  expect_t expected [8][$];
  int      ends_seen [ENGINES];
  int      records_seen [ENGINES];

  // Beats held for each engine by the source
  logic [128:0] queue [8][$];

  // No beat is taken by an enhancement engine while its domain is stopped
  logic enh_stop_q;

  always @(posedge clk) begin
    enh_stop_q <= enh_stop;
    for (int e = BASE_ENGINES; e < ENGINES; e++) begin
      if (bs_ready[e]) begin
        check(enh_run && !enh_stop_q, $sformatf("bs_ready[%0d] high while the domain is in reset", e));
      end
    end
    if (rst_n) begin
      check(overflow == '0, "engine input buffer overflow");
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
  // ready or not, and keeps it when it is not taken. With stray set it
  // offers beats for engine numbers that do not exist instead.
  int   seed = 5;
  bit   random_ready = 1'b0;
  bit   sink_stop = 1'b0;
  bit   stray = 1'b0;

  bit taken = 1'b0;

  always @(posedge clk) begin
    taken = bs_valid && bs_engine < ENGINES && bs_ready[bs_engine];
  end

  always @(negedge clk) begin
    if (taken) begin
      void'(queue[bs_engine].pop_front());
    end
    bs_valid = 1'b0;
    if (stray) begin
      bs_valid = 1'b1;
      bs_engine = 3'(ENGINES + $urandom(seed) % (8 - ENGINES));
      bs_last = 1'b1;
      bs_data = descriptor(0, 99, 16, 0, 0, 0);
      seed = seed + 1;
    end
    for (int tries = 0; tries < 4; tries++) begin
      int e;
      e = $urandom(seed) % ENGINES;
      seed = seed + 1;
      if (!bs_valid && queue[e].size() > 0) begin
        bs_valid = 1'b1;
        bs_engine = 3'(e);
        {bs_last, bs_data} = queue[e][0];
      end
    end
    if (sink_stop) begin
      se_ready = 1'b0;
    end else if (random_ready) begin
      se_ready = ($urandom(seed) % 3) != 0;
    end else begin
      se_ready = 1'b1;
    end
  end

  // ACCESS-UNIT ORDER
  // The enhancement engine may begin a coupled access unit only after the
  // base engine has started every coupled base slice with au_start that
  // was forwarded to it.
  int base_opened = 0;
  int base_begun = 0;
  bit base_started = 0;

  always @(posedge clk) begin
    if (u_dispatch.ev_enh_begin[BASE_ENGINES]) begin
      check(base_started && base_begun == base_opened,
            "enhancement slice began an access unit before its base slice started");
      base_started = 0;
    end
    if (u_dispatch.ev_base_begin[0]) begin
      base_opened++;
    end
    if (base_au_begin[0]) begin
      base_begun++;
      base_started = 1;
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

  function automatic int queued_beats();
    int total;
    total = 0;
    for (int e = 0; e < ENGINES; e++) begin
      total += queue[e].size();
    end
    return total;
  endfunction

  function automatic bit all_ends_seen();
    int total;
    total = 0;
    for (int e = 0; e < ENGINES; e++) begin
      total += expected[e].size();
    end
    return total == 0;
  endfunction

  task automatic drain(input int cycles);
    int idle;
    idle = 0;
    while (idle < cycles) begin
      @(posedge clk);
      if (queued_beats() == 0 && !se_valid) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
  endtask

  logic [127:0] d;
  int           stray_takes;

  initial begin
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // NORMAL SLICES AND EVERY REJECTION
    random_ready = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      command(e, descriptor(e >= BASE_ENGINES ? 1 : 0, 10 + e, 48, 0, 0, 0), ERR_NONE);
    end
    d = descriptor(0, 20, 48, 0, 0, 0);
    d[D_COMMAND +: 8] = 8'hC4;
    command(0, d, ERR_COMMAND);
    d = descriptor(0, 21, 48, 0, 0, 0);
    d[D_SLICE_QP +: 6] = 6'd52;
    command(1, d, ERR_FIELD);
    command(2, descriptor(0, 22, 48, 0, 0, 0), ERR_LAYER);
    command(1, descriptor(0, 23, 48, 1, 0, 1), ERR_COUPLING);
    command(2, descriptor(2, 24, 48, 1, 0, 0), ERR_FIELD);
    d = descriptor(0, 25, 48, 0, 0, 0);
    d[D_FIRST_MB +: 13] = 13'd1024;
    command(0, d, ERR_FIELD);
    command(1, descriptor(0, 26, 48, 0, 0, 0), ERR_LENGTH, 66);
    command(2, descriptor(1, 27, 48, 0, 0, 0), ERR_LENGTH, 70);
    command(2, descriptor(1, 28, 20, 0, 0, 0), ERR_LENGTH, 1);
    for (int e = 0; e < ENGINES; e++) begin
      command(e, descriptor(e >= BASE_ENGINES ? 2 : 0, 30 + e, 40, 0, 0, 0), ERR_NONE);
    end
    drain(60);
    check(all_ends_seen(), "missing END records after the rejections");

    // ODD WIDTH WITH 2:1
    // Only a layer 1 slice is checked; the ratio bit means nothing elsewhere.
    $display("%t %s", $realtime, "odd width with 2:1");
    d = descriptor(1, 35, 48, 0, 0, 0);
    d[D_RATIO] = 1'b1;
    d[D_WIDTH +: 8] = 8'd5;
    command(2, d, ERR_FIELD);
    d[D_WIDTH +: 8] = 8'd6;
    d[D_SLICE_ID +: 8] = 8'd36;
    command(2, d, ERR_NONE);
    d = descriptor(2, 37, 48, 0, 0, 0);
    d[D_RATIO] = 1'b1;
    d[D_WIDTH +: 8] = 8'd5;
    command(2, d, ERR_NONE);
    d = descriptor(0, 38, 48, 0, 0, 0);
    d[D_RATIO] = 1'b1;
    d[D_WIDTH +: 8] = 8'd5;
    command(0, d, ERR_NONE);
    drain(60);
    check(all_ends_seen(), "missing END records in the width test");

    // ENGINE NUMBERS ABOVE THE LAST ENGINE
    $display("%t %s", $realtime, "engine numbers above the last engine");
    stray_takes = 0;
    stray = 1'b1;
    repeat (200) begin
      @(posedge clk);
      stray_takes += int'(u_dispatch.take);
    end
    stray = 1'b0;
    check(stray_takes == 0, $sformatf("%0d beats taken for engines that do not exist", stray_takes));
    drain(30);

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
    command(0, descriptor(0, 52, 400, 0, 0, 0), ERR_NONE);
    @(posedge clk iff records_seen[2] > 0 && queue[2].size() < 20);
    @(negedge clk);
    enh_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    enh_rst_n = 1'b1;
    command(2, descriptor(1, 53, 48, 0, 0, 0), ERR_NONE);
    drain(60);
    check(all_ends_seen(), "missing END records after the enhancement reset");
    check(suspended == 1'b1, "coupling not suspended by the enhancement reset");

    // ISOLATION IN MID-SLICE
    $display("%t %s", $realtime, "isolation in mid-slice");
    command(2, descriptor(2, 55, 400, 0, 0, 0), ERR_ABORT, 0, 1);
    @(posedge clk iff records_seen[2] > 0 && queue[2].size() < 20);
    @(negedge clk);
    enh_iso_en = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    enh_iso_en = 1'b0;
    command(2, descriptor(2, 56, 48, 0, 0, 0), ERR_NONE);
    drain(60);
    check(all_ends_seen(), "missing END records after isolation");

    // COUPLING
    // While suspended a coupled enhancement slice is rejected, and a coupled
    // base slice that starts an access unit ends the suspension.
    $display("%t %s", $realtime, "coupling");
    coupling_enable = 1'b1;
    command(2, descriptor(1, 60, 48, 1, 0, 1), ERR_COUPLING);
    drain(30);
    command(0, descriptor(0, 61, 48, 1, 0, 1), ERR_NONE);
    drain(30);
    check(suspended == 1'b0, "coupled base slice with au_start did not end the suspension");
    command(2, descriptor(1, 62, 48, 1, 0, 1), ERR_NONE);
    command(2, descriptor(1, 63, 48, 1, 0, 0), ERR_NONE);
    drain(30);

    $display("%t %s", $realtime, "an enhancement slice of a new access unit waits for its base slice");
    command(2, descriptor(1, 64, 48, 1, 0, 1), ERR_NONE);
    repeat (80) @(posedge clk);
    check(expected[2].size() == 1 && queue[2].size() > 0, "enhancement slice did not wait for its base slice");
    command(0, descriptor(0, 65, 48, 1, 0, 1), ERR_NONE);
    drain(60);
    check(all_ends_seen(), "missing END records while the enhancement slice waited");

    $display("%t %s", $realtime, "a base slice of a new access unit waits for the enhancement engine");
    command(0, descriptor(0, 66, 48, 1, 0, 1), ERR_NONE);
    repeat (80) @(posedge clk);
    check(expected[0].size() == 1 && queue[0].size() > 0, "base slice did not wait for the enhancement engine");
    command(2, descriptor(1, 67, 48, 1, 0, 1), ERR_NONE);
    drain(60);
    check(all_ends_seen(), "missing END records while the base slice waited");

    // The enhancement descriptor comes while the base engine is still busy
    // with an earlier slice, so its access unit is not yet started.
    $display("%t %s", $realtime, "an enhancement slice comes before its base slice has started");
    command(2, descriptor(2, 68, 16, 1, 0, 0), ERR_FIELD);
    drain(30);
    check(suspended == 1'b1, "rejected coupled enhancement descriptor did not suspend the pair");
    command(0, descriptor(0, 69, 400, 0, 0, 0), ERR_NONE);
    command(0, descriptor(0, 70, 48, 1, 0, 1), ERR_NONE);
    @(posedge clk iff suspended == 1'b0);
    command(2, descriptor(1, 71, 48, 1, 0, 1), ERR_NONE);
    command(2, descriptor(1, 72, 48, 1, 0, 0), ERR_NONE);
    drain(60);
    check(all_ends_seen(), "missing END records in the late start test");

    // No coupled access unit is open after a base slice was decoded uncoupled
    $display("%t %s", $realtime, "an enhancement slice without au_start outside an access unit");
    coupling_enable = 1'b0;
    command(0, descriptor(0, 73, 48, 1, 0, 0), ERR_NONE);
    drain(30);
    coupling_enable = 1'b1;
    check(suspended == 1'b0, "pair suspended before the test");
    command(2, descriptor(1, 74, 48, 1, 0, 0), ERR_COUPLING);
    drain(30);
    check(suspended == 1'b1, "coupled enhancement slice outside an access unit did not suspend the pair");
    check(all_ends_seen(), "missing END records in the open access unit test");

    // The base engine is stalled by the sink so that a forwarded coupled base
    // slice has not started when the enhancement domain is reset. Its late
    // start must not open an access unit for the suspended pair.
    $display("%t %s", $realtime, "an enhancement reset before a forwarded base slice has started");
    sink_stop = 1'b1;
    command(0, descriptor(0, 90, 16, 0, 0, 0), ERR_NONE);
    command(0, descriptor(0, 91, 16, 0, 0, 0), ERR_NONE);
    command(0, descriptor(0, 92, 208, 0, 0, 0), ERR_NONE);
    command(0, descriptor(0, 93, 48, 1, 0, 1), ERR_NONE);
    @(posedge clk iff base_opened > base_begun);
    repeat (30) @(posedge clk);
    check(base_opened > base_begun, "the base engine started its coupled slice before the enhancement reset");
    @(negedge clk);
    enh_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    enh_rst_n = 1'b1;
    check(suspended == 1'b1, "coupling not suspended by the enhancement reset");
    sink_stop = 1'b0;
    @(posedge clk iff base_opened == base_begun);
    command(0, descriptor(0, 94, 48, 1, 0, 1), ERR_NONE);
    @(posedge clk iff suspended == 1'b0);
    command(2, descriptor(1, 95, 48, 1, 0, 1), ERR_NONE);
    drain(60);
    check(all_ends_seen(), "missing END records in the stalled start test");

    // Engine 1 has no pair, pair 1 does not exist, and the register turns coupling off
    $display("%t %s", $realtime, "coupling on an engine or pair without a partner");
    command(2, descriptor(1, 80, 48, 1, 1, 1), ERR_COUPLING);
    drain(30);
    check(suspended == 1'b1, "enhancement slice naming pair 1 did not suspend pair 0");
    command(0, descriptor(0, 81, 48, 1, 0, 1), ERR_NONE);
    command(1, descriptor(0, 82, 48, 1, 0, 1), ERR_COUPLING);
    command(0, descriptor(0, 83, 48, 1, 1, 0), ERR_COUPLING);
    drain(30);
    coupling_enable = 1'b0;
    command(2, descriptor(1, 84, 48, 1, 0, 0), ERR_COUPLING);
    command(0, descriptor(0, 85, 48, 1, 0, 1), ERR_NONE);
    drain(60);
    check(all_ends_seen(), "missing END records in the pairing test");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d)", failures);
    end
    $finish;
  end

  initial begin
    #80000;
    $display("BENCH FAIL (watchdog) %0d %0d %0d", expected[0].size(), expected[1].size(), expected[2].size());
    $finish;
  end

endmodule
