`timescale 1ns/1ps
module cabac_enh_tb;

  import cabac_pkg::*;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_RECORDS = 65536;
  localparam int MAX_TRACE = 65536;
  localparam int SWITCH_LIMIT = 4;
  localparam int MAP_LIMIT = 1;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_MESSAGES = 20;

  // CLOCK AND RESET
  real  period_ns;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    period_ns = 1.122;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // DESIGN
  logic [ENH_SCAN_CHAINS-1:0]  scan_out;
  logic [ENH_ENGINES-1:0]      engine_enable = '0;
  logic [ENH_ENGINES-1:0]      in_valid = '0;
  logic [127:0]                in_data = '0;
  logic                        in_last = 1'b0;
  logic [ENH_ENGINES-1:0]      in_credit;
  logic [ENH_ENGINES-1:0]      rec_valid;
  logic [32*ENH_ENGINES-1:0]   rec_data;
  logic [ENH_ENGINES-1:0]      rec_last;
  logic [ENH_ENGINES-1:0]      rec_credit = '0;
  logic [ENH_ENGINES-1:0]      il_hold;
  logic [ENH_ENGINES-1:0]      busy;
  logic [ENH_ENGINES-1:0]      bin_pulse;

  cabac_enh dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .engine_enable   (engine_enable),
    .coupling_enable ('0),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_last         (in_last),
    .in_error        (1'b0),
    .in_credit       (in_credit),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_last        (rec_last),
    .rec_credit      (rec_credit),
    .il_wr_valid     ('0),
    .il_wr_mb        ('0),
    .il_wr_data      ('0),
    .il_start        ('0),
    .il_au_start     ('0),
    .il_width        ('0),
    .il_hold         (il_hold),
    .busy            (busy),
    .bin_pulse       (bin_pulse)
  );

  // CASE FILES
  logic [135:0] beat_file [MAX_BEATS];
  logic [39:0]  record_file [MAX_RECORDS];
  logic [55:0]  trace_file [MAX_TRACE];

  typedef struct {
    logic [127:0] data;
    logic         last;
  } beat_t;

  typedef struct {
    logic [3:0]  measure;
    logic [3:0]  drop;
    logic [7:0]  element;
    logic [9:0]  block;
    logic [7:0]  position;
    logic [15:0] address;
    int          slice;
  } bin_t;

  beat_t       beats [$];
  logic [31:0] wanted [$];
  bin_t        trace [$];
  int          slice_bins [$];
  int          slice_gaps [$];
  string       slice_names [$];
  string       case_dir;
  string       test_name;
  int          seed = 1;
  bit          load_failed = 1'b0;

  function automatic bit readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Engine 2's commands and END groups are numbered in file order, and the
  // trace names the ones to send.
  task automatic load_set(string name);
    beat_t       commands [$][$];
    logic [31:0] groups [$][$];
    beat_t       command [$];
    logic [31:0] group [$];
    int          command_number;
    int          group_number;
    int          count;
    int          first_bin;
    int          listed;
    string       path [3];
    logic [55:0] line;
    bin_t        bin;

    path[0] = {case_dir, "/", name, ".in.hex"};
    path[1] = {case_dir, "/", name, ".out.hex"};
    path[2] = {case_dir, "/", name, ".bins.hex"};
    foreach (path[i]) begin
      if (!readable(path[i])) begin
        $display("BENCH FAIL cannot read %s", path[i]);
        load_failed = 1'b1;
        return;
      end
    end
    // Lines that the file does not fill keep the flag E, which no case file uses.
    for (int i = 0; i < MAX_BEATS; i++) beat_file[i] = {4'hE, 132'd0};
    for (int i = 0; i < MAX_RECORDS; i++) record_file[i] = {4'hE, 36'd0};
    for (int i = 0; i < MAX_TRACE; i++) trace_file[i] = {4'hE, 52'd0};
    $readmemh(path[0], beat_file);
    $readmemh(path[1], record_file);
    $readmemh(path[2], trace_file);

    // commands of engine 2
    for (int i = 0; beat_file[i][135:132] !== 4'hF; i++) begin
      if (i == MAX_BEATS - 1 || beat_file[i][135:132] == 4'hE) begin
        $display("BENCH FAIL %s: line %0d unreadable or no end line", path[0], i + 2);
        load_failed = 1'b1;
        return;
      end
      if (beat_file[i][131:128] != 4'(BASE_ENGINES)) continue;
      if (beat_file[i][133] && command.size() != 0) begin
        commands.push_back(command);
        command.delete();
      end
      command.push_back('{data: beat_file[i][127:0], last: beat_file[i][132]});
    end
    if (command.size() != 0) commands.push_back(command);

    // END groups of engine 2
    for (int i = 0; record_file[i][39:36] !== 4'hF; i++) begin
      if (i == MAX_RECORDS - 1 || record_file[i][39:36] == 4'hE) begin
        $display("BENCH FAIL %s: line %0d unreadable or no end line", path[1], i + 2);
        load_failed = 1'b1;
        return;
      end
      if (record_file[i][35:32] != 4'(BASE_ENGINES)) continue;
      group.push_back(record_file[i][31:0]);
      if (record_file[i][36]) begin
        groups.push_back(group);
        group.delete();
      end
    end

    // traced slices
    count = 0;
    listed = 0;
    first_bin = trace.size();
    for (int i = 0; trace_file[i][55:52] !== 4'hF; i++) begin
      line = trace_file[i];
      if (i == MAX_TRACE - 1 || line[55:52] > 4'h1 || (line[55:52] == 4'h0 && count == 0)) begin
        $display("BENCH FAIL %s: line %0d unreadable or no end line", path[2], i + 2);
        load_failed = 1'b1;
        return;
      end
      if (line[55:52] == 4'h1) begin
        command_number = int'(line[51:36]);
        group_number = int'(line[35:20]);
        if (command_number >= commands.size() || group_number >= groups.size()) begin
          $display("BENCH FAIL %s: slice line %0d names command %0d of %0d", path[2], i,
                   command_number, commands.size());
          load_failed = 1'b1;
          return;
        end
        foreach (commands[command_number][k]) beats.push_back(commands[command_number][k]);
        foreach (groups[group_number][k]) wanted.push_back(groups[group_number][k]);
        slice_bins.push_back(int'(line[19:0]));
        listed += int'(line[19:0]);
        slice_gaps.push_back(($urandom_range(0, 3) == 0) ? $urandom_range(20, 200) : $urandom_range(0, 3));
        slice_names.push_back($sformatf("%s command %0d", name, command_number));
        count++;
      end else begin
        bin.measure = line[51:48];
        bin.drop = line[47:44];
        bin.element = line[43:36];
        bin.block = line[33:24];
        bin.position = line[23:16];
        bin.address = line[15:0];
        bin.slice = slice_names.size() - 1;
        trace.push_back(bin);
      end
    end
    if (count == 0 || trace.size() - first_bin != listed) begin
      $display("BENCH FAIL %s: %0d slices, %0d bin lines for %0d bins", path[2], count, trace.size() - first_bin,
               listed);
      load_failed = 1'b1;
    end else begin
      $display("set %s: %0d slices for engine %0d", name, count, BASE_ENGINES);
    end
  endtask

  function automatic string element_name(logic [7:0] element);
    case (element)
      8'h03: return "mb_skip_flag";
      8'h04: return "mb_type";
      8'h05: return "sub_mb_type";
      8'h06: return "transform_size_8x8_flag";
      8'h07: return "prev_intra_pred_mode_flag";
      8'h08: return "rem_intra_pred_mode";
      8'h09: return "intra_chroma_pred_mode";
      8'h0A: return "ref_idx";
      8'h0B: return "mvd";
      8'h0C: return "coded_block_pattern";
      8'h0D: return "mb_qp_delta";
      8'h0E: return "coded_block_flag";
      8'h0F: return "coeff_abs_level_minus1";
      8'h11: return "base_mode_flag";
      8'h12: return "motion_prediction_flag";
      8'h13: return "residual_prediction_flag";
      8'h15: return "end_of_slice_flag";
      8'h18: return "significant_coeff_flag";
      8'h19: return "last_significant_coeff_flag";
      default: return $sformatf("element 0x%02h", element);
    endcase
  endfunction

  // STIMULUS
  // Beats go out whenever a credit is left, so the engine never waits for
  // input, and every record's credit goes back in the cycle after it.
  int  credits = 0;
  int  next_beat = 0;
  int  idle_left = 0;
  int  commands_sent = 0;
  bit  running = 1'b0;

  always @(posedge core_clk) begin
    if (running) begin
      automatic int available = credits + int'(in_credit[0]);
      in_valid <= '0;
      in_last <= 1'b0;
      if (idle_left > 0) begin
        idle_left--;
      end else if (available > 0 && next_beat < beats.size()) begin
        in_valid <= 1'b1;
        in_data <= beats[next_beat].data;
        in_last <= beats[next_beat].last;
        if (beats[next_beat].last) begin
          idle_left = slice_gaps[commands_sent];
          commands_sent++;
        end
        next_beat++;
        available--;
      end
      credits = available;
      rec_credit <= rec_valid;
    end
  end

  // CYCLE COUNT
  longint cycle = 0;
  longint last_move = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // BIN LATENCIES
  // bin_pulse is the engine's decoded-bin strobe two flops later, so the
  // distance between two pulses is the distance between the bins.
  int     next_bin = 0;
  longint last_bin_cycle = 0;
  int     judged_switches = 0;
  int     judged_maps = 0;
  int     dropped = 0;
  int     worst_switch = 0;
  int     worst_map = 0;
  int     latency_errors = 0;

  always @(posedge core_clk) begin
    if (running && bin_pulse[0]) begin
      automatic int gap = int'(cycle - last_bin_cycle);
      automatic bin_t bin;
      last_move = cycle;
      last_bin_cycle = cycle;
      if (next_bin >= trace.size()) begin
        if (latency_errors < MAX_MESSAGES) $display("BENCH FAIL bin %0d beyond the trace", next_bin);
        latency_errors++;
      end else begin
        bin = trace[next_bin];
        if (bin.drop != 0) begin
          dropped++;
        end else if (bin.measure == 4'd1) begin
          judged_switches++;
          if (gap > worst_switch) worst_switch = gap;
          if (gap > SWITCH_LIMIT) begin
            if (latency_errors < MAX_MESSAGES) begin
              $display("BENCH FAIL switch to %s took %0d cycles, limit %0d (%s, macroblock %0d, bin %0d)",
                       element_name(bin.element), gap, SWITCH_LIMIT, slice_names[bin.slice], bin.address,
                       next_bin);
            end
            latency_errors++;
          end
        end else if (bin.measure == 4'd2) begin
          judged_maps++;
          if (gap > worst_map) worst_map = gap;
          if (gap > MAP_LIMIT) begin
            if (latency_errors < MAX_MESSAGES) begin
              $display("BENCH FAIL significance map to %s took %0d cycles, limit %0d (%s, macroblock %0d, block %0d, position %0d, bin %0d)",
                       element_name(bin.element), gap, MAP_LIMIT, slice_names[bin.slice], bin.address,
                       bin.block, bin.position, next_bin);
            end
            latency_errors++;
          end
        end
      end
      next_bin++;
    end
  end

  // RECORDS
  int     next_record = 0;
  int     record_errors = 0;
  int     slices_ended = 0;
  int     bins_through = 0;
  always @(posedge core_clk) begin
    if (running && rec_valid[0]) begin
      last_move = cycle;
      if (next_record >= wanted.size()) begin
        $display("BENCH FAIL record %08h beyond the expected %0d", rec_data[31:0], wanted.size());
        record_errors++;
      end else begin
        if (rec_data[31:0] !== wanted[next_record] || rec_last[0] !== (rec_data[31:26] == REC_END)) begin
          if (record_errors < MAX_MESSAGES) begin
            $display("BENCH FAIL record %0d is %08h, last %b, expected %08h", next_record, rec_data[31:0],
                     rec_last[0], wanted[next_record]);
          end
          record_errors++;
        end
        next_record++;
      end
      if (rec_data[31:26] == REC_END && slices_ended < slice_bins.size()) begin
        bins_through += slice_bins[slices_ended];
        if (next_bin != bins_through) begin
          $display("BENCH FAIL %s ended after %0d bins in all, the trace has %0d", slice_names[slices_ended],
                   next_bin, bins_through);
          record_errors++;
        end
        slices_ended++;
      end
    end
  end

  // RUN
  initial begin
    string sets [$];

    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_name = "inter";
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "inter": sets = '{"p_basic", "b_basic"};
      "layer1": sets = '{"svc_1to1", "svc_2to1", "narrow"};
      "base_mode": sets = '{"enh_switch"};
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        load_failed = 1'b1;
      end
    endcase
    foreach (sets[i]) load_set(sets[i]);
    if (load_failed) begin
      $finish;
    end else begin
      $display("test %s, seed %0d, period %0.3f ns, %0d slices, %0d beats, %0d records, %0d bins", test_name,
               seed, period_ns, slice_names.size(), beats.size(), wanted.size(), trace.size());
      run();
    end
  end

  task automatic run();
    // reset
    credits = ENH_IN_DEPTH;
    repeat (10 + $urandom_range(0, 5)) @(posedge core_clk);
    rst_n <= 1'b1;
    engine_enable <= '1;
    repeat (4) @(posedge core_clk);
    running = 1'b1;
    last_move = cycle;

    // until every record is back, or nothing moves
    forever begin
      @(posedge core_clk);
      if (next_record >= wanted.size() && next_beat >= beats.size() && !busy[0]) begin
        break;
      end
      if (cycle - last_move > WATCHDOG_CYCLES) begin
        $display("BENCH FAIL watchdog: nothing moved for %0d cycles (beat %0d of %0d, record %0d of %0d, bin %0d of %0d)",
                 WATCHDOG_CYCLES, next_beat, beats.size(), next_record, wanted.size(), next_bin, trace.size());
        $finish;
        return;
      end
    end
    repeat (20) @(posedge core_clk);

    $display("SUMMARY bins %0d, switches judged %0d, worst switch %0d, map pairs judged %0d, worst map gap %0d, dropped %0d, cycles %0d",
             next_bin, judged_switches, worst_switch, judged_maps, worst_map, dropped, cycle);
    if (next_bin != trace.size()) begin
      $display("BENCH FAIL %0d bins decoded, the trace has %0d", next_bin, trace.size());
    end else if (record_errors != 0 || latency_errors != 0) begin
      $display("BENCH FAIL %0d record errors, %0d latency errors", record_errors, latency_errors);
    end else if (judged_switches == 0 || judged_maps == 0) begin
      $display("BENCH FAIL nothing judged");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    #5ms;
    $display("BENCH FAIL time limit");
    $finish;
  end

endmodule
