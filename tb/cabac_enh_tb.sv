`timescale 1ns/1ps
module cabac_enh_tb;

  import cabac_pkg::*;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_RECORDS = 65536;
  localparam int MAX_TRACE = 65536;
  localparam int MAX_STORE = 4096;
  localparam int SWITCH_LIMIT = 4;
  localparam int MAP_LIMIT = 1;
  localparam int MISS_LIMIT = 1;
  localparam int RELEASE_LATENCY = 4;   // cycles from the record that ends a stall to the held element's bin
  // Trace code of a switch after inferred motion_prediction_flag records. The parser sends them one
  // a cycle, and those cycles count in the switch, since they are the engine's own work.
  localparam logic [3:0] AFTER_INFERRED = 4'd4;
  localparam int KBIN_BUDGET = 1300;    // cycles per 1,000 bins in the sustained phase
  // A sink that takes a beat of four records in a share f of the cycles, from three engines, gives
  // each engine four credits in 3/f cycles: 30 at one beat in ten, 9 to 60 at 35% to 5%.
  localparam int SINK_WINDOW = 30;
  localparam int SINK_WINDOW_FAST = 9;
  localparam int SINK_WINDOW_SLOW = 60;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_MESSAGES = 20;
  localparam int BUSY_SETTLE = 16;      // cycles from the last END record to busy low
  localparam int STORE_READ_WAIT = 2;   // wait cycles of a store read whose record is written
  localparam int STORE_LANDING = 4;     // cycles from a base write until its record can be read, as bin_pulse counts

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
  logic [ENH_ENGINES-1:0]      coupling_enable = '0;
  logic [ENH_ENGINES-1:0]      in_valid = '0;
  logic [127:0]                in_data = '0;
  logic                        in_last = 1'b0;
  logic                        in_error = 1'b0;
  logic [ENH_ENGINES-1:0]      in_credit;
  logic [ENH_ENGINES-1:0]      rec_valid;
  logic [32*ENH_ENGINES-1:0]   rec_data;
  logic [ENH_ENGINES-1:0]      rec_last;
  logic [ENH_ENGINES-1:0]      rec_credit = '0;
  logic [ENH_ENGINES-1:0]      il_wr_valid = '0;
  logic [13*ENH_ENGINES-1:0]   il_wr_mb = '0;
  logic [64*ENH_ENGINES-1:0]   il_wr_data = '0;
  logic [ENH_ENGINES-1:0]      il_start = '0;
  logic [ENH_ENGINES-1:0]      il_au_start = '0;
  logic [8*ENH_ENGINES-1:0]    il_width = '0;
  logic [ENH_ENGINES-1:0]      il_hold;
  logic [ENH_ENGINES-1:0]      busy;
  logic [ENH_ENGINES-1:0]      bin_pulse;

  // INPUTS AT THE FALLING EDGE
  // The bench sets its inputs at the rising edge and the design sees them
  // from the next falling edge. A netlist whose clocks reach the flops a few
  // delta cycles after core_clk would otherwise take some of them a cycle early.
  logic                        port_rst_n = 1'b0;
  logic [ENH_ENGINES-1:0]      port_engine_enable = '0;
  logic [ENH_ENGINES-1:0]      port_coupling_enable = '0;
  logic [ENH_ENGINES-1:0]      port_in_valid = '0;
  logic [127:0]                port_in_data = '0;
  logic                        port_in_last = 1'b0;
  logic                        port_in_error = 1'b0;
  logic [ENH_ENGINES-1:0]      port_rec_credit = '0;
  logic [ENH_ENGINES-1:0]      port_il_wr_valid = '0;
  logic [13*ENH_ENGINES-1:0]   port_il_wr_mb = '0;
  logic [64*ENH_ENGINES-1:0]   port_il_wr_data = '0;
  logic [ENH_ENGINES-1:0]      port_il_start = '0;
  logic [ENH_ENGINES-1:0]      port_il_au_start = '0;
  logic [8*ENH_ENGINES-1:0]    port_il_width = '0;

  always @(negedge core_clk) begin
    port_rst_n <= rst_n;
    port_engine_enable <= engine_enable;
    port_coupling_enable <= coupling_enable;
    port_in_valid <= in_valid;
    port_in_data <= in_data;
    port_in_last <= in_last;
    port_in_error <= in_error;
    port_rec_credit <= rec_credit;
    port_il_wr_valid <= il_wr_valid;
    port_il_wr_mb <= il_wr_mb;
    port_il_wr_data <= il_wr_data;
    port_il_start <= il_start;
    port_il_au_start <= il_au_start;
    port_il_width <= il_width;
  end

  cabac_enh dut (
    .core_clk        (core_clk),
    .rst_n           (port_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .engine_enable   (port_engine_enable),
    .coupling_enable (port_coupling_enable),
    .in_valid        (port_in_valid),
    .in_data         (port_in_data),
    .in_last         (port_in_last),
    .in_error        (port_in_error),
    .in_credit       (in_credit),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_last        (rec_last),
    .rec_credit      (port_rec_credit),
    .il_wr_valid     (port_il_wr_valid),
    .il_wr_mb        (port_il_wr_mb),
    .il_wr_data      (port_il_wr_data),
    .il_start        (port_il_start),
    .il_au_start     (port_il_au_start),
    .il_width        (port_il_width),
    .il_hold         (il_hold),
    .busy            (busy),
    .bin_pulse       (bin_pulse)
  );

  // CASE FILES
  logic [135:0] beat_file [MAX_BEATS];
  logic [39:0]  record_file [MAX_RECORDS];
  logic [55:0]  trace_file [MAX_TRACE];
  logic [95:0]  store_file [MAX_STORE];

  typedef struct {
    logic [127:0] data;
    logic         last;
    logic         error;
  } beat_t;

  typedef struct {
    logic [3:0]  measure;
    logic [3:0]  drop;
    logic [7:0]  element;
    logic [9:0]  block;
    logic [7:0]  position;
    logic [15:0] address;
    logic        value;       // value of a skip, coded block or base mode flag
    logic        second;      // its next element reads the second hint if the flag is mispredicted
    int          job;
  } bin_t;

  // One command as the partition receives it, with what must come back.
  typedef struct {
    string name;
    int    beat_first;
    int    beat_count;
    int    record_first;
    int    record_count;
    bit    end_only;      // only the END record is compared
    bit    any_error;     // the END record must carry some error code
    int    bin_first;     // -1 for a slice without trace
    int    bin_count;
    int    gap;           // idle cycles after the command
    int    store_gate;    // store events to issue before the command goes out, -1 for none
    bit    suspend;       // coupling is dropped halfway through the slice
    bit    slow_sink;     // record credits come back four in sink_window cycles
    int    sink_window;
    int    phase;
    logic [127:0] descriptor;
  } job_t;

  // A base slice start or a record write on the store's port.
  typedef struct {
    bit          start;
    bit          au_start;
    logic [7:0]  width;
    logic [12:0] mb;
    logic [63:0] data;
    int          jobs_before;  // jobs that must have ended before an access unit starts
    bit          reset_first;  // the idle partition is reset before this start, which then has no au_start
  } store_t;

  beat_t       beats [$];
  logic [31:0] wanted [$];
  bin_t        trace [$];
  job_t        jobs [$];
  store_t      store_events [$];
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

  function automatic void load_fail(string text);
    $display("BENCH FAIL %s", text);
    load_failed = 1'b1;
  endfunction

  // LOADING
  // Commands and END groups are numbered per engine in file order. The
  // partition gets each command as the dispatcher forwards it: bs_last on the
  // beat that the descriptor's length names, and in_error on a last beat
  // that came early or late.
  // Commands and groups are kept in file order and found by engine and
  // number through the two keyed tables.
  int cmd_first [$];
  int cmd_count [$];
  int group_first [$];
  int group_count [$];
  int cmd_of [int];
  int group_of [int];
  int cmd_total [ENGINES];
  int order_engine [$];
  int order_number [$];

  function automatic int key(int engine, int number);
    return engine * MAX_BEATS + number;
  endfunction

  task automatic read_commands(string name);
    string path [2];
    int    engine;
    int    open_group [ENGINES];
    int    group_total [ENGINES];
    int    last;

    path[0] = {case_dir, "/", name, ".in.hex"};
    path[1] = {case_dir, "/", name, ".out.hex"};
    foreach (path[i]) begin
      if (!readable(path[i])) begin
        load_fail($sformatf("cannot read %s", path[i]));
        return;
      end
    end
    cmd_first.delete();
    cmd_count.delete();
    group_first.delete();
    group_count.delete();
    cmd_of.delete();
    group_of.delete();
    order_engine.delete();
    order_number.delete();
    for (int e = 0; e < ENGINES; e++) begin
      cmd_total[e] = 0;
      group_total[e] = 0;
      open_group[e] = -1;
    end

    // Lines that the file does not fill keep the flag E, which no case file uses.
    for (int i = 0; i < MAX_BEATS; i++) beat_file[i] = {4'hE, 132'd0};
    for (int i = 0; i < MAX_RECORDS; i++) record_file[i] = {4'hE, 36'd0};
    $readmemh(path[0], beat_file);
    $readmemh(path[1], record_file);

    // A command's beats, and an END group's records, stand together in the file.
    last = -1;
    for (int i = 0; beat_file[i][135:132] !== 4'hF; i++) begin
      engine = int'(beat_file[i][131:128]);
      if (i == MAX_BEATS - 1 || beat_file[i][135:132] == 4'hE || engine >= ENGINES) begin
        load_fail($sformatf("%s: line %0d unreadable or no end line", path[0], i + 2));
        return;
      end
      if (beat_file[i][133]) begin
        cmd_of[key(engine, cmd_total[engine])] = cmd_first.size();
        order_engine.push_back(engine);
        order_number.push_back(cmd_total[engine]);
        cmd_total[engine]++;
        cmd_first.push_back(i);
        cmd_count.push_back(0);
        last = engine;
      end else if (engine != last) begin
        load_fail($sformatf("%s: line %0d is no part of a command", path[0], i + 2));
        return;
      end
      cmd_count[cmd_count.size() - 1] = cmd_count[cmd_count.size() - 1] + 1;
    end

    last = -1;
    for (int i = 0; record_file[i][39:36] !== 4'hF; i++) begin
      engine = int'(record_file[i][35:32]);
      if (i == MAX_RECORDS - 1 || record_file[i][39:36] == 4'hE || engine >= ENGINES) begin
        load_fail($sformatf("%s: line %0d unreadable or no end line", path[1], i + 2));
        return;
      end
      if (open_group[engine] < 0) begin
        if (last >= 0) begin
          load_fail($sformatf("%s: line %0d starts a group inside another", path[1], i + 2));
          return;
        end
        group_of[key(engine, group_total[engine])] = group_first.size();
        group_total[engine]++;
        group_first.push_back(i);
        group_count.push_back(0);
        open_group[engine] = i;
        last = engine;
      end else if (engine != last) begin
        load_fail($sformatf("%s: line %0d is no part of an END group", path[1], i + 2));
        return;
      end
      group_count[group_count.size() - 1] = group_count[group_count.size() - 1] + 1;
      if (record_file[i][36]) begin
        open_group[engine] = -1;
        last = -1;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (cmd_total[e] != group_total[e]) begin
        load_fail($sformatf("%s: engine %0d has %0d commands and %0d END groups", name, e, cmd_total[e],
                            group_total[e]));
        return;
      end
    end
  endtask

  function automatic logic [127:0] descriptor_of(int engine, int number);
    return beat_file[cmd_first[cmd_of[key(engine, number)]]][127:0];
  endfunction

  // The dispatcher answers a rejected descriptor itself, so such a command
  // never reaches an engine.
  function automatic bit rejected(int engine, int number);
    logic [39:0] line;
    if (group_count[group_of[key(engine, number)]] != 1) return 1'b0;
    line = record_file[group_first[group_of[key(engine, number)]]];
    return line[31:26] == REC_END && line[3:0] >= ERR_COMMAND && line[3:0] <= ERR_COUPLING;
  endfunction

  function automatic int add_job(string name, int engine, int number, int phase);
    job_t        job;
    logic [127:0] desc;
    int          expected;
    int          sent;

    desc = descriptor_of(engine, number);
    expected = 65 + (int'(desc[D_DATA_BYTES +: 20]) + 15) / 16;
    job.name = $sformatf("%s engine %0d command %0d", name, engine, number);
    job.beat_first = beats.size();
    job.record_first = wanted.size();
    job.end_only = 1'b0;
    job.any_error = 1'b0;
    job.bin_first = -1;
    job.bin_count = 0;
    job.store_gate = -1;
    job.suspend = 1'b0;
    job.slow_sink = 1'b0;
    job.sink_window = SINK_WINDOW;
    job.phase = phase;
    job.descriptor = desc;
    job.gap = ($urandom_range(0, 3) == 0) ? $urandom_range(20, 200) : $urandom_range(0, 3);

    for (int i = 0; i < cmd_count[cmd_of[key(engine, number)]]; i++) begin
      beat_t beat;
      logic [135:0] line;
      line = beat_file[cmd_first[cmd_of[key(engine, number)]] + i];
      beat = '{data: line[127:0], last: line[132], error: 1'b0};
      if (i == 0) begin
        beat.error = beat.last;
      end else begin
        beat.error = beat.last != (i == expected - 1);
        beat.last = beat.last || (i == expected - 1);
      end
      beats.push_back(beat);
      if (beat.last) break;
    end
    job.beat_count = beats.size() - job.beat_first;

    for (int i = 0; i < group_count[group_of[key(engine, number)]]; i++) begin
      logic [39:0] line;
      line = record_file[group_first[group_of[key(engine, number)]] + i];
      wanted.push_back(line[31:0]);
      if (line[37]) job.end_only = 1'b1;
      if (line[38]) job.any_error = 1'b1;
    end
    job.record_count = wanted.size() - job.record_first;
    jobs.push_back(job);
    return jobs.size() - 1;
  endfunction

  // Every accepted command of the set, of engine 2 alone or of every engine,
  // as the enhancement engine decodes all three layers alike.
  task automatic load_records(string name, bit all_engines, int phase);
    int count;
    read_commands(name);
    if (load_failed) return;
    count = 0;
    foreach (order_engine[i]) begin
      int engine;
      int number;
      engine = order_engine[i];
      number = order_number[i];
      if (!all_engines && engine != BASE_ENGINES) continue;
      if (rejected(engine, number) || descriptor_of(engine, number)[D_COUPLED]) continue;
      void'(add_job(name, engine, number, phase));
      count++;
    end
    if (count == 0) load_fail($sformatf("%s: no command to send", name));
    else $display("set %s: %0d commands", name, count);
  endtask

  // Slices whose records back up as behind a slow sink, so that the record queue is often full
  // right after a flag whose next element reads the predictor's second hint.
  task automatic load_slow_sink();
    int first;
    first = jobs.size();
    load_records("slow_sink", 1'b1, 0);
    for (int i = first; i < jobs.size(); i++) jobs[i].slow_sink = 1'b1;
  endtask

  // Traced slices of engine 2 behind the same slow sink, or behind a sink whose speed each slice
  // draws anew.
  task automatic load_sink_traced(string name, bit any_speed = 1'b0);
    int first;
    first = jobs.size();
    load_traced(name, 0);
    for (int i = first; i < jobs.size(); i++) begin
      jobs[i].slow_sink = 1'b1;
      if (any_speed) jobs[i].sink_window = $urandom_range(SINK_WINDOW_FAST, SINK_WINDOW_SLOW);
    end
  endtask

  // BIN TRACE
  // The set's trace is read into a table of slices by command number, and a
  // job takes its slice's bins when it is added.
  bin_t set_bins [$];
  int   set_slice_first [int];
  int   set_slice_count [int];
  int   set_slice_order [$];

  task automatic read_trace(string name);
    string       path;
    logic [55:0] line;
    int          listed;
    int          number;
    bin_t        bin;

    set_bins.delete();
    set_slice_first.delete();
    set_slice_count.delete();
    set_slice_order.delete();
    path = {case_dir, "/", name, ".bins.hex"};
    if (!readable(path)) begin
      load_fail($sformatf("cannot read %s", path));
      return;
    end
    for (int i = 0; i < MAX_TRACE; i++) trace_file[i] = {4'hE, 52'd0};
    $readmemh(path, trace_file);

    listed = 0;
    for (int i = 0; trace_file[i][55:52] !== 4'hF; i++) begin
      line = trace_file[i];
      if (i == MAX_TRACE - 1 || line[55:52] > 4'h1 || (line[55:52] == 4'h0 && set_slice_order.size() == 0)) begin
        load_fail($sformatf("%s: line %0d unreadable or no end line", path, i + 2));
        return;
      end
      if (line[55:52] == 4'h1) begin
        number = int'(line[51:36]);
        if (number >= cmd_total[BASE_ENGINES] || int'(line[35:20]) != number) begin
          load_fail($sformatf("%s: slice line %0d names command %0d of %0d", path, i, number,
                              cmd_total[BASE_ENGINES]));
          return;
        end
        set_slice_first[number] = set_bins.size();
        set_slice_count[number] = int'(line[19:0]);
        set_slice_order.push_back(number);
        listed += int'(line[19:0]);
      end else begin
        bin.measure = line[51:48];
        bin.drop = line[47:44];
        bin.element = line[43:36];
        bin.block = line[33:24];
        bin.position = line[23:16];
        bin.address = line[15:0];
        bin.value = line[35];
        bin.second = line[34];
        bin.job = -1;
        set_bins.push_back(bin);
      end
    end
    if (set_slice_order.size() == 0 || set_bins.size() != listed) begin
      load_fail($sformatf("%s: %0d slices, %0d bin lines for %0d bins", path, set_slice_order.size(),
                          set_bins.size(), listed));
    end
  endtask

  function automatic void attach_trace(int job, int number);
    if (!set_slice_first.exists(number)) return;
    jobs[job].bin_first = trace.size();
    jobs[job].bin_count = set_slice_count[number];
    for (int i = 0; i < set_slice_count[number]; i++) begin
      bin_t bin;
      bin = set_bins[set_slice_first[number] + i];
      bin.job = job;
      trace.push_back(bin);
    end
  endfunction

  // Engine 2's uncoupled slices that the bin trace lists, with their bins.
  task automatic load_traced(string name, int phase);
    int count;
    read_commands(name);
    if (load_failed) return;
    read_trace(name);
    if (load_failed) return;
    count = 0;
    foreach (set_slice_order[i]) begin
      automatic int number = set_slice_order[i];
      if (descriptor_of(BASE_ENGINES, number)[D_COUPLED]) continue;
      attach_trace(add_job(name, BASE_ENGINES, number, phase), number);
      count++;
    end
    if (count == 0) load_fail($sformatf("%s: no traced slice", name));
    else $display("set %s: %0d traced slices for engine %0d", name, count, BASE_ENGINES);
  endtask

  // Engine 2's commands with base engine 0's store writes of the same set.
  // With unit_resets the idle partition is reset before each access unit, and
  // the unit's first start goes out without au_start. The reset must leave the
  // store's counters as au_start does, which the top never relies on, since
  // it always sends au_start after a reset.
  task automatic load_coupled(string name, int phase, bit unit_resets = 1'b0);
    string       path;
    logic [95:0] line;
    int          last_unit;
    int          count;
    store_t      event_;

    read_commands(name);
    if (load_failed) return;
    read_trace(name);
    if (load_failed) return;
    path = {case_dir, "/", name, ".il.hex"};
    if (!readable(path)) begin
      load_fail($sformatf("cannot read %s", path));
      return;
    end
    for (int i = 0; i < MAX_STORE; i++) store_file[i] = {4'hE, 92'd0};
    $readmemh(path, store_file);

    last_unit = -1;
    count = 0;
    for (int i = 0; store_file[i][95:92] !== 4'hF; i++) begin
      line = store_file[i];
      if (i == MAX_STORE - 1 || line[95:92] > 4'h2) begin
        load_fail($sformatf("%s: line %0d unreadable or no end line", path, i + 2));
        return;
      end
      case (line[95:92])
        4'h0: begin
          event_ = '{start: 1'b0, au_start: 1'b0, width: '0, mb: line[76:64], data: line[63:0], jobs_before: 0,
                     reset_first: 1'b0};
          store_events.push_back(event_);
        end
        4'h1: begin
          event_ = '{start: 1'b1, au_start: line[88], width: line[87:80], mb: line[76:64], data: '0,
                     jobs_before: jobs.size(), reset_first: line[88] && unit_resets};
          if (line[88]) last_unit = store_events.size();
          store_events.push_back(event_);
        end
        default: begin
          int number;
          int job;
          number = int'(line[79:64]);
          if (number >= cmd_total[BASE_ENGINES]) begin
            load_fail($sformatf("%s: line %0d names command %0d of %0d", path, i + 2, number,
                                cmd_total[BASE_ENGINES]));
            return;
          end
          if (rejected(BASE_ENGINES, number)) continue;
          job = add_job(name, BASE_ENGINES, number, phase);
          attach_trace(job, number);
          if (descriptor_of(BASE_ENGINES, number)[D_COUPLED]) begin
            jobs[job].store_gate = last_unit + 1;
            jobs[job].suspend = line[88];
          end
          count++;
        end
      endcase
    end
    if (count == 0) load_fail($sformatf("%s: no command to send", path));
    else $display("set %s: %0d commands, %0d store events", name, count, store_events.size());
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

  // RUN SETTINGS
  bit judge_latency = 1'b1;     // judge switches and gaps where the trace allows
  int credit_delay_max = 0;     // record credits come back 0 to this many cycles late
  int reset_count = 0;          // resets in mid-slice
  bit disable_test = 1'b0;
  bit judge_flags = 1'b0;       // judge flags without the switch and map measures
  int lane = 0;                 // enhancement lane that is driven and judged

  // CYCLE COUNT
  longint cycle = 0;
  longint last_move = 0;
  bit     running = 1'b0;
  int     failures = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string text);
    if (failures < MAX_MESSAGES) $display("BENCH FAIL %s", text);
    failures++;
  endfunction

  // STIMULUS
  // Beats go out whenever a credit is left. A command waits for its gap
  // and, if coupled, for the start of its access unit on the store.
  int  credits = 0;
  int  next_beat = 0;
  int  idle_left = 0;
  int  sending_job = 0;
  int  store_issued = 0;

  always @(posedge core_clk) begin
    if (!running) begin
      in_valid <= '0;
      in_last <= 1'b0;
      in_error <= 1'b0;
    end else begin
      automatic int available = credits + int'(in_credit[lane]);
      automatic bit gated = 1'b0;
      in_valid <= '0;
      in_last <= 1'b0;
      in_error <= 1'b0;
      if (sending_job < jobs.size() && next_beat == jobs[sending_job].beat_first) begin
        gated = jobs[sending_job].store_gate > store_issued;
      end
      if (idle_left > 0) begin
        idle_left--;
      end else if (!gated && available > 0 && next_beat < beats.size()) begin
        in_valid[lane] <= 1'b1;
        in_data <= beats[next_beat].data;
        in_last <= beats[next_beat].last;
        in_error <= beats[next_beat].error;
        if (next_beat == jobs[sending_job].beat_first + jobs[sending_job].beat_count - 1) begin
          idle_left = jobs[sending_job].gap;
          sending_job++;
        end
        next_beat++;
        available--;
      end
      credits = available;
    end
  end

  // RECORD CREDITS
  // Each record's credit goes back after a random delay, at most one a cycle.
  // While the bench holds every credit the engine cannot send, and the first
  // record after that marks the cycle in which a full record queue gets room.
  longint credit_due [$];
  bit     starved = 1'b0;
  longint release_cycle = -1;

  always @(posedge core_clk) begin
    rec_credit <= '0;
    if (!running) begin
      starved = 1'b0;
    end else begin
      if (rec_valid[lane] && starved) begin
        release_cycle = cycle;
        starved = 1'b0;
      end
      if (rec_valid[lane]) begin
        automatic longint due = cycle + ((credit_delay_max > 0 && !slow_sink_now()) ? $urandom_range(0, credit_delay_max) : 0);
        if (credit_due.size() != 0 && credit_due[$] > due) due = credit_due[$];
        credit_due.push_back(due);
      end
      if (credit_due.size() != 0 && credit_due[0] <= cycle && !sink_closed()) begin
        rec_credit[lane] <= 1'b1;
        void'(credit_due.pop_front());
      end
      if (credit_due.size() >= REC_CREDITS) starved = 1'b1;
    end
  end

  // STORE WRITES
  // The bench plays the lane's base engine: a start for each coupled base
  // slice and one record per macroblock, paced at random, stopped while
  // il_hold is high. An access unit starts only when the slices of the one
  // before have ended.
  longint written_at [int];
  longint write_cycles [$];
  int     store_pause = 0;
  int     slow_store_events = 0;
  int     store_count_before_store_set = 0;
  int     hold_cycles = 0;
  int     jobs_ended = 0;
  bit     toggle_store = 1'b0;
  int     toggle_left = 0;

  int     unit_reset_done = -1;   // store event whose reset is done
  bit     unit_reset_due = 1'b0;  // the next start waits for its reset

  always @(posedge core_clk) begin
    unit_reset_due = 1'b0;
    if (!running) begin
      il_wr_valid <= '0;
      il_start <= '0;
    end else begin
      il_wr_valid <= '0;
      il_start <= '0;
      if (il_hold[lane]) hold_cycles++;
      if (toggle_store && store_issued >= store_events.size()) begin
        // the write port of an uncoupled base engine: data moves, nothing is written
        if (toggle_left > 0) begin
          toggle_left--;
        end else begin
          il_wr_mb[13*lane +: 13] <= 13'($urandom());
          il_wr_data[64*lane +: 64] <= {$urandom(), $urandom()};
          toggle_left = $urandom_range(400, 700);
        end
      end else if (store_pause > 0) begin
        store_pause--;
      end else if (store_issued < store_events.size() && !il_hold[lane]) begin
        automatic store_t event_ = store_events[store_issued];
        if (event_.reset_first && unit_reset_done != store_issued) begin
          unit_reset_due = jobs_ended >= event_.jobs_before;
        end else if (!event_.au_start || jobs_ended >= event_.jobs_before) begin
          if (event_.start) begin
            il_start[lane] <= 1'b1;
            il_au_start[lane] <= event_.au_start && !event_.reset_first;
            il_width[8*lane +: 8] <= event_.width;
            if (event_.au_start) written_at.delete();
          end else begin
            il_wr_valid[lane] <= 1'b1;
            il_wr_data[64*lane +: 64] <= event_.data;
            written_at[int'(event_.mb)] = cycle;
            write_cycles.push_back(cycle);
            if (write_cycles.size() > 64) void'(write_cycles.pop_front());
          end
          il_wr_mb[13*lane +: 13] <= event_.mb;
          store_issued++;
          if (store_issued < slow_store_events) store_pause = $urandom_range(20, 300);
          else store_pause = ($urandom_range(0, 7) == 0) ? $urandom_range(4, 40) : $urandom_range(0, 3);
        end
      end
    end
  end

  // BIN LATENCIES
  // bin_pulse is the engine's decoded-bin strobe two flops later, so the
  // distance between two pulses is the distance between the bins.
  int     next_bin = 0;
  int     job_bins = 0;
  longint last_bin_cycle = 0;
  int     judged_switches = 0;
  int     judged_maps = 0;
  int     dropped = 0;
  int     worst_switch = 0;
  int     worst_map = 0;
  int     inferred_switches = 0;  // judged switches with inferred motion_prediction_flag records before them
  int     worst_inferred = 0;
  int     bins_seen = 0;
  int     ending_job = 0;
  longint first_bin_cycle [int];
  longint final_bin_cycle [int];
  realtime first_bin_time [int];
  realtime final_bin_time [int];
  int     phase_bins [int];

  always @(posedge core_clk) begin
    if (running && bin_pulse[lane]) begin
      automatic int gap = int'(cycle - last_bin_cycle);
      automatic bin_t bin;
      automatic int phase = (ending_job < jobs.size()) ? jobs[ending_job].phase : -1;
      last_move = cycle;
      last_bin_cycle = cycle;
      bins_seen++;
      job_bins++;
      if (!busy[lane]) fail($sformatf("bin %0d decoded while busy is low", bins_seen));
      if (!first_bin_cycle.exists(phase)) begin
        first_bin_cycle[phase] = cycle;
        first_bin_time[phase] = $realtime;
        phase_bins[phase] = 0;
      end
      final_bin_cycle[phase] = cycle;
      final_bin_time[phase] = $realtime;
      phase_bins[phase]++;
      if (ending_job < jobs.size() && jobs[ending_job].bin_first >= 0) begin
        if (next_bin >= trace.size()) begin
          fail($sformatf("bin %0d beyond the trace", next_bin));
        end else begin
          bin = trace[next_bin];
          judge_flag(bin, gap);
          if (!judge_latency || (bin.drop != 0 && bin.drop != AFTER_INFERRED)) begin
            dropped++;
          end else if (bin.measure == 4'd1) begin
            judged_switches++;
            if (gap > worst_switch) worst_switch = gap;
            if (bin.drop == AFTER_INFERRED) begin
              inferred_switches++;
              if (gap > worst_inferred) worst_inferred = gap;
            end
            if (gap > SWITCH_LIMIT) begin
              fail($sformatf("switch to %s took %0d cycles%s, limit %0d (%s, macroblock %0d, bin %0d)",
                             element_name(bin.element), gap,
                             (bin.drop == AFTER_INFERRED) ? " after inferred motion_prediction_flag records" : "",
                             SWITCH_LIMIT, jobs[bin.job].name, bin.address, next_bin));
            end
          end else if (bin.measure == 4'd3) begin
            judge_store(bin, gap);
          end else if (bin.measure == 4'd2) begin
            judged_maps++;
            if (gap > worst_map) worst_map = gap;
            if (gap > MAP_LIMIT) begin
              fail($sformatf("significance map to %s took %0d cycles, limit %0d (%s, macroblock %0d, block %0d, position %0d, bin %0d)",
                             element_name(bin.element), gap, MAP_LIMIT, jobs[bin.job].name, bin.address,
                             bin.block, bin.position, next_bin));
            end
          end
        end
        next_bin++;
      end
    end
  end

  function automatic bit slow_sink_now();
    return ending_job < jobs.size() && jobs[ending_job].slow_sink;
  endfunction

  // A slow sink gives its four credits in the first cycles of each window.
  function automatic bit sink_closed();
    return slow_sink_now() && cycle % jobs[ending_job].sink_window >= 4;
  endfunction

  function automatic logic [127:0] descriptor_of_job(int job);
    return jobs[job].descriptor;
  endfunction

  // SWITCHES NEXT TO A STORE READ
  // The read of a written record adds its wait cycles to the switch, and
  // each base write in the meantime takes the store's port for a cycle
  // first. A write that the bench drives in cycle c holds the port three
  // cycles later as bin_pulse counts, so writes from four cycles before the
  // previous bin on are counted. A read whose record is not yet written
  // waits for it. The switch then counts from the cycle in which the record
  // can be read, and no bin may use a record that is not written.
  int judged_reads = 0;
  int waited_reads = 0;
  int zero_reads = 0;
  int worst_read = 0;

  function automatic void judge_store(bin_t bin, int gap);
    logic [127:0] desc;
    int     width;
    int     base;
    int     writes;
    int     allowed;
    int     since;
    int     wait_cycles;
    longint first;
    desc = descriptor_of_job(bin.job);
    width = int'(desc[D_WIDTH +: 8]);
    base = int'(bin.address);
    if (desc[D_RATIO]) base = (base / width / 2) * (width / 2) + (base % width) / 2;

    // A suspended pair answers with zeros and waits for no record.
    wait_cycles = 0;
    if (jobs[bin.job].suspend && !coupling_enable[lane]) begin
      zero_reads++;
    end else if (!written_at.exists(base)) begin
      fail($sformatf("%s used by %s before the bench wrote it (%s, macroblock %0d, bin %0d)",
                     $sformatf("base record %0d", base), element_name(bin.element), jobs[bin.job].name,
                     bin.address, next_bin));
      return;
    end else begin
      since = int'(cycle - written_at[base]);
      if (since - STORE_LANDING < gap) wait_cycles = gap - (since - STORE_LANDING);
    end

    if (wait_cycles > 0) begin
      waited_reads++;
      first = written_at[base] + 1;
    end else begin
      first = cycle - gap - 4;
    end
    writes = 0;
    foreach (write_cycles[i]) if (write_cycles[i] >= first) writes++;
    allowed = SWITCH_LIMIT + STORE_READ_WAIT + writes;
    judged_reads++;
    if (gap - wait_cycles - writes > worst_read) worst_read = gap - wait_cycles - writes;
    if (gap - wait_cycles > allowed) begin
      fail($sformatf("switch to %s next to a store read took %0d cycles%s, limit %0d with %0d base writes (%s, macroblock %0d, base macroblock %0d, bin %0d)",
                     element_name(bin.element), gap - wait_cycles,
                     wait_cycles > 0 ? $sformatf(" after its record landed (%0d waited)", wait_cycles) : "",
                     allowed, writes, jobs[bin.job].name, bin.address, base, next_bin));
    end
  endfunction

  // MISPREDICTED FLAGS
  // The bench keeps the predictor's two-bit counters from the flag values of
  // the trace. A flag whose next element reads the word of one of its hints
  // is judged at the next bin, and counted as mispredicted when its value
  // differs from the counter's prediction. Its element came into view one
  // cycle after the bin before it, so with p the gap before the flag the
  // predicted word is usable max(1, 4 - p) cycles after the flag, and the
  // second hint one cycle later. Predicted flags are held to the same limit,
  // because the predictor's counters can differ from the bench's, and the
  // word then came from the second hint after all. When a full record queue
  // holds the next element, both words are due by the time the queue gets
  // room, so the cost may also be counted from RELEASE_LATENCY cycles after
  // the release.
  logic [1:0] counter [3];
  bit         judge_miss = 1'b0;
  bit         miss_open = 1'b0;
  bit         miss_predicted = 1'b0;
  int         miss_before = 0;
  longint     miss_cycle = 0;
  bin_t       miss_flag;
  int         judged_misses = 0;
  int         judged_hits = 0;
  int         worst_miss = -99;
  int         worst_hit = -99;

  function automatic void reset_counters();
    for (int i = 0; i < 3; i++) counter[i] = 2'b01;
    miss_open = 1'b0;
  endfunction

  function automatic void judge_flag(bin_t bin, int gap);
    int flag_class;
    if (miss_open) begin
      automatic int predicted_gap = (miss_before >= 3) ? 1 : 4 - miss_before;
      automatic int excess = gap - predicted_gap;
      automatic bit held = release_cycle > miss_cycle && int'(cycle - release_cycle) - RELEASE_LATENCY < excess;
      if (held) excess = int'(cycle - release_cycle) - RELEASE_LATENCY;
      miss_open = 1'b0;
      if (bin.drop != 0) begin
        // inferred records or the slice end come between, as for the switch
      end else begin
        if (miss_predicted) begin
          judged_hits++;
          if (excess > worst_hit) worst_hit = excess;
        end else begin
          judged_misses++;
          if (excess > worst_miss) worst_miss = excess;
        end
        if (excess > MISS_LIMIT) begin
          fail($sformatf("%s %s costs %0d cycles to %s %s, limit %0d (%s, macroblock %0d, bin %0d)",
                         miss_predicted ? "predicted" : "mispredicted", element_name(miss_flag.element), excess,
                         element_name(bin.element),
                         held ? "after the record queue got room" : $sformatf("after a gap of %0d", miss_before),
                         MISS_LIMIT, jobs[bin.job].name, bin.address, next_bin));
        end
      end
    end
    case (bin.element)
      8'h03: flag_class = 0;
      8'h0E: flag_class = 1;
      8'h11: flag_class = 2;
      default: return;
    endcase
    if (judge_miss && bin.second && bin.drop == 0 && bin.measure != 4'd0) begin
      miss_open = 1'b1;
      miss_predicted = counter[flag_class][1] == bin.value;
      miss_before = gap;
      miss_cycle = cycle;
      miss_flag = bin;
    end
    if (bin.value && counter[flag_class] != 2'b11) counter[flag_class] = counter[flag_class] + 2'd1;
    if (!bin.value && counter[flag_class] != 2'b00) counter[flag_class] = counter[flag_class] - 2'd1;
  endfunction

  // RECORDS
  int     record_in_job = 0;
  int     records_seen = 0;
  longint last_end_cycle = 0;

  function automatic string record_text(logic [31:0] record);
    return $sformatf("%08h (kind 0x%02h)", record, record[31:26]);
  endfunction

  always @(posedge core_clk) begin
    if (running && rec_valid[lane]) begin
      automatic logic [31:0] record = rec_data[32*lane +: 32];
      automatic bit is_end = record[31:26] == REC_END;
      last_move = cycle;
      records_seen++;
      if (rec_last[lane] !== is_end) fail($sformatf("rec_last %b on record %s", rec_last[lane], record_text(record)));
      if (ending_job >= jobs.size()) begin
        fail($sformatf("record %s beyond the last expected slice", record_text(record)));
      end else begin
        automatic job_t job = jobs[ending_job];
        automatic logic [31:0] expected = wanted[job.record_first + job.record_count - 1];
        if (job.end_only) begin
          if (is_end) begin
            if (record[31:8] != expected[31:8] || (job.any_error ? record[3:0] == 0 : record[7:0] != expected[7:0])) begin
              fail($sformatf("%s: END %s, expected %s%s", job.name, record_text(record), record_text(expected),
                             job.any_error ? " with any error code" : ""));
            end
          end
        end else if (record_in_job >= job.record_count) begin
          fail($sformatf("%s: record %0d %s beyond its %0d records", job.name, record_in_job, record_text(record),
                         job.record_count));
        end else if (record !== wanted[job.record_first + record_in_job]) begin
          fail($sformatf("%s: record %0d is %s, expected %s", job.name, record_in_job, record_text(record),
                         record_text(wanted[job.record_first + record_in_job])));
        end
        record_in_job++;
        if (is_end) begin
          if (!job.end_only && record_in_job != job.record_count) begin
            fail($sformatf("%s: END after %0d records, expected %0d", job.name, record_in_job, job.record_count));
          end
          if (job.bin_first >= 0 && job_bins != job.bin_count) begin
            fail($sformatf("%s: END after %0d bins, the trace has %0d", job.name, job_bins, job.bin_count));
          end
          job_bins = 0;
          record_in_job = 0;
          ending_job++;
          jobs_ended = ending_job;
          last_end_cycle = cycle;
        end
      end
    end
  end

  // BUSY AND IDLE OUTPUTS
  // busy must fall once the last END is out and nothing is sent, and il_hold
  // stays low without coupling.
  longint last_sent_cycle = 0;
  int     coupling_low_cycles = 0;

  always @(posedge core_clk) begin
    if (in_valid[lane]) last_sent_cycle = cycle;
    coupling_low_cycles = coupling_enable[lane] ? 0 : coupling_low_cycles + 1;
  end

  always @(posedge core_clk) begin
    if (running) begin
      if (busy[lane] && ending_job == sending_job && next_beat == (ending_job < jobs.size() ? jobs[ending_job].beat_first : beats.size())
          && cycle - last_end_cycle > BUSY_SETTLE && cycle - last_sent_cycle > BUSY_SETTLE + 8) begin
        fail($sformatf("busy high %0d cycles after the last END with no command sent", cycle - last_end_cycle));
        last_end_cycle = cycle;
      end
      if (il_hold[lane] && coupling_enable[lane] == 1'b0 && coupling_low_cycles > 4) begin
        fail("il_hold high without coupling");
      end
    end
  end

  // OTHER LANE
  // The lane that the bench does not drive gets no command and must stay idle.
  always @(posedge core_clk) begin
    if (running) begin
      for (int other = 0; other < ENH_ENGINES; other++) begin
        if (other != lane && {rec_valid[other], rec_last[other], bin_pulse[other], busy[other], in_credit[other],
                              il_hold[other]} !== '0) begin
          fail($sformatf("undriven lane %0d not idle (rec_valid %b, rec_last %b, bin_pulse %b, busy %b, in_credit %b, il_hold %b)",
                         other, rec_valid[other], rec_last[other], bin_pulse[other], busy[other], in_credit[other],
                         il_hold[other]));
        end
      end
    end
  end

  int resets_done = 0;
  int disables_done = 0;

  // RESETS IN MID-SLICE
  // The slice in decoding and every command behind it are sent again after
  // the reset, and their records and bins are expected again.
  task automatic mid_reset();
    reset_partition();
    resets_done++;
  endtask

  task automatic reset_partition();
    int length;
    length = $urandom_range(1, 12);
    running = 1'b0;
    rst_n <= 1'b0;
    @(posedge core_clk);
    repeat (length) begin
      @(posedge core_clk);
      if (rec_valid !== '0 || busy !== '0 || bin_pulse !== '0 || in_credit !== '0 || il_hold !== '0) begin
        fail($sformatf("outputs not idle in reset (rec_valid %b, busy %b, bin_pulse %b, in_credit %b, il_hold %b)",
                       rec_valid, busy, bin_pulse, in_credit, il_hold));
      end
    end
    rst_n <= 1'b1;
    reset_counters();
    next_beat = (ending_job < jobs.size()) ? jobs[ending_job].beat_first : beats.size();
    sending_job = ending_job;
    if (ending_job < jobs.size() && jobs[ending_job].bin_first >= 0) next_bin = jobs[ending_job].bin_first;
    job_bins = 0;
    record_in_job = 0;
    credits = ENH_IN_DEPTH;
    idle_left = 0;
    credit_due.delete();
    @(posedge core_clk);
    running = 1'b1;
    last_move = cycle;
  endtask

  // DISABLE
  // engine_enable falls while a command is half sent. The engine must finish
  // that slice, then decode nothing and fall idle while the next command
  // waits in its buffer.
  task automatic disable_once(int first);
    int job;
    int bins_at_end;
    int records_at_end;
    job = first;
    while (job < jobs.size() - 1 && jobs[job].beat_count < 80) job++;
    wait (sending_job == job && ending_job == job && next_beat > jobs[job].beat_first + 70);
    @(posedge core_clk);
    engine_enable <= '0;
    wait (ending_job > job || !running);
    bins_at_end = bins_seen;
    records_at_end = records_seen;
    repeat (300) @(posedge core_clk);
    if (bins_seen != bins_at_end || records_seen != records_at_end) begin
      fail($sformatf("disabled engine decoded %0d bins and sent %0d records after %s", bins_seen - bins_at_end,
                     records_seen - records_at_end, jobs[job].name));
    end
    if (busy[lane]) fail("busy high while disabled and idle");
    if (next_beat <= jobs[job].beat_first + jobs[job].beat_count) fail("disabled engine took the rest of no command");
    engine_enable <= '1;
    disables_done++;
  endtask

  // RUN
  // +test names a test, or several joined by +, and each test runs on every
  // lane of the build in turn, or on the lane that +lane names. A pass is one
  // test on one lane. It starts from a reset with the bench's state cleared,
  // and the run passes when every pass does.
  int     lanes [$];
  longint pass_first_cycle = 0;
  int     unit_resets = 0;       // starts that wait for a reset of the idle partition
  int     unit_resets_done = 0;
  bit     stopped = 1'b0;        // the watchdog ended the run

  initial begin
    string list;
    string tests [$];
    int    chosen;
    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($value$plusargs("lane=%d", chosen)) begin
      lanes.push_back(chosen);
    end else begin
      for (int l = 0; l < ENH_ENGINES; l++) lanes.push_back(l);
    end
    list = "inter";
    void'($value$plusargs("test=%s", list));
    tests.push_back("");
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == "+") tests.push_back("");
      else tests[$] = {tests[$], string'(list[i])};
    end
    // A reset run also resets the idle partition before each access unit, and
    // a disable run also judges the flags of traced slices behind the slow sink.
    foreach (tests[t]) begin
      if (tests[t] == "reset") tests.insert(t + 1, "store_reset");
      if (tests[t] == "disable") tests.insert(t + 1, "slow_sink");
    end
    run_passes(tests);
    $finish;
  end

  task automatic run_passes(string tests [$]);
    foreach (tests[t]) begin
      foreach (lanes[l]) begin
        clear_pass();
        test_name = tests[t];
        lane = lanes[l];
        load_test();
        if (lane < 0 || lane >= ENH_ENGINES) load_fail($sformatf("lane %0d outside 0 to %0d", lane, ENH_ENGINES - 1));
        if (load_failed) return;
        $display("test %s%s, seed %0d, period %0.3f ns, %0d slices, %0d beats, %0d records, %0d bins", test_name,
                 (ENH_ENGINES > 1) ? $sformatf(" on lane %0d", lane) : "", seed, period_ns, jobs.size(),
                 beats.size(), wanted.size(), trace.size());
        run(t == 0 && l == 0);
        if (stopped) return;
      end
    end
    if (failures != 0) begin
      $display("BENCH FAIL %0d failures", failures);
    end else begin
      $display("BENCH PASS");
    end
  endtask

  task automatic load_test();
    case (test_name)
      "inter": begin
        load_traced("p_basic", 0);
        load_traced("b_basic", 0);
        load_traced("motion_mix", 0);
      end
      "layer1": begin
        load_traced("svc_1to1", 0);
        load_traced("svc_2to1", 0);
        load_traced("narrow", 0);
        load_traced("svc_switch", 0);
      end
      "base_mode": load_traced("enh_switch", 0);
      "motion": load_traced("large_mvd", 0);
      "coupled": begin
        load_coupled("svc_1to1", 0);
        load_coupled("svc_2to1", 0);
        store_count_before_store_set = store_events.size();
        load_coupled("svc_store", 0);
        // With another seed the base engine writes the first two sets slowly, so
        // the enhancement engine waits on records not yet written.
        if (seed != 1) slow_store_events = store_count_before_store_set;
      end
      "store_reset": load_coupled("svc_store", 0, 1'b1);
      "errors": begin
        load_records("corrupt", 1'b1, 0);
        load_records("length", 1'b1, 0);
        load_records("bad_descriptor", 1'b1, 0);
        load_records("late_last", 1'b1, 0);
        load_records("cut_data", 1'b1, 0);
        load_records("high_address", 1'b1, 0);
      end
      "reset": begin
        load_traced("p_basic", 0);
        load_records("i_basic", 1'b1, 0);
        load_records("pcm", 1'b1, 0);
        reset_count = 4;
      end
      "disable": begin
        load_records("skip_run", 1'b1, 0);
        load_records("back_to_back", 1'b1, 0);
        load_records("epb", 1'b1, 0);
        load_records("mvc", 1'b1, 0);
        load_slow_sink();
        credit_delay_max = 20;
        judge_latency = 1'b0;
        disable_test = 1'b1;
      end
      "workload": begin
        load_coupled("workload", 0);
        load_traced("peak", 1);
      end
      "slow_sink": begin
        load_sink_traced("narrow");
        load_sink_traced("slow_sink");
        judge_latency = 1'b0;
        judge_flags = 1'b1;
      end
      "inferred_base": load_coupled("inferred_base", 0);
      "no_motion": load_coupled("no_motion", 0);
      // Records and bins only: the engine monitor judges the switches, since a stall of the record
      // queue cannot be seen here, and the flags are left to slow_sink and slow_switch.
      "sink_base_mode": begin
        load_sink_traced("sink_base_mode", 1'b1);
        judge_latency = 1'b0;
      end
      // A listed miss: it fails on the current RTL, so the design files do not run it.
      "slow_switch": begin
        load_sink_traced("enh_switch");
        judge_latency = 1'b0;
        judge_flags = 1'b1;
      end
      default: load_fail($sformatf("unknown test %s", test_name));
    endcase
    foreach (store_events[i]) if (store_events[i].reset_first) unit_resets++;
  endtask

  // Everything that a pass counts or queues starts empty.
  function automatic void clear_pass();
    pass_first_cycle = cycle;
    beats.delete();
    wanted.delete();
    trace.delete();
    jobs.delete();
    store_events.delete();
    judge_latency = 1'b1;
    credit_delay_max = 0;
    reset_count = 0;
    disable_test = 1'b0;
    judge_flags = 1'b0;
    unit_resets = 0;

    last_move = cycle;
    next_beat = 0;
    idle_left = 0;
    sending_job = 0;
    store_issued = 0;
    credit_due.delete();
    release_cycle = -1;
    written_at.delete();
    write_cycles.delete();
    store_pause = 0;
    slow_store_events = 0;
    store_count_before_store_set = 0;
    hold_cycles = 0;
    jobs_ended = 0;
    toggle_store = 1'b0;
    toggle_left = 0;
    unit_reset_done = -1;

    next_bin = 0;
    job_bins = 0;
    last_bin_cycle = cycle;
    judged_switches = 0;
    judged_maps = 0;
    dropped = 0;
    worst_switch = 0;
    worst_map = 0;
    inferred_switches = 0;
    worst_inferred = 0;
    bins_seen = 0;
    ending_job = 0;
    first_bin_cycle.delete();
    final_bin_cycle.delete();
    first_bin_time.delete();
    final_bin_time.delete();
    phase_bins.delete();
    judged_reads = 0;
    waited_reads = 0;
    zero_reads = 0;
    worst_read = 0;
    judged_misses = 0;
    judged_hits = 0;
    worst_miss = -99;
    worst_hit = -99;

    record_in_job = 0;
    records_seen = 0;
    last_end_cycle = cycle;
    last_sent_cycle = cycle;
    resets_done = 0;
    disables_done = 0;
    unit_resets_done = 0;
  endfunction

  // The first pass of a run prints the workload figures, later ones only
  // their own line.
  task automatic run(bit figures);
    // reset
    rst_n <= 1'b0;
    engine_enable <= '0;
    coupling_enable <= '0;
    credits = ENH_IN_DEPTH;
    reset_counters();
    judge_miss = judge_latency || judge_flags;
    foreach (jobs[i]) if (jobs[i].bin_first < 0) judge_miss = 1'b0;
    repeat (10 + $urandom_range(0, 5)) @(posedge core_clk);
    rst_n <= 1'b1;
    engine_enable <= '1;
    coupling_enable <= (store_events.size() != 0) ? '1 : '0;
    toggle_store = test_name == "workload";
    repeat (4) @(posedge core_clk);
    running = 1'b1;
    last_move = cycle;

    fork
      begin
        for (int i = 0; i < reset_count; i++) begin
          automatic int target = (i + 1) * jobs.size() / (reset_count + 1);
          wait (ending_job >= target);
          repeat ($urandom_range(30, 600)) @(posedge core_clk);
          mid_reset();
        end
      end
      begin
        if (disable_test) begin
          disable_once(jobs.size() / 3);
          disable_once(2 * jobs.size() / 3);
        end
      end
      begin
        // the idle partition reset before a unit start that waits for it
        forever begin
          wait (unit_reset_due && unit_reset_done != store_issued);
          wait (!busy[lane]);
          repeat ($urandom_range(1, 40)) @(posedge core_clk);
          reset_partition();
          unit_reset_done = store_issued;
          unit_resets_done++;
        end
      end
      begin
        forever begin
          @(posedge core_clk);
          if (ending_job < jobs.size() && jobs[ending_job].suspend && coupling_enable[lane]
              && record_in_job > jobs[ending_job].record_count / 2) begin
            coupling_enable <= '0;
          end
          if (!coupling_enable[lane] && store_events.size() != 0 && ending_job < jobs.size()
              && !jobs[ending_job].suspend && jobs[ending_job].store_gate >= 0) begin
            coupling_enable <= '1;
          end
        end
      end
    join_none

    // until every record is back, or nothing moves
    forever begin
      @(posedge core_clk);
      if (ending_job >= jobs.size() && next_beat >= beats.size() && !busy[lane]
          && store_issued >= store_events.size()) begin
        break;
      end
      if (cycle - last_move > WATCHDOG_CYCLES) begin
        $display("BENCH FAIL watchdog: nothing moved for %0d cycles (beat %0d of %0d, slice %0d of %0d, bin %0d of %0d, store event %0d of %0d)",
                 WATCHDOG_CYCLES, next_beat, beats.size(), ending_job, jobs.size(), next_bin, trace.size(),
                 store_issued, store_events.size());
        stopped = 1'b1;
        return;
      end
    end
    repeat (20) @(posedge core_clk);
    running = 1'b0;
    disable fork;

    if (test_name == "workload") report_workload(figures);
    if (store_events.size() != 0 && judge_latency) begin
      $display("STORE reads judged %0d, worst switch %0d cycles less waits and base writes, %0d reads that waited for their record, %0d zero reads",
               judged_reads, worst_read, waited_reads, zero_reads);
      if (judged_reads == 0) fail("no switch next to a store read judged");
    end
    if (unit_resets != 0) $display("UNIT RESETS %0d before a start without au_start", unit_resets_done);
    if (inferred_switches != 0) begin
      $display("INFERRED switches judged %0d after inferred motion_prediction_flag records, worst %0d cycles",
               inferred_switches, worst_inferred);
    end
    if (judge_miss) begin
      $display("FLAGS mispredicted %0d, worst cost %0d; predicted %0d, worst cost %0d", judged_misses, worst_miss,
               judged_hits, worst_hit);
    end
    $display("SUMMARY slices %0d, records %0d, bins %0d, switches judged %0d, worst switch %0d, map pairs judged %0d, worst map gap %0d, dropped %0d, resets %0d, disables %0d, hold cycles %0d, cycles %0d",
             ending_job, records_seen, bins_seen, judged_switches, worst_switch, judged_maps, worst_map, dropped,
             resets_done, disables_done, hold_cycles, cycle - pass_first_cycle);
    if (trace.size() != 0 && next_bin != trace.size()) fail($sformatf("%0d bins decoded, the trace has %0d", next_bin, trace.size()));
    if (resets_done != reset_count) fail($sformatf("%0d of %0d resets done", resets_done, reset_count));
    if (unit_resets_done != unit_resets) fail($sformatf("%0d of %0d resets before a unit done", unit_resets_done, unit_resets));
    if (disable_test && disables_done != 2) fail($sformatf("%0d of 2 disables done", disables_done));
    if (judge_latency && trace.size() != 0 && (judged_switches == 0 || judged_maps == 0)) fail("nothing judged");
    if (judge_miss && judged_misses == 0) fail("no mispredicted flag judged");
  endtask

  // WORKLOAD FIGURES
  // Phase 0 is the sustained decode, phase 1 the peak on intra slices.
  task automatic report_workload(bit figures);
    int cycles_per_kbin;
    if (!first_bin_cycle.exists(0) || !first_bin_cycle.exists(1)) begin
      fail("a workload phase decoded no bin");
      return;
    end
    cycles_per_kbin = int'((final_bin_cycle[0] - first_bin_cycle[0] + 1) * 1000 / phase_bins[0]);
    if (figures) $display("FIGURE cycles_per_kbin %0d", cycles_per_kbin);
    if (cycles_per_kbin > KBIN_BUDGET) begin
      fail($sformatf("%0d cycles per 1000 bins in the sustained phase, budget %0d", cycles_per_kbin, KBIN_BUDGET));
    end
    if (figures) begin
      $display("FIGURE se_switch_cycles_max %0d", worst_switch);
      $display("FIGURE peak_start_ns %0d", longint'($ceil(first_bin_time[1])));
      $display("FIGURE peak_end_ns %0d", longint'($floor(final_bin_time[1])));
    end else begin
      $display("LANE %0d cycles_per_kbin %0d, se_switch_cycles_max %0d, peak from %0d to %0d ns", lane,
               cycles_per_kbin, worst_switch, longint'($ceil(first_bin_time[1])),
               longint'($floor(final_bin_time[1])));
    end
  endtask

  initial begin
    #5ms;
    $display("BENCH FAIL time limit");
    $finish;
  end

endmodule
