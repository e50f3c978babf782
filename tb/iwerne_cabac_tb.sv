`timescale 1ns/1ps

module iwerne_cabac_tb;

  // CONSTANTS
  // The four-engine build defines CABAC_ENGINES as 4, and the release builds three.
`ifdef CABAC_ENGINES
  localparam int ENGINES = `CABAC_ENGINES;
`else
  localparam int ENGINES = 3;
`endif
  localparam int ENH_ENGINE = 2;                    // first enhancement engine, that of pair 0
  localparam int PAIRS = ENGINES - ENH_ENGINE;      // pair k: base engine k, enhancement engine 2 + k
  localparam logic [ENGINES-1:0] ALL_ENGINES = '1;
  localparam logic [ENGINES-1:0] BASE_ENGINES = ENGINES'(3);
  localparam logic [ENGINES-1:0] ENH_ENGINES = ALL_ENGINES & ~BASE_ENGINES;
  localparam logic [31:0] PAIR_BITS = (32'd1 << PAIRS) - 1;   // COUPLING_ENABLE and STATUS bits of the pairs
  localparam logic [31:0] STATUS_SUSPENDED = PAIR_BITS << 8;
  localparam logic [31:0] STATUS_ENH_DOWN = 32'h400;
  localparam logic [31:0] STATUS_BUSY = 32'(ALL_ENGINES);
  localparam logic [31:0] STATUS_ERRORS = 32'(ALL_ENGINES) << 4;
  localparam logic [31:0] STATUS_HELD = 32'(ALL_ENGINES) << 12;
  localparam logic [31:0] STATUS_ENH_HELD = 32'(ENH_ENGINES) << 12;
  localparam int SCAN_CHAINS = 14 + 6 * PAIRS;     // chains 14 and up leave the enhancement domain
  localparam int COUPLING_VALUES = 1 << PAIRS;

  // Arrays of queues have a power-of-two size, because the simulator loses
  // pushes to a queue in an array of three.
  localparam int QUEUE_SLOTS = 4;
  localparam int IN_LINES = 65536;
  localparam int OUT_LINES = 131072;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_ERRORS = 20;
  localparam int AHB_TIMEOUT_EDGES = 2000;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real RUN_LIMIT_NS = 5.0e6;
  localparam int MAX_CYCLES_PER_KBIN = 1300;        // each engine on the sustained workload
  localparam int RESET_HOLD_EDGES = 2;              // last fabric cycles of a core reset whose access may wait

  localparam logic [5:0] KIND_EMPTY = 6'h00;
  localparam logic [5:0] KIND_END = 6'h14;

  localparam logic [31:0] ID_VALUE = 32'h4341_4201;
  localparam logic [31:0] REG_ID = 32'h000;
  localparam logic [31:0] REG_ENGINE_ENABLE = 32'h004;
  localparam logic [31:0] REG_COUPLING_ENABLE = 32'h008;
  localparam logic [31:0] REG_STATUS = 32'h00C;
  localparam logic [31:0] REG_ERROR_CLEAR = 32'h010;
  localparam logic [31:0] REG_COUNTER_CLEAR = 32'h014;
  localparam logic [31:0] REG_ERROR_CODE = 32'h020;   // + 4 per engine
  localparam logic [31:0] REG_BIN_COUNT = 32'h040;    // + 8 per engine
  localparam logic [31:0] REG_BUSY_COUNT = 32'h044;   // + 8 per engine

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic OKAY = 1'b0;
  localparam logic ERROR = 1'b1;

  localparam logic [3:0] MODE_ABORT_POSSIBLE = 4'h1;
  localparam logic [3:0] MODE_ABORT_REQUIRED = 4'h2;

  // DUT
  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         enh_rst_n;
  logic         enh_iso_en;
  logic         bs_valid;
  logic [2:0]   bs_engine;
  logic         bs_last;
  logic [127:0] bs_data;
  logic [ENGINES-1:0] bs_ready;
  logic         se_valid;
  logic [2:0]   se_engine;
  logic         se_last;
  logic [127:0] se_data;
  logic         se_ready;
  logic [255:0] ref_in_data;
  logic [15:0]  ref_in_ctrl;
  logic [255:0] ref_out_data;
  logic [15:0]  ref_out_ctrl;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic         test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  iwerne_cabac dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .enh_rst_n     (enh_rst_n),
    .enh_iso_en    (enh_iso_en),
    .bs_valid      (bs_valid),
    .bs_engine     (bs_engine),
    .bs_last       (bs_last),
    .bs_data       (bs_data),
    .bs_ready      (bs_ready),
    .se_valid      (se_valid),
    .se_engine     (se_engine),
    .se_last       (se_last),
    .se_data       (se_data),
    .se_ready      (se_ready),
    .ref_in_data   (ref_in_data),
    .ref_in_ctrl   (ref_in_ctrl),
    .ref_out_data  (ref_out_data),
    .ref_out_ctrl  (ref_out_ctrl),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string   test_name;
  string   case_dir;
  int      seed;
  real     core_period_ns;
  real     fabric_phase_ns;
  int      error_count;
  bit      verbose;
  bit      checks_on;                  // outputs are judged
  bit      reset_checks_on;            // reset-state rules are judged
  longint  core_cycle;
  realtime core_edge_time;
  realtime fabric_edge_time;
  logic [31:0] rng_state;

  // RANDOM NUMBERS
  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // RESULT
  function automatic void end_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS)
      end_run();
  endfunction

  function automatic string choose(bit condition, string if_true, string if_false);
    return condition ? if_true : if_false;
  endfunction

  function automatic string kind_name(logic [5:0] kind);
    case (kind)
      6'h00: return "EMPTY";
      6'h01: return "SLICE";
      6'h02: return "MB";
      6'h03: return "SKIP";
      6'h04: return "MB_TYPE";
      6'h05: return "SUB_MB_TYPE";
      6'h06: return "TRANSFORM_8X8";
      6'h07: return "PREV_INTRA_FLAG";
      6'h08: return "REM_INTRA_MODE";
      6'h09: return "CHROMA_PRED_MODE";
      6'h0A: return "REF_IDX";
      6'h0B: return "MVD";
      6'h0C: return "CBP";
      6'h0D: return "QP_DELTA";
      6'h0E: return "BLOCK";
      6'h0F: return "COEFF";
      6'h10: return "PCM";
      6'h11: return "BASE_MODE";
      6'h12: return "MOTION_PRED";
      6'h13: return "RESIDUAL_PRED";
      6'h14: return "END";
      default: return $sformatf("kind 0x%02h", kind);
    endcase
  endfunction

  function automatic string record_text(logic [31:0] record);
    return $sformatf("%s index %0d value 0x%04h (0x%08h)", kind_name(record[31:26]), record[25:16],
                     record[15:0], record);
  endfunction

  function automatic logic [31:0] end_record(logic [7:0] slice_id, logic [3:0] status);
    return {KIND_END, 10'd0, slice_id, 4'd0, status};
  endfunction

  // CLOCKS
  initial begin
    core_period_ns = 1.122;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    fabric_phase_ns = 0.37 + 0.29 * (seed % 7);
    fabric_clk = 1'b0;
    #(fabric_phase_ns);
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    core_cycle++;
  end

  always @(posedge fabric_clk) begin
    fabric_edge_time = $realtime;
  end

  // CASE FILES
  logic [135:0] in_lines [0:IN_LINES-1];
  logic [39:0]  out_lines [0:OUT_LINES-1];
  int           set_epoch;
  int           set_in_engine [QUEUE_SLOTS][$];     // file lines of each engine's beats
  int           set_out_engine [QUEUE_SLOTS][$];    // file lines of each engine's records
  int           set_command_start [QUEUE_SLOTS][$]; // index into set_in_engine
  int           set_command_beats [QUEUE_SLOTS][$];
  int           set_slice_start [QUEUE_SLOTS][$];   // index into set_out_engine
  int           set_slice_records [QUEUE_SLOTS][$];
  int           set_coupling;                   // COUPLING_ENABLE that the case summary asks for, or -1
  longint       set_bins [ENGINES];             // bins of each engine in the case summary, or -1

  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      end_run();
    end
    $fclose(handle);
  endtask

  task automatic load_set(string name);
    string in_path;
    string out_path;
    int    lines;
    logic [3:0] flags;
    int    engine;
    bit    slice_done [ENGINES];
    string counts;

    in_path = {case_dir, "/", name, ".in.hex"};
    out_path = {case_dir, "/", name, ".out.hex"};
    require_file(in_path);
    require_file(out_path);
    $readmemh(in_path, in_lines);
    $readmemh(out_path, out_lines);
    set_epoch++;
    for (int e = 0; e < ENGINES; e++) begin
      set_in_engine[e].delete();
      set_out_engine[e].delete();
      set_command_start[e].delete();
      set_command_beats[e].delete();
      set_slice_start[e].delete();
      set_slice_records[e].delete();
    end

    // beats, grouped into commands at descriptor beats
    lines = 0;
    while (1) begin
      if (lines == IN_LINES || $isunknown(in_lines[lines][135:128])) begin
        fail($sformatf("%s: no end marker", in_path));
        end_run();
      end
      flags = in_lines[lines][135:132];
      if (flags == 4'hF)
        break;
      engine = int'(in_lines[lines][131:128]);
      if (engine >= ENGINES || flags[3:2] != 2'b00) begin
        fail($sformatf("%s line %0d: bad flags or engine", in_path, lines + 1));
        end_run();
      end
      if (flags[1]) begin
        set_command_start[engine].push_back(set_in_engine[engine].size());
        set_command_beats[engine].push_back(0);
      end else if (set_command_start[engine].size() == 0) begin
        fail($sformatf("%s line %0d: beat before the first descriptor", in_path, lines + 1));
        end_run();
      end
      set_in_engine[engine].push_back(lines);
      set_command_beats[engine][set_command_beats[engine].size() - 1]++;
      lines++;
    end

    // records, grouped into slices at END records
    lines = 0;
    for (int e = 0; e < ENGINES; e++)
      slice_done[e] = 1;
    while (1) begin
      if (lines == OUT_LINES || $isunknown(out_lines[lines][39:32])) begin
        fail($sformatf("%s: no end marker", out_path));
        end_run();
      end
      flags = out_lines[lines][39:36];
      if (flags == 4'hF)
        break;
      engine = int'(out_lines[lines][35:32]);
      if (engine >= ENGINES) begin
        fail($sformatf("%s line %0d: bad engine", out_path, lines + 1));
        end_run();
      end
      if (slice_done[engine]) begin
        set_slice_start[engine].push_back(set_out_engine[engine].size());
        set_slice_records[engine].push_back(0);
        slice_done[engine] = 0;
      end
      set_out_engine[engine].push_back(lines);
      set_slice_records[engine][set_slice_records[engine].size() - 1]++;
      slice_done[engine] = flags[0];
      lines++;
    end

    for (int e = 0; e < ENGINES; e++) begin
      if (!slice_done[e]) begin
        fail($sformatf("%s: engine %0d records end without an END record", out_path, e));
        end_run();
      end
      if (set_slice_start[e].size() != set_command_start[e].size()) begin
        fail($sformatf("set %s: engine %0d has %0d commands but %0d slices of records", name, e,
                       set_command_start[e].size(), set_slice_start[e].size()));
        end_run();
      end
    end
    read_summary({case_dir, "/", name, ".txt"});
    counts = "";
    for (int e = 0; e < ENGINES; e++)
      counts = {counts, $sformatf(" %0d", set_command_start[e].size())};
    $display("set %s: commands%s", name, counts);
  endtask

  // the optional summary gives the register settings and the bins of each engine
  task automatic read_summary(string path);
    int    handle;
    string line;
    int    engine;
    int    slices;
    longint summary_bins;
    int    enable;
    int    coupling;
    bit    in_table;
    set_coupling = -1;
    for (int e = 0; e < ENGINES; e++)
      set_bins[e] = -1;
    handle = $fopen(path, "r");
    if (handle == 0)
      return;
    in_table = 0;
    while (!$feof(handle)) begin
      if ($fgets(line, handle) == 0)
        break;
      if ($sscanf(line, "registers ENGINE_ENABLE=0x%h COUPLING_ENABLE=0x%h", enable, coupling) == 2)
        set_coupling = coupling;
      else if (line.substr(0, 17) == "engine slices bins")
        in_table = 1;
      else if (in_table && $sscanf(line, "%d %d %d", engine, slices, summary_bins) == 3 && engine >= 0 && engine < ENGINES)
        set_bins[engine] = summary_bins;
      else
        in_table = 0;
    end
    $fclose(handle);
  endtask

  function automatic logic [127:0] command_descriptor(int engine, int index);
    return in_lines[set_in_engine[engine][set_command_start[engine][index]]][127:0];
  endfunction

  // SOURCE
  typedef struct packed {
    logic [31:0]  order;        // set epoch and file line, for ordered descriptors
    logic [15:0]  remaining;    // beats of the command from this one to its end
    logic         descriptor;
    logic         command_end;
    logic         last;
    logic [127:0] data;
  } beat_t;

  beat_t source_queue [QUEUE_SLOTS][$];
  int    au_start_order [QUEUE_SLOTS][$];   // coupled base descriptors with au_start of each pair not yet taken
  bit    source_unordered [QUEUE_SLOTS];    // enhancement descriptors of the pair not held behind them
  bit    source_insist [ENGINES];         // offer the head beat even while not ready
  bit    source_one_command [ENGINES];    // next descriptor only after the last END came back
  int    source_stop_left [ENGINES];      // hold the command with this many beats unsent
  longint source_stop_order [ENGINES];    // hold at the beat of this set epoch and file line, or -1
  int    source_idle_percent;
  int    source_bogus_percent;
  int    source_spacing;                  // offers only every this many core cycles, or 0
  bit    source_junk;                     // random payload while bs_valid is low

  int    descriptors_moved [ENGINES];
  int    ends_received [ENGINES];
  int    ends_offered [ENGINES];          // END beats shown on the syntax-out port, taken or not
  bit    command_open [ENGINES];

  function automatic bit source_sendable(int engine);
    beat_t head;
    if (source_queue[engine].size() == 0)
      return 0;
    head = source_queue[engine][0];
    if (source_stop_left[engine] > 0 && int'(head.remaining) == source_stop_left[engine])
      return 0;
    if (source_stop_order[engine] >= 0 && longint'(head.order) == source_stop_order[engine])
      return 0;
    if (head.descriptor) begin
      if (source_one_command[engine] && descriptors_moved[engine] != ends_received[engine])
        return 0;
      // after a suspension only a base slice with au_start lets the enhancement slices in
      if (engine >= ENH_ENGINE && !source_unordered[engine - ENH_ENGINE] &&
          au_start_order[engine - ENH_ENGINE].size() > 0 && int'(head.order) > au_start_order[engine - ENH_ENGINE][0])
        return 0;
    end
    return 1;
  endfunction

  task automatic queue_command(int engine, int index, int target);
    int    first;
    int    beats;
    int    line;
    beat_t beat;
    first = set_command_start[engine][index];
    beats = set_command_beats[engine][index];
    for (int b = 0; b < beats; b++) begin
      line = set_in_engine[engine][first + b];
      beat.order = set_epoch * IN_LINES + line;
      beat.remaining = 16'(beats - b);
      beat.descriptor = (b == 0);
      beat.command_end = (b == beats - 1);
      beat.last = in_lines[line][132];
      beat.data = in_lines[line][127:0];
      source_queue[target].push_back(beat);
      if (b == 0 && target < PAIRS && beat.data[65] && beat.data[104])
        au_start_order[target].push_back(beat.order);
    end
  endtask

  task automatic flush_source();
    for (int k = 0; k < PAIRS; k++)
      au_start_order[k].delete();
    for (int e = 0; e < ENGINES; e++) begin
      source_queue[e].delete();
      command_open[e] = 0;
    end
  endtask

  always @(negedge core_clk) begin
    int    offer;
    int    engine_code;
    int    ready_list [$];
    int    blocked_list [$];
    int    any_list [$];
    beat_t head;

    ready_list.delete();
    blocked_list.delete();
    any_list.delete();
    offer = -1;
    engine_code = 0;
    for (int e = 0; e < ENGINES; e++)
      if (source_sendable(e)) begin
        any_list.push_back(e);
        if (bs_ready[e] === 1'b1)
          ready_list.push_back(e);
        else
          blocked_list.push_back(e);
      end

    for (int e = 0; e < ENGINES; e++)
      if (offer < 0 && source_insist[e] && source_sendable(e) && bs_ready[e] === 1'b1)
        offer = e;
    for (int e = 0; e < ENGINES; e++)
      if (offer < 0 && source_insist[e] && source_sendable(e))
        offer = e;
    if (offer >= 0) begin
      engine_code = offer;
    end else if (any_list.size() > 0 && chance(source_bogus_percent)) begin
      // offers that must not be taken: a blocked engine, or an engine number that does not exist
      if (blocked_list.size() > 0 && chance(50)) begin
        offer = blocked_list[random_below(blocked_list.size())];
        engine_code = offer;
      end else begin
        offer = any_list[random_below(any_list.size())];
        engine_code = chance(75) ? offer + 4 : ENGINES + (7 - ENGINES) * random_below(2);
      end
    end else if (ready_list.size() > 0 && !chance(source_idle_percent)
                 && (source_spacing == 0 || core_cycle % source_spacing == 0)) begin
      offer = ready_list[random_below(ready_list.size())];
      engine_code = offer;
    end

    if (offer >= 0) begin
      head = source_queue[offer][0];
      bs_valid = 1'b1;
      bs_engine = 3'(engine_code);
      bs_last = head.last;
      bs_data = head.data;
    end else begin
      bs_valid = 1'b0;
      if (source_junk) begin
        bs_engine = 3'(random32());
        bs_last = random32() % 2;
        bs_data = {random32(), random32(), random32(), random32()};
      end
    end
  end

  // SINK AND REFERENCE BUS DRIVE
  int sink_ready_percent;
  int sink_grant;                         // beats taken regardless of sink_ready_percent
  int sink_spacing;                       // ready only every this many core cycles, or 0
  int ref_mode;                           // 0 hold, 1 random, 2 toggle
  logic [271:0] ref_toggle_mask;

  always @(negedge core_clk) begin
    if (sink_grant > 0 && se_valid === 1'b1)
      se_ready = 1'b1;
    else if (sink_spacing > 0)
      se_ready = core_cycle % sink_spacing == 0;
    else
      se_ready = chance(sink_ready_percent);
    case (ref_mode)
      1: begin
        for (int w = 0; w < 8; w++)
          ref_in_data[32*w +: 32] = random32();
        ref_in_ctrl = 16'(random32());
      end
      2: begin
        // nearly every bit toggles, a few hold so a wrong delay still shows
        ref_toggle_mask = '1;
        for (int w = 0; w < 8; w++)
          ref_toggle_mask[32*w +: 32] = ~(random32() & random32() & random32());
        ref_toggle_mask[271:256] = ~(16'(random32()) & 16'(random32()) & 16'(random32()));
        {ref_in_ctrl, ref_in_data} = {ref_in_ctrl, ref_in_data} ^ ref_toggle_mask;
      end
      default: begin
      end
    endcase
  end

  // SCOREBOARD
  logic [43:0] expect_queue [QUEUE_SLOTS][$];   // bench mode, file flags, engine, record
  bit          slice_open [ENGINES];
  bit          slice_skip [ENGINES];
  int          slice_records [ENGINES];
  longint      records_checked [ENGINES];
  bit          error_latched [ENGINES];
  logic [15:0] error_latched_value [ENGINES];
  bit          stats_on;
  longint      first_beat_cycle [ENGINES];
  longint      last_end_cycle [ENGINES];
  realtime     first_beat_time [ENGINES];
  realtime     last_end_time [ENGINES];
  bit          enh_quiet;                    // no record of an enhancement engine may appear

  task automatic queue_expect(int engine, int index, int target);
    int line;
    for (int r = 0; r < set_slice_records[engine][index]; r++) begin
      line = set_out_engine[engine][set_slice_start[engine][index] + r];
      expect_queue[target].push_back({4'h0, out_lines[line][39:36], 4'(target), out_lines[line][31:0]});
    end
  endtask

  task automatic queue_reject(int engine, int index, int target, logic [3:0] status);
    queue_command(engine, index, target);
    expect_queue[target].push_back({4'h0, 4'h1, 4'(target),
                                    end_record(command_descriptor(engine, index)[119:112], status)});
  endtask

  task automatic queue_slice(int engine, int index, int target);
    queue_command(engine, index, target);
    queue_expect(engine, index, target);
  endtask

  task automatic queue_set(logic [ENGINES-1:0] engines);
    for (int e = 0; e < ENGINES; e++)
      if (engines[e])
        for (int c = 0; c < set_command_start[e].size(); c++)
          queue_slice(e, c, e);
  endtask

  task automatic flush_expect();
    for (int e = 0; e < ENGINES; e++) begin
      expect_queue[e].delete();
      slice_open[e] = 0;
      slice_skip[e] = 0;
    end
  endtask

  // index of the first entry of the slice after skip_slices whole slices
  function automatic int slice_index(int engine, int skip_slices);
    int index;
    index = 0;
    for (int s = 0; s < skip_slices; s++) begin
      while (index < expect_queue[engine].size() && !expect_queue[engine][index][36])
        index++;
      index++;
    end
    return index;
  endfunction

  function automatic void replace_slice(int engine, int skip_slices, logic [31:0] record);
    int start;
    int stop;
    start = slice_index(engine, skip_slices);
    stop = start;
    while (stop < expect_queue[engine].size() && !expect_queue[engine][stop][36])
      stop++;
    if (stop >= expect_queue[engine].size()) begin
      fail($sformatf("engine %0d: no expected slice %0d to replace", engine, skip_slices));
      return;
    end
    for (int i = stop; i >= start; i--)
      expect_queue[engine].delete(i);
    expect_queue[engine].insert(start, {4'h0, 4'h1, 4'(engine), record});
  endfunction

  function automatic void mark_slice(int engine, int skip_slices, logic [3:0] mode);
    int index;
    index = slice_index(engine, skip_slices);
    while (index < expect_queue[engine].size()) begin
      expect_queue[engine][index][43:40] = mode;
      if (expect_queue[engine][index][36])
        break;
      index++;
    end
  endfunction

  function automatic void check_end(int engine, logic [31:0] record, logic [43:0] expected);
    bit status_ok;
    if (record[25:16] != 0 || record[7:4] != 0 || record[15:8] != expected[15:8]) begin
      fail($sformatf("engine %0d slice %0d: END %s, expected %s", engine, ends_received[engine],
                     record_text(record), record_text(expected[31:0])));
      return;
    end
    if (expected[43:40] != 0 && record[3:0] == 4'd7)
      status_ok = 1;
    else if (expected[38])
      status_ok = record[3:0] != 0;
    else
      status_ok = record[3:0] == expected[3:0];
    if (!status_ok)
      fail($sformatf("engine %0d slice %0d: END status %0d, expected %s%0d", engine, ends_received[engine],
                     record[3:0], choose(expected[38], "nonzero, file gives ", ""), expected[3:0]));
    if (expected[43:40] == MODE_ABORT_REQUIRED && record[3:0] != 4'd7)
      fail($sformatf("engine %0d slice %0d: aborted slice ended with status %0d, expected 7", engine,
                     ends_received[engine], record[3:0]));
  endfunction

  function automatic void slice_closed(int engine, logic [31:0] record);
    if (verbose)
      $display("%0.3f ns: engine %0d END of slice %0d, status %0d", $realtime, engine, record[15:8], record[3:0]);
    slice_open[engine] = 0;
    ends_received[engine]++;
    if (record[3:0] != 0 && !error_latched[engine]) begin
      error_latched[engine] = 1;
      error_latched_value[engine] = {record[15:8], 4'd0, record[3:0]};
    end
  endfunction

  function automatic void check_record(int engine, logic [31:0] record);
    logic [43:0] expected;
    bit          is_end;
    is_end = record[31:26] == KIND_END;
    records_checked[engine]++;
    if (expect_queue[engine].size() == 0) begin
      fail($sformatf("engine %0d: unexpected record %s", engine, record_text(record)));
      if (is_end)
        slice_closed(engine, record);
      return;
    end

    if (!slice_open[engine]) begin
      slice_open[engine] = 1;
      slice_skip[engine] = 0;
      slice_records[engine] = 0;
      foreach (expect_queue[engine][i]) begin
        if (expect_queue[engine][i][37])
          slice_skip[engine] = 1;
        if (expect_queue[engine][i][36])
          break;
      end
    end
    slice_records[engine]++;
    expected = expect_queue[engine][0];

    // slice whose records are not compared, or that an enhancement reset may cut short
    if (is_end && (slice_skip[engine] || (expected[43:40] != 0 && record[3:0] == 4'd7))) begin
      while (expect_queue[engine].size() > 1 && !expect_queue[engine][0][36])
        void'(expect_queue[engine].pop_front());
      expected = expect_queue[engine].pop_front();
      check_end(engine, record, expected);
      slice_closed(engine, record);
      return;
    end
    if (slice_skip[engine])
      return;

    if (is_end && expected[36]) begin
      void'(expect_queue[engine].pop_front());
      check_end(engine, record, expected);
      slice_closed(engine, record);
      return;
    end
    if (record !== expected[31:0]) begin
      fail($sformatf("engine %0d slice %0d record %0d: seen %s, expected %s", engine, ends_received[engine],
                     slice_records[engine], record_text(record), record_text(expected[31:0])));
      // resynchronise at the END so one fault is reported once
      if (is_end) begin
        while (expect_queue[engine].size() > 1 && !expect_queue[engine][0][36])
          void'(expect_queue[engine].pop_front());
        void'(expect_queue[engine].pop_front());
        slice_closed(engine, record);
      end else if (!expected[36]) begin
        void'(expect_queue[engine].pop_front());
      end
      return;
    end
    void'(expect_queue[engine].pop_front());
  endfunction

  function automatic void check_beat();
    logic [31:0] record;
    int          end_slot;
    int          used;
    int          engine;
    engine = int'(se_engine);
    if (engine >= ENGINES) begin
      fail($sformatf("syntax-out beat with se_engine %0d", engine));
      return;
    end
    if (enh_quiet && engine >= ENH_ENGINE)
      fail($sformatf("syntax-out beat from engine %0d while its domain is powered down", engine));
    end_slot = -1;
    used = 0;
    for (int slot = 0; slot < 4; slot++) begin
      record = se_data[32*slot +: 32];
      if (end_slot >= 0 || used < slot) begin
        if (record != 0)
          fail($sformatf("engine %0d: slot %0d holds %s after an END record or an empty slot", engine, slot,
                         record_text(record)));
      end else if (record[31:26] != KIND_EMPTY) begin
        used++;
        if (record[31:26] == KIND_END)
          end_slot = slot;
      end else if (record != 0) begin
        fail($sformatf("engine %0d: malformed empty slot %0d (0x%08h)", engine, slot, record));
      end
    end
    if (used == 0)
      fail($sformatf("engine %0d: syntax-out beat without records", engine));
    else if (used < 4 && end_slot < 0)
      fail($sformatf("engine %0d: beat with %0d records and no END record", engine, used));
    if (se_last !== (end_slot >= 0))
      fail($sformatf("engine %0d: se_last %0b on a beat %s an END record", engine, se_last,
                     choose(se_last, "without", "with")));
    if (stats_on) begin
      if (first_beat_cycle[engine] < 0) begin
        first_beat_cycle[engine] = core_cycle;
        first_beat_time[engine] = $realtime;
      end
      if (end_slot >= 0) begin
        last_end_cycle[engine] = core_cycle;
        last_end_time[engine] = $realtime;
      end
    end
    for (int slot = 0; slot < used; slot++)
      check_record(engine, se_data[32*slot +: 32]);
  endfunction

  // COUPLING MODEL
  bit   model_suspension;       // the bench predicts rejections while a pair is suspended
  bit   pair_suspended [PAIRS];
  logic [PAIRS-1:0] coupling_register;

  function automatic void descriptor_taken(int engine, logic [127:0] descriptor);
    bit coupled;
    coupled = descriptor[65];
    if (!model_suspension)
      return;
    // a base start taken while the enhancement domain is down is decoded uncoupled and ends nothing
    if (engine < PAIRS && coupled && descriptor[10:9] == 2'd0 && descriptor[104] && descriptor[66] == engine[0] &&
        coupling_register[engine] && enh_rst_n === 1'b1 && enh_iso_en === 1'b0)
      pair_suspended[engine] = 0;
    if (engine >= ENH_ENGINE && coupled && descriptor[10:9] == 2'd1 && pair_suspended[engine - ENH_ENGINE]) begin
      // the whole slice becomes one END record with code 4
      replace_slice(engine, descriptors_moved[engine] - 1 - ends_received[engine],
                    end_record(descriptor[119:112], 4'd4));
    end
  endfunction

  // CORE MONITOR
  bit      core_reset_window;        // beats in flight are lost
  bit      progress;
  int      idle_cycles;
  string   waiting_for;              // traffic that wait_done waits for, named by the watchdog
  bit      core_rst_n_sampled;
  bit      enh_rst_n_sampled;
  bit      enh_iso_en_sampled;
  int      core_up_cycles;
  bit      core_pulse_seen;          // core_rst_n fell since the last edge
  logic [271:0] ref_history [2];
  bit      se_waiting;
  logic [131:0] se_waiting_beat;
  int      disable_state [ENGINES];  // 1 disabled with a command open, 2 disabled between commands

  always @(posedge core_clk) begin
    beat_t head;
    int    engine;

    // reset rules, from the edge after the reset was sampled
    if (reset_checks_on) begin
      if (!core_rst_n_sampled) begin
        if (bs_ready !== '0)
          fail($sformatf("bs_ready %b while the core is in reset", bs_ready));
        if (se_valid !== 1'b0)
          fail("se_valid high while the core is in reset");
        if ({ref_out_ctrl, ref_out_data} !== '0)
          fail("reference bus not cleared while the core is in reset");
      end
      for (int e = ENH_ENGINE; e < ENGINES; e++)
        if ((!enh_rst_n_sampled || enh_iso_en_sampled) && bs_ready[e] !== 1'b0)
          fail($sformatf("bs_ready[%0d] high while the enhancement domain is %s", e,
                         choose(enh_iso_en_sampled, "isolated", "in reset")));
      // chains 14 and up leave the enhancement domain through its clamps
      if (enh_iso_en_sampled && enh_iso_en === 1'b1 && test_mode === 1'b0 && scan_out[SCAN_CHAINS-1:14] !== '0)
        fail($sformatf("scan_out[%0d:14] is %b while the enhancement domain is isolated", SCAN_CHAINS - 1,
                       scan_out[SCAN_CHAINS-1:14]));
    end

    if (checks_on) begin
      if ($isunknown({bs_ready, se_valid, ref_out_ctrl, ref_out_data}))
        fail("unknown value on bs_ready, se_valid or the reference bus");

      // reference bus, two stages
      if (core_rst_n_sampled) begin
        if (core_up_cycles >= 8) begin
          if ({ref_out_ctrl, ref_out_data} !== ref_history[1])
            fail("ref_out differs from ref_in two cycles earlier");
        end else if ({ref_out_ctrl, ref_out_data} !== ref_history[1] && {ref_out_ctrl, ref_out_data} !== '0) begin
          fail("ref_out after the core reset is neither cleared nor ref_in two cycles earlier");
        end
      end

      // engines disabled between commands
      for (int e = 0; e < ENGINES; e++)
        if (disable_state[e] == 2 && bs_ready[e] !== 1'b0)
          fail($sformatf("bs_ready[%0d] high while engine %0d is disabled between slices", e, e));

      // bitstream beats
      if (bs_valid === 1'b1 && bs_engine < ENGINES && bs_ready[bs_engine] === 1'b1) begin
        engine = int'(bs_engine);
        progress = 1;
        if (!core_reset_window) begin
          if (source_queue[engine].size() == 0 || bs_data !== source_queue[engine][0].data) begin
            fail($sformatf("engine %0d took a beat that was not offered to it", engine));
          end else begin
            head = source_queue[engine].pop_front();
            if (head.descriptor) begin
              if (engine < PAIRS && head.data[65] && head.data[104] && au_start_order[engine].size() > 0)
                void'(au_start_order[engine].pop_front());
              descriptors_moved[engine]++;
              command_open[engine] = 1;
              if (verbose)
                $display("%0.3f ns: engine %0d takes the descriptor of slice %0d", $realtime, engine, head.data[119:112]);
              descriptor_taken(engine, head.data);
            end
            if (head.command_end) begin
              command_open[engine] = 0;
              if (disable_state[engine] == 1)
                disable_state[engine] = 2;
            end
          end
        end
      end

      // syntax-out beats
      if (se_waiting && !core_reset_window && core_rst_n_sampled) begin
        if (se_valid !== 1'b1 || {se_engine, se_last, se_data} !== se_waiting_beat)
          fail("syntax-out beat changed or withdrawn before it was taken");
      end
      if (se_valid === 1'b1 && !se_waiting && se_last === 1'b1 && se_engine < ENGINES)
        ends_offered[se_engine]++;
      if (se_valid === 1'b1 && se_ready === 1'b1) begin
        progress = 1;
        if (sink_grant > 0)
          sink_grant--;
        if (!core_reset_window)
          check_beat();
      end
      se_waiting = se_valid === 1'b1 && se_ready !== 1'b1 && core_rst_n;
      se_waiting_beat = {se_engine, se_last, se_data};
    end

    // watchdog
    if (progress)
      idle_cycles = 0;
    else
      idle_cycles++;
    progress = 0;
    if (checks_on && idle_cycles > WATCHDOG_CYCLES) begin
      show_state();
      fail($sformatf("no progress for %0d core cycles%s", WATCHDOG_CYCLES,
                     choose(waiting_for == "", "", {" in ", waiting_for})));
      end_run();
    end
    if ($realtime > RUN_LIMIT_NS) begin
      fail("run time limit reached");
      end_run();
    end

    ref_history[1] = ref_history[0];
    ref_history[0] = {ref_in_ctrl, ref_in_data};
    core_up_cycles = core_rst_n && !core_pulse_seen ? core_up_cycles + 1 : 0;
    core_pulse_seen = 0;
    core_rst_n_sampled = core_rst_n;
    enh_rst_n_sampled = enh_rst_n;
    enh_iso_en_sampled = enh_iso_en;
  end

  always @(negedge core_rst_n)
    core_pulse_seen = 1;

  // outputs are flops, so they move only at their own clock edge
  always @(bs_ready or se_valid or se_engine or se_last or se_data or ref_out_data or ref_out_ctrl) begin
    if (checks_on && $realtime > 0 && $realtime != core_edge_time && core_rst_n)
      fail("a core output changed between core clock edges");
  end

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata) begin
    if (checks_on && $realtime > 0 && $realtime != fabric_edge_time && fabric_rst_n)
      fail("an AHB output changed between fabric clock edges");
  end

  property syntax_out_stable;
    @(posedge core_clk) disable iff (!checks_on || core_reset_window || !core_rst_n)
      se_valid && !se_ready |=> se_valid && $stable(se_engine) && $stable(se_last) && $stable(se_data);
  endproperty
  assert property (syntax_out_stable)
    else fail("syntax-out beat not held until taken");

  // AHB MASTER
  typedef struct packed {
    logic [31:0] id;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [7:0]  gap;          // IDLE cycles before the address phase
  } ahb_op_t;

  ahb_op_t     ahb_queue [$];
  bit          ahb_address_busy;
  ahb_op_t     ahb_address_op;
  bit          ahb_data_busy;
  ahb_op_t     ahb_data_op;
  int          ahb_data_edges;
  int          ahb_idle_count;
  bit          ahb_error_first;
  bit          ahb_cancel_on_error;
  int          ahb_next_id;
  bit          ahb_done [int];
  logic        ahb_resp_of [int];
  logic [31:0] ahb_rdata_of [int];
  realtime     ahb_accept_time [int];
  realtime     ahb_done_time [int];
  bit          ahb_checks_on;
  int          fabric_up_edges;
  logic        ahb_prev_hreadyout;
  logic        ahb_prev_hresp;
  bit          ahb_prev_idle;

  function automatic int ahb_post(logic write, logic [31:0] addr, logic [31:0] wdata, int gap,
                                  logic [2:0] size = 3'd2, logic [1:0] trans = HTRANS_NONSEQ,
                                  logic [2:0] burst = 3'd0);
    ahb_op_t op;
    op.id = ahb_next_id;
    op.trans = trans;
    op.write = write;
    op.size = size;
    op.burst = burst;
    op.addr = addr;
    op.wdata = wdata;
    op.gap = 8'(gap);
    ahb_next_id++;
    ahb_queue.push_back(op);
    return int'(op.id);
  endfunction

  always @(posedge fabric_clk) begin
    ahb_error_first = 0;

    // data phase
    if (ahb_data_busy) begin
      ahb_data_edges++;
      if (ahb_hreadyout === 1'b1) begin
        ahb_resp_of[ahb_data_op.id] = ahb_hresp;
        ahb_rdata_of[ahb_data_op.id] = ahb_hrdata;
        ahb_done_time[ahb_data_op.id] = $realtime;
        ahb_done[ahb_data_op.id] = 1;
        ahb_data_busy = 0;
        progress = 1;
      end else if (ahb_hresp === 1'b1) begin
        ahb_error_first = 1;
      end else if (ahb_data_edges > AHB_TIMEOUT_EDGES) begin
        fail($sformatf("AHB access at 0x%08h not answered in %0d fabric cycles", ahb_data_op.addr,
                       AHB_TIMEOUT_EDGES));
        end_run();
      end
    end

    // address phase
    if (ahb_address_busy && ahb_hreadyout === 1'b1) begin
      ahb_accept_time[ahb_address_op.id] = $realtime;
      if (ahb_address_op.trans[1]) begin
        ahb_data_busy = 1;
        ahb_data_op = ahb_address_op;
        ahb_data_edges = 0;
      end else begin
        ahb_resp_of[ahb_address_op.id] = OKAY;
        ahb_rdata_of[ahb_address_op.id] = '0;
        ahb_done_time[ahb_address_op.id] = $realtime;
        ahb_done[ahb_address_op.id] = 1;
      end
      ahb_address_busy = 0;
    end
  end

  function automatic void ahb_drive_address();
    ahb_hsel = 1'b1;
    ahb_htrans = ahb_address_op.trans;
    ahb_haddr = ahb_address_op.addr;
    ahb_hwrite = ahb_address_op.write;
    ahb_hsize = ahb_address_op.size;
    ahb_hburst = ahb_address_op.burst;
    ahb_hprot = ahb_address_op.id[3:0];
    ahb_hmastlock = ahb_address_op.id[4] & ahb_address_op.id[5];
  endfunction

  always @(negedge fabric_clk) begin
    // the first cycle of an ERROR response may cancel the next transfer
    if (ahb_address_busy && ahb_error_first && ahb_cancel_on_error && ahb_address_op.trans == HTRANS_NONSEQ &&
        chance(50)) begin
      ahb_queue.push_front(ahb_address_op);
      ahb_address_busy = 0;
      ahb_idle_count = 0;
    end

    if (!ahb_address_busy) begin
      if (ahb_queue.size() > 0 && fabric_rst_n === 1'b1 && ahb_idle_count >= int'(ahb_queue[0].gap)) begin
        ahb_address_op = ahb_queue.pop_front();
        ahb_address_busy = 1;
        ahb_idle_count = 0;
      end else begin
        ahb_idle_count++;
      end
    end

    if (ahb_address_busy) begin
      ahb_drive_address();
    end else begin
      ahb_hsel = random32() % 2;
      ahb_htrans = HTRANS_IDLE;
      ahb_haddr = random32();
      ahb_hwrite = random32() % 2;
      ahb_hsize = 3'(random32());
      ahb_hburst = 3'(random32());
      ahb_hprot = 4'(random32());
      ahb_hmastlock = 1'b0;
    end
    ahb_hwdata = (ahb_data_busy && ahb_data_op.write) ? ahb_data_op.wdata : random32();
  end

  // AHB PROTOCOL
  // The ERROR pair rules compare two edges, so they are judged from the second edge after a fabric
  // reset, in time for the response to an access in the first cycle after it. The others wait for the
  // fourth edge.
  always @(posedge fabric_clk) begin
    if (ahb_checks_on && fabric_up_edges >= 1 && !$isunknown({ahb_prev_hreadyout, ahb_prev_hresp})) begin
      if (ahb_prev_hresp && !ahb_prev_hreadyout && !(ahb_hresp && ahb_hreadyout))
        fail("ERROR response without its second cycle");
      if (ahb_hresp && ahb_hreadyout && !(ahb_prev_hresp && !ahb_prev_hreadyout))
        fail("ERROR response without its first cycle");
    end
    if (ahb_checks_on && fabric_up_edges >= 4) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("unknown value on ahb_hreadyout or ahb_hresp");
      if (ahb_prev_idle && !(ahb_hreadyout && !ahb_hresp))
        fail("IDLE or BUSY transfer not given a zero-wait OKAY response");
    end
    ahb_prev_hreadyout = ahb_hreadyout;
    ahb_prev_hresp = ahb_hresp;
    ahb_prev_idle = ahb_hreadyout === 1'b1 && !(ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1);
    fabric_up_edges = fabric_rst_n ? fabric_up_edges + 1 : 0;
  end

  // AHB TASKS
  task automatic ahb_wait(int id);
    while (!ahb_done.exists(id))
      @(posedge fabric_clk);
  endtask

  task automatic ahb_wait_all();
    while (ahb_queue.size() > 0 || ahb_address_busy || ahb_data_busy)
      @(posedge fabric_clk);
  endtask

  task automatic ahb_access(logic write, logic [31:0] addr, logic [31:0] wdata, output logic resp,
                            output logic [31:0] rdata, input int gap = 0, input logic [2:0] size = 3'd2);
    int id;
    id = ahb_post(write, addr, wdata, gap, size);
    ahb_wait(id);
    resp = ahb_resp_of[id];
    rdata = ahb_rdata_of[id];
  endtask

  task automatic reg_read(logic [31:0] addr, output logic [31:0] data);
    logic resp;
    ahb_access(0, addr, 0, resp, data);
    if (resp !== OKAY)
      fail($sformatf("read of 0x%03h answered ERROR", addr));
  endtask

  task automatic reg_write(logic [31:0] addr, logic [31:0] data);
    logic        resp;
    logic [31:0] unused;
    ahb_access(1, addr, data, resp, unused);
    if (resp !== OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h answered ERROR", data, addr));
    if (addr[11:0] == REG_COUPLING_ENABLE[11:0] && resp === OKAY)
      coupling_register = data[PAIRS-1:0];
  endtask

  task automatic reg_expect(logic [31:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data,
                     expected, mask));
  endtask

  // check that an access is answered ERROR and the register map is unchanged
  task automatic reg_expect_error(logic write, logic [31:0] addr, logic [2:0] size, string what);
    logic        resp;
    logic [31:0] data;
    ahb_access(write, addr, 32'h0, resp, data, 0, size);
    if (resp !== ERROR)
      fail($sformatf("%s: access to 0x%08h (size %0d) answered OKAY", what, addr, size));
  endtask

  // COMMON STEPS
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic longint records_sum();
    longint sum;
    sum = 0;
    for (int e = 0; e < ENGINES; e++)
      sum += records_checked[e];
    return sum;
  endfunction

  function automatic bit traffic_done();
    for (int e = 0; e < ENGINES; e++)
      if (source_queue[e].size() != 0 || expect_queue[e].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic void show_state();
    for (int e = 0; e < ENGINES; e++)
      $display("engine %0d: %0d beats to send, %0d records expected, %0d descriptors taken, %0d END records, bs_ready %0b",
               e, source_queue[e].size(), expect_queue[e].size(), descriptors_moved[e], ends_received[e], bs_ready[e]);
  endfunction

  task automatic wait_done(string what, int limit = 400000);
    int cycles;
    cycles = 0;
    waiting_for = what;
    while (!traffic_done()) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > limit) begin
        show_state();
        fail($sformatf("%s did not finish in %0d cycles", what, limit));
        end_run();
      end
    end
    waiting_for = "";
    // any stray record after this fails in the scoreboard
    core_cycles(64);
  endtask

  task automatic send_set(string name, logic [ENGINES-1:0] engines = ALL_ENGINES);
    load_set(name);
    if (set_coupling >= 0 && set_coupling != coupling_register)
      reg_write(REG_COUPLING_ENABLE, set_coupling);
    queue_set(engines);
    wait_done(name);
  endtask

  task automatic wait_stopped(int engine);
    int cycles;
    cycles = 0;
    while (source_queue[engine].size() == 0 || int'(source_queue[engine][0].remaining) != source_stop_left[engine]) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 100000) begin
        fail($sformatf("engine %0d never reached its hold point", engine));
        end_run();
      end
    end
  endtask

  // hold the head command of an engine about half way through its slice data
  function automatic void hold_mid_command(int engine);
    int beats;
    beats = int'(source_queue[engine][0].remaining);
    if (source_queue[engine][0].descriptor)
      source_stop_left[engine] = beats > 66 ? (beats - 65 + 1) / 2 : 1;
    else
      source_stop_left[engine] = beats > 1 ? beats / 2 : 1;
  endfunction

  task automatic check_error_registers(bit clear = 1);
    logic [31:0] status;
    logic [31:0] expected_status;
    for (int e = 0; e < ENGINES; e++)
      reg_expect(REG_ERROR_CODE + 4 * e, error_latched[e] ? {16'h0, error_latched_value[e]} : 32'h0,
                 32'h0000_FF0F, $sformatf("ERROR_CODE[%0d]", e));
    expected_status = 0;
    for (int e = 0; e < ENGINES; e++)
      expected_status[4 + e] = error_latched[e];
    reg_expect(REG_STATUS, expected_status, STATUS_BUSY | STATUS_HELD | STATUS_ERRORS,
               "STATUS busy, held and error bits when idle");
    if (clear) begin
      reg_write(REG_ERROR_CLEAR, 32'(ALL_ENGINES));
      for (int e = 0; e < ENGINES; e++)
        error_latched[e] = 0;
      for (int e = 0; e < ENGINES; e++)
        reg_expect(REG_ERROR_CODE + 4 * e, 32'h0, 32'h0000_FF0F, "ERROR_CODE after ERROR_CLEAR");
      reg_expect(REG_STATUS, 32'h0, STATUS_ERRORS, "STATUS error bits after ERROR_CLEAR");
    end
  endtask

  task automatic read_bins(output longint bin_totals [ENGINES], output longint busy_totals [ENGINES]);
    logic [31:0] data;
    for (int e = 0; e < ENGINES; e++) begin
      reg_read(REG_BIN_COUNT + 8 * e, data);
      bin_totals[e] = data;
      reg_read(REG_BUSY_COUNT + 8 * e, data);
      busy_totals[e] = data;
    end
  endtask

  // STARTUP
  task automatic startup();
    int cycles;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    enh_rst_n = 1'b0;
    enh_iso_en = 1'b0;
    core_cycles(4);
    reset_checks_on = 1;
    core_cycles(16);
    #0.2;
    fabric_rst_n = 1'b1;
    core_cycles(3);
    #0.1;
    core_rst_n = 1'b1;
    enh_rst_n = 1'b1;
    core_cycles(4);
    ahb_checks_on = 1;
    cycles = 0;
    while (bs_ready !== ALL_ENGINES) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 500) begin
        fail($sformatf("bs_ready is %b, not all ones, 500 cycles after reset", bs_ready));
        end_run();
      end
    end
    checks_on = 1;
    core_cycles(4);
  endtask

  // SUSTAINED AND PEAK WORKLOAD
  task automatic run_workload();
    longint bin_totals [ENGINES];
    longint busy [ENGINES];
    longint worst;
    longint per_kbin;
    longint span;
    realtime window_start;
    realtime window_end;

    sink_ready_percent = 100;
    source_idle_percent = 0;
    source_bogus_percent = 0;
    source_junk = 0;
    ref_mode = 0;

    // sustained phase
    load_set("workload");
    if (set_coupling >= 0)
      reg_write(REG_COUPLING_ENABLE, set_coupling);
    for (int e = 0; e < ENGINES; e++)
      first_beat_cycle[e] = -1;
    stats_on = 1;
    queue_set(ALL_ENGINES);
    wait_done("workload");
    stats_on = 0;
    read_bins(bin_totals, busy);
    worst = 0;
    for (int e = 0; e < ENGINES; e++) begin
      if (bin_totals[e] == 0 || first_beat_cycle[e] < 0) begin
        fail($sformatf("engine %0d decoded no bin_totals in the sustained phase", e));
        continue;
      end
      if (set_bins[e] >= 0 && bin_totals[e] != set_bins[e])
        fail($sformatf("engine %0d: BIN_COUNT %0d, the case summary gives %0d bins", e, bin_totals[e], set_bins[e]));
      span = last_end_cycle[e] - first_beat_cycle[e] + 1;
      per_kbin = (span * 1000 + bin_totals[e] / 2) / bin_totals[e];
      $display("engine %0d: %0d bins, %0d cycles from first record beat to last END, BUSY_COUNT %0d, %0d cycles per kbin",
               e, bin_totals[e], span, busy[e], per_kbin);
      // throughput budget of the plan: at most 1.3 cycles per bin for each engine
      if (per_kbin > MAX_CYCLES_PER_KBIN)
        fail($sformatf("engine %0d: %0d cycles per kbin in the sustained phase, the budget is %0d", e, per_kbin,
                       MAX_CYCLES_PER_KBIN));
      if (per_kbin > worst)
        worst = per_kbin;
    end
    $display("FIGURE cycles_per_kbin %0d", worst);
    // Every engine at its worst case gives the throughput of the block, which the plan puts at about 2.7 Gbin/s.
    if (worst > 0)
      $display("throughput: %0d engines at %0.0f MHz and %0d cycles per kbin give %0.2f Gbin/s", ENGINES,
               1000.0 / core_period_ns, worst, ENGINES * 1000.0 / core_period_ns / worst);
    check_error_registers();

    // peak phase with every engine on intra slices and the bus toggling
    load_set("peak");
    ref_mode = 2;
    core_cycles(8);
    for (int e = 0; e < ENGINES; e++)
      first_beat_cycle[e] = -1;
    stats_on = 1;
    queue_set(ALL_ENGINES);
    wait_done("peak");
    stats_on = 0;
    window_start = 0;
    window_end = RUN_LIMIT_NS;
    for (int e = 0; e < ENGINES; e++) begin
      if (first_beat_cycle[e] < 0) begin
        fail($sformatf("engine %0d decoded nothing in the peak phase", e));
        continue;
      end
      if (first_beat_time[e] > window_start)
        window_start = first_beat_time[e];
      if (last_end_time[e] < window_end)
        window_end = last_end_time[e];
    end
    if (window_end <= window_start + core_period_ns * 100)
      fail($sformatf("peak phase has no window in which all engines decode (%0.1f to %0.1f ns)",
                     window_start, window_end));
    $display("FIGURE peak_start_ns %0d", longint'($ceil(window_start)));
    $display("FIGURE peak_end_ns %0d", longint'($floor(window_end)));
    ref_mode = 1;
    core_cycles(8);
    check_error_registers();
  endtask

  // BASIC SLICES
  task automatic run_basic();
    sink_ready_percent = 50;
    source_idle_percent = 20;
    source_bogus_percent = 10;
    send_set("i_basic");
    send_set("p_basic");
    sink_ready_percent = 30;
    send_set("b_basic");
    sink_ready_percent = 80;
    send_set("pcm");
    sink_ready_percent = 60;
    send_set("narrow");
    starved_enhancement_engines();
    check_error_registers();
  endtask

  // One beat every 400 cycles, slower than an I slice takes bits, so each enhancement engine runs out of
  // bitstream within its second I slice and must wait for every beat.
  task automatic starved_enhancement_engines();
    sink_ready_percent = 100;
    source_idle_percent = 0;
    source_bogus_percent = 0;
    source_spacing = 400;
    load_set("i_basic");
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      queue_slice(e, 1, e);
    wait_done("i_basic with the enhancement engines starved");
    source_spacing = 0;
  endtask

  // SLICE SEQUENCES
  task automatic run_slices();
    sink_ready_percent = 100;
    source_idle_percent = 0;
    source_bogus_percent = 0;
    send_set("back_to_back");
    sink_ready_percent = 60;
    source_idle_percent = 10;
    source_bogus_percent = 5;
    send_set("skip_run");
    send_set("epb");
    send_set("high_address");
    slow_sink();
    check_error_registers();
  endtask

  // Base slices with the sink taking one beat in ten cycles, so that an engine's record queue is often
  // full right after a flag whose next element reads the predictor's second hint.
  task automatic slow_sink();
    sink_spacing = 10;
    source_idle_percent = 0;
    source_bogus_percent = 0;
    send_set("slow_sink");
    sink_spacing = 0;
  endtask

  // ERRORS
  task automatic run_errors();
    sink_ready_percent = 70;
    source_idle_percent = 10;
    source_bogus_percent = 5;
    send_set("bad_descriptor");
    check_error_registers();
    send_set("corrupt");
    check_error_registers();
    send_set("length");
    check_error_registers();
    data_end_errors();
  endtask

  // Each engine's first error of both sets is the one judged in ERROR_CODE: a late bs_last
  // after 300 bytes past the slice end, then the first two bytes of an I slice or a cut in a
  // regular bin.
  task automatic data_end_errors();
    send_set("late_last");
    check_error_registers();
    send_set("cut_data");
    check_error_registers();
  endtask

  // INTER-LAYER COUPLING
  function automatic int find_command(int engine, bit coupled, logic [1:0] layer);
    logic [127:0] descriptor;
    for (int c = 0; c < set_command_start[engine].size(); c++) begin
      descriptor = command_descriptor(engine, c);
      if (descriptor[65] == coupled && descriptor[10:9] == layer && descriptor[127:120] == 8'hC5)
        return c;
    end
    return -1;
  endfunction

  // A start refused while the pair is suspended belongs to the access unit that ends the suspension,
  // which is then decoded without coupling. Refusals that come before a whole set use a coupled
  // enhancement slice without au_start, so that the set's first unit stays coupled.
  function automatic int find_continuation(int engine);
    logic [127:0] descriptor;
    for (int c = 0; c < set_command_start[engine].size(); c++) begin
      descriptor = command_descriptor(engine, c);
      if (descriptor[65] && descriptor[10:9] == 2'd1 && !descriptor[104] && descriptor[127:120] == 8'hC5)
        return c;
    end
    return -1;
  endfunction

  // commands of the first coupled access unit of the loaded set on a base engine
  function automatic void first_access_unit(int engine, output int first, output int last);
    logic [127:0] descriptor;
    first = -1;
    last = -1;
    for (int c = 0; c < set_command_start[engine].size(); c++) begin
      descriptor = command_descriptor(engine, c);
      if (descriptor[65] && descriptor[104]) begin
        if (first >= 0)
          break;
        first = c;
      end
      if (first >= 0)
        last = c;
    end
  endfunction

  task automatic run_svc();
    int base_command [PAIRS];
    int enh_command [PAIRS];
    int continuation [PAIRS];

    sink_ready_percent = 70;
    source_idle_percent = 10;
    source_bogus_percent = 5;
    send_set("svc_1to1");
    send_set("svc_2to1");
    send_set("svc_store");
    reg_expect(REG_STATUS, STATUS_SUSPENDED, STATUS_SUSPENDED, "STATUS every pair suspended at the end of svc_store");
    send_set("svc_order");
    reg_expect(REG_STATUS, 32'h000, STATUS_SUSPENDED, "STATUS every pair resumed at the end of svc_order");
    send_set("mvc");
    send_set("svc_switch");

    // coupled slices on an engine outside the pair that they name
    load_set("svc_1to1");
    reg_write(REG_COUPLING_ENABLE, PAIR_BITS);
    for (int k = 0; k < PAIRS; k++) begin
      base_command[k] = find_command(k, 1, 2'd0);
      enh_command[k] = find_command(ENH_ENGINE + k, 1, 2'd1);
      continuation[k] = find_continuation(ENH_ENGINE + k);
      if (base_command[k] < 0 || enh_command[k] < 0 || !command_descriptor(ENH_ENGINE + k, enh_command[k])[104]
          || continuation[k] < 0) begin
        fail($sformatf("svc_1to1 lacks a coupled base slice or enhancement slices with and without au_start on pair %0d",
                       k));
        end_run();
      end
    end
    queue_reject(0, base_command[0], 1, 4'd4);
    if (PAIRS > 1) begin
      queue_reject(1, base_command[1], 0, 4'd4);
      queue_reject(ENH_ENGINE, enh_command[0], ENH_ENGINE + 1, 4'd4);
    end
    wait_done("coupled base slice on engine 1");

    // a refused enhancement slice suspends the pair until a base slice with au_start
    reg_write(REG_COUPLING_ENABLE, 32'h0);
    for (int k = 0; k < PAIRS; k++)
      queue_reject(ENH_ENGINE + k, enh_command[k], ENH_ENGINE + k, 4'd4);
    wait_done("coupled enhancement slice with coupling disabled");
    reg_write(REG_COUPLING_ENABLE, PAIR_BITS);
    reg_expect(REG_STATUS, STATUS_SUSPENDED, STATUS_SUSPENDED,
               "STATUS pairs suspended after a refused enhancement slice");
    for (int k = 0; k < PAIRS; k++)
      queue_reject(ENH_ENGINE + k, continuation[k], ENH_ENGINE + k, 4'd4);
    wait_done("coupled enhancement slice while its pair is suspended");
    reg_expect(REG_STATUS, STATUS_SUSPENDED, STATUS_SUSPENDED, "STATUS pairs still suspended");
    queue_set(ALL_ENGINES);
    wait_done("svc_1to1 after the suspension");
    reg_expect(REG_STATUS, 32'h000, STATUS_SUSPENDED, "STATUS pairs resumed after a base slice with au_start");
    check_error_registers();
  endtask

  // CORE RESET
  task automatic run_reset_core();
    int      first_id;
    int      last_id;
    int      id;
    int      kind [int];
    logic [31:0] written [int];
    realtime fall_time;
    realtime rise_time;
    logic [PAIRS-1:0] model;
    string   access_name [3];
    logic [COUPLING_VALUES-1:0] allowed;
    logic [COUPLING_VALUES-1:0] held_before;
    bit      okay_after;
    bit      reset_seen;
    int      errors_after;
    logic    resp;
    logic [31:0] data;
    realtime accept;
    realtime done;

    sink_ready_percent = 70;
    source_idle_percent = 5;
    source_bogus_percent = 5;
    access_name = '{"ID read", "COUPLING_ENABLE write", "COUPLING_ENABLE read"};
    reg_write(REG_COUPLING_ENABLE, PAIR_BITS);
    model = '1;
    load_set("i_basic");
    queue_set(ALL_ENGINES);

    // wait for mid-traffic, with back-to-back AHB accesses running
    first_id = ahb_next_id;
    while (records_sum() < 24) begin
      @(negedge fabric_clk);
      if (ahb_queue.size() < 2) begin
        id = ahb_post(0, REG_ID, 0, 0);
        kind[id] = 0;
      end
    end

    @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    fall_time = $realtime;
    core_reset_window = 1;
    flush_source();
    flush_expect();
    for (int e = 0; e < ENGINES; e++) begin
      descriptors_moved[e] = 0;
      ends_received[e] = 0;
      ends_offered[e] = 0;
      error_latched[e] = 0;
    end

    fork
      begin
        // AHB traffic from before the reset to well after it
        int step;
        step = 0;
        while ($realtime < fall_time + 400.0) begin
          @(negedge fabric_clk);
          if (ahb_queue.size() < 2) begin
            case (step % 3)
              0: begin
                id = ahb_post(0, REG_ID, 0, 0);
                kind[id] = 0;
              end
              1: begin
                id = ahb_post(1, REG_COUPLING_ENABLE, step / 3, 0);
                kind[id] = 1;
                written[id] = step / 3;
              end
              default: begin
                id = ahb_post(0, REG_COUPLING_ENABLE, 0, 0);
                kind[id] = 2;
              end
            endcase
            step++;
          end
        end
      end
      begin
        core_cycles(120);
        queue_set(ALL_ENGINES);
        source_insist[0] = 1;
        @(posedge core_clk);
        #(core_period_ns / 2.0 - 0.05);
        core_rst_n = 1'b1;
        rise_time = $realtime;
        core_reset_window = 0;
      end
    join
    last_id = ahb_next_id;
    ahb_wait_all();
    source_insist[0] = 0;
    wait_done("i_basic after the core reset");

    // judge every access against the reset, with the set of values the register may hold
    allowed = '0;
    allowed[model] = 1'b1;
    reset_seen = 0;
    okay_after = 0;
    errors_after = 0;
    for (int i = first_id; i < last_id; i++) begin
      accept = ahb_accept_time[i];
      done = ahb_done_time[i];
      resp = ahb_resp_of[i];
      data = ahb_rdata_of[i];
      if (done < fall_time) begin
        if (resp !== OKAY)
          fail($sformatf("AHB access %0d before the core reset answered ERROR", i));
        else if (kind[i] == 0 && data !== ID_VALUE)
          fail($sformatf("ID read 0x%08h before the core reset", data));
        else if (kind[i] == 1)
          allowed = 1 << written[i][PAIRS-1:0];
        else if (kind[i] == 2 && (data[31:PAIRS] != 0 || !allowed[data[PAIRS-1:0]]))
          fail($sformatf("COUPLING_ENABLE read 0x%08h before the core reset", data));
        continue;
      end
      if (!reset_seen) begin
        held_before = allowed;
        allowed = 1;
        reset_seen = 1;
      end
      if (accept < fall_time) begin
        // in flight at the reset: a read sees either side, a write may or may not count
        if (resp === OKAY && kind[i] == 0 && data !== ID_VALUE)
          fail($sformatf("ID read 0x%08h across the core reset", data));
        if (resp === OKAY && kind[i] == 2 &&
            (data[31:PAIRS] != 0 || !(held_before[data[PAIRS-1:0]] || data[PAIRS-1:0] == 0)))
          fail($sformatf("COUPLING_ENABLE read 0x%08h across the core reset", data));
        if (kind[i] == 1)
          allowed[written[i][PAIRS-1:0]] = 1'b1;
      end else if (accept <= rise_time && (resp === ERROR || done <= rise_time ||
                                           accept < rise_time - RESET_HOLD_EDGES * FABRIC_PERIOD_NS)) begin
        // only an access in the last two fabric cycles of the reset may wait for the core
        if (resp !== ERROR)
          fail($sformatf("AHB access %0d (%s) accepted at %0.3f ns, while the core is in reset from %0.3f to %0.3f ns, answered OKAY at %0.3f ns",
                         i, access_name[kind[i]], accept, fall_time, rise_time, done));
        if (kind[i] == 1)
          allowed[written[i][PAIRS-1:0]] = 1'b1;
      end else if (resp === ERROR) begin
        errors_after++;
        if (kind[i] == 1)
          allowed[written[i][PAIRS-1:0]] = 1'b1;
        if (okay_after)
          fail($sformatf("AHB access accepted at %0.3f ns answered ERROR after the core reset had ended", accept));
        if (accept > rise_time + 50.0)
          fail($sformatf("AHB access accepted %0.1f ns after the core reset ended answered ERROR",
                         accept - rise_time));
      end else begin
        okay_after = 1;
        if (kind[i] == 0 && data !== ID_VALUE)
          fail($sformatf("ID read 0x%08h after the core reset", data));
        else if (kind[i] == 1)
          allowed = 1 << written[i][PAIRS-1:0];
        else if (kind[i] == 2 && (data[31:PAIRS] != 0 || !allowed[data[PAIRS-1:0]]))
          fail($sformatf("COUPLING_ENABLE read 0x%08h after the core reset, allowed %b (write repeated or lost)",
                         data, allowed));
        else if (kind[i] == 2)
          allowed = 1 << data[PAIRS-1:0];
      end
    end
    if (!okay_after)
      fail("no AHB access was served after the core reset");
    $display("core reset: %0d AHB accesses, %0d answered ERROR after the reset ended", last_id - first_id,
             errors_after);
    reg_read(REG_COUPLING_ENABLE, data);
    if (data[31:PAIRS] != 0 || !allowed[data[PAIRS-1:0]])
      fail($sformatf("COUPLING_ENABLE reads 0x%08h after the core reset traffic, allowed %b", data, allowed));
    coupling_register = data[PAIRS-1:0];
    reg_expect(REG_ENGINE_ENABLE, 32'(ALL_ENGINES), 32'hFFFF_FFFF, "ENGINE_ENABLE after the core reset");
    check_error_registers();
    short_core_resets();
    medium_core_resets();
    test_mode_release();
    reset_sweep();
  endtask

  // Idle core resets with test_mode 0 and 1. In test mode the release skips the synchronizer, so
  // bs_ready must rise exactly two edges earlier.
  task automatic test_mode_release();
    int rise_edge [2][ENGINES];
    int edges;
    string edges_text [2];

    for (int mode = 0; mode < 2; mode++) begin
      @(negedge core_clk);
      test_mode = 1'(mode);
      core_rst_n = 1'b0;
      core_reset_window = 1;
      core_cycles(8);
      #0.1;
      core_rst_n = 1'b1;
      edges = 0;
      for (int e = 0; e < ENGINES; e++)
        rise_edge[mode][e] = -1;
      while (edges < 200 && bs_ready !== ALL_ENGINES) begin
        @(negedge core_clk);
        edges++;
        for (int e = 0; e < ENGINES; e++)
          if (rise_edge[mode][e] < 0 && bs_ready[e] === 1'b1)
            rise_edge[mode][e] = edges;
      end
      core_cycles(4);
      test_mode = 1'b0;
      core_cycles(2);
      core_reset_window = 0;
    end

    for (int e = 0; e < ENGINES; e++) begin
      if (rise_edge[0][e] < 0 || rise_edge[1][e] < 0)
        fail($sformatf("bs_ready[%0d] not up 200 core cycles after a core reset (test_mode 0: edge %0d, test_mode 1: edge %0d)",
                       e, rise_edge[0][e], rise_edge[1][e]));
      else if (rise_edge[1][e] != rise_edge[0][e] - 2)
        fail($sformatf("bs_ready[%0d] rises %0d core edges after a core reset with test_mode 1 and %0d with test_mode 0, not two earlier",
                       e, rise_edge[1][e], rise_edge[0][e]));
    end
    for (int mode = 0; mode < 2; mode++) begin
      edges_text[mode] = "";
      for (int e = 0; e < ENGINES; e++)
        edges_text[mode] = {edges_text[mode], $sformatf(" %0d", rise_edge[mode][e])};
    end
    $display("test-mode reset: bs_ready rises at core edges%s with test_mode 0,%s with test_mode 1", edges_text[0],
             edges_text[1]);
    coupling_register = 0;
    reg_expect(REG_ENGINE_ENABLE, 32'(ALL_ENGINES), 32'hFFFF_FFFF, "ENGINE_ENABLE after the test-mode reset");
  endtask

  // Core resets of three to nine fabric cycles with an access whose address phase falls at least two
  // fabric cycles before the end of the reset: it is answered ERROR, a write has no effect, and the
  // bus serves the next access.
  task automatic medium_core_resets();
    localparam int ITERATIONS = 16;
    int          id;
    int          tries;
    logic        write;
    logic        resp;
    logic [31:0] data;
    realtime     fall_time;
    realtime     rise_time;

    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
      write = iteration % 2;
      @(negedge fabric_clk);
      #(0.2 + random_below(200) / 100.0);
      core_rst_n = 1'b0;
      fall_time = $realtime;
      core_reset_window = 1;
      id = ahb_post(write, write ? REG_COUPLING_ENABLE : REG_ID, 32'h1, iteration % 3);
      while (!ahb_accept_time.exists(id))
        @(posedge fabric_clk);
      #(RESET_HOLD_EDGES * FABRIC_PERIOD_NS + 0.2 + (iteration % 4) * FABRIC_PERIOD_NS + random_below(100) / 100.0);
      core_rst_n = 1'b1;
      rise_time = $realtime;
      ahb_wait(id);
      if (ahb_resp_of[id] !== ERROR)
        fail($sformatf("%s accepted %0.3f ns into a core reset of %0.3f ns answered OKAY (iteration %0d)",
                       write ? "write" : "read", ahb_accept_time[id] - fall_time, rise_time - fall_time, iteration));
      core_cycles(2);
      core_reset_window = 0;
      tries = 0;
      do begin
        ahb_access(0, REG_COUPLING_ENABLE, 0, resp, data);
        tries++;
      end while (resp !== OKAY && tries < 16);
      if (resp !== OKAY)
        fail($sformatf("AHB accesses still answered ERROR long after a core reset (iteration %0d)", iteration));
      else if (data !== 32'h0)
        fail($sformatf("COUPLING_ENABLE reads 0x%08h after a core reset and a write answered ERROR (iteration %0d)",
                       data, iteration));
    end
    coupling_register = 0;
    reg_expect(REG_ENGINE_ENABLE, 32'(ALL_ENGINES), 32'hFFFF_FFFF, "ENGINE_ENABLE after the core resets");
  endtask

  // A reset shorter than a fabric cycle while the core completes a write. The
  // bus must not stall, and the write must not turn up after a later one.
  task automatic short_core_resets();
    localparam int ITERATIONS = 32;
    int       write_id;
    int       tries;
    logic     resp;
    logic [31:0] data;
    realtime  fall_time;
    realtime  rise_time;
    int       outcome [4];

    for (int i = 0; i < 4; i++)
      outcome[i] = 0;
    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
      reg_write(REG_COUPLING_ENABLE, 32'h0);
      write_id = ahb_post(1, REG_COUPLING_ENABLE, 32'h1 | (iteration << 1), 0);
      while (!ahb_accept_time.exists(write_id))
        @(posedge fabric_clk);
      #(0.1 + 0.4 * (iteration % 16) + random_below(40) / 100.0);
      core_rst_n = 1'b0;
      fall_time = $realtime;
      core_reset_window = 1;
      #(0.3 + (iteration % 4) * core_period_ns / 2.0);
      core_rst_n = 1'b1;
      rise_time = $realtime;
      ahb_wait(write_id);
      if (ahb_resp_of[write_id] === OKAY && ahb_done_time[write_id] > fall_time && ahb_done_time[write_id] < rise_time)
        fail("write answered OKAY while the core is in a short reset");
      core_cycles(2);
      core_reset_window = 0;

      // served again within a bounded time
      tries = 0;
      do begin
        ahb_access(0, REG_COUPLING_ENABLE, 0, resp, data);
        tries++;
      end while (resp !== OKAY && tries < 16);
      if (resp !== OKAY)
        fail($sformatf("AHB accesses still answered ERROR long after a short core reset (iteration %0d)", iteration));
      else if (data[31:PAIRS] != 0 || (data != 0 && data != ((32'h1 | (iteration << 1)) & PAIR_BITS)))
        fail($sformatf("COUPLING_ENABLE reads 0x%08h after a short core reset (iteration %0d)", data, iteration));
      else
        outcome[{ahb_resp_of[write_id] === OKAY, data[0]}]++;

      // a stale copy of the interrupted write would overwrite this one
      reg_write(REG_COUPLING_ENABLE, 32'h0);
      reg_expect(REG_COUPLING_ENABLE, 32'h0, 32'hFFFF_FFFF, "COUPLING_ENABLE written after a short core reset");
      repeat (20)
        @(posedge fabric_clk);
      reg_expect(REG_COUPLING_ENABLE, 32'h0, 32'hFFFF_FFFF, "COUPLING_ENABLE some time after a short core reset");
    end
    coupling_register = 0;
    $display("short core resets on a write: ERROR and dropped %0d, ERROR and applied %0d, OKAY and cleared %0d, OKAY and kept %0d",
             outcome[0], outcome[1], outcome[2], outcome[3]);
  endtask

  // Core resets swept across back-to-back accesses. Each pattern is first timed without a reset,
  // and the reset then falls at every step from the first address phase to a fabric cycle past
  // the last answer, so it also lands between the core's acknowledge and the bridge's answer.
  localparam real SWEEP_STEP_NS = 0.25;
  localparam int SWEEP_PATTERNS = 4;
  localparam int SWEEP_WIDTHS = 3;
  localparam int SWEEP_HANG_EDGES = 64;             // fabric cycles with HREADYOUT low
  localparam int SWEEP_REPORTED = 8;                // broken rules counted as errors, the rest only printed
  localparam logic [31:0] REG_UNMAPPED = 32'h018;

  typedef struct packed {
    logic        write;
    logic [31:0] addr;
    logic [31:0] value;        // written, or the only value a read answered OKAY may return
    logic        mapped;
  } sweep_access_t;

  int sweep_broken;
  int sweep_okay;
  int sweep_error;
  int sweep_in_reset;
  int sweep_cleared;

  // pattern p is the back-to-back pair of entries 2p and 2p + 1
  function automatic sweep_access_t sweep_access(int pattern, int slot);
    sweep_access_t entries [2 * SWEEP_PATTERNS];
    entries[0] = '{write: 1'b0, addr: REG_ID, value: ID_VALUE, mapped: 1'b1};
    entries[1] = '{write: 1'b0, addr: REG_ENGINE_ENABLE, value: 32'(ALL_ENGINES), mapped: 1'b1};
    entries[2] = '{write: 1'b1, addr: REG_COUPLING_ENABLE, value: PAIR_BITS, mapped: 1'b1};
    entries[3] = '{write: 1'b0, addr: REG_UNMAPPED, value: 32'h0, mapped: 1'b0};
    entries[4] = '{write: 1'b0, addr: REG_UNMAPPED, value: 32'h0, mapped: 1'b0};
    entries[5] = '{write: 1'b1, addr: REG_COUPLING_ENABLE, value: PAIR_BITS, mapped: 1'b1};
    entries[6] = '{write: 1'b1, addr: REG_UNMAPPED, value: 32'hFFFF_FFFF, mapped: 1'b0};
    entries[7] = '{write: 1'b0, addr: REG_ID, value: ID_VALUE, mapped: 1'b1};
    return entries[2 * pattern + slot];
  endfunction

  function automatic string sweep_access_name(sweep_access_t access);
    if (!access.mapped)
      return $sformatf("%s unmapped 0x%03h", choose(access.write, "write to", "read of"), access.addr);
    if (access.addr == REG_ID)
      return "ID read";
    if (access.addr == REG_ENGINE_ENABLE)
      return "ENGINE_ENABLE read";
    return "COUPLING_ENABLE write";
  endfunction

  function automatic void sweep_fail(string message);
    sweep_broken++;
    if (sweep_broken <= SWEEP_REPORTED)
      fail(message);
    else
      $display("ERROR %0.3f ns (not counted): %s", $realtime, message);
  endfunction

  // Both accesses of a pattern, with a core reset of the given width at the given offset after the
  // first address phase, or none for a negative offset. Returns the later answer's offset.
  task automatic sweep_pattern(int pattern, real offset, real width, output real answered);
    sweep_access_t access [2];
    int          id [2];
    realtime     accept [2];
    realtime     fall_time;
    realtime     rise_time;
    int          low_edges;
    string       where;
    string       name;
    bit          write_either;      // the write may show after the reset or not
    bit          write_cleared;     // the reset must have cleared the write
    bit          write_after;       // the write was served after the reset
    int          tries;
    logic        resp;
    logic [31:0] data;

    ahb_wait_all();
    for (int slot = 0; slot < 2; slot++) begin
      access[slot] = sweep_access(pattern, slot);
      id[slot] = ahb_post(access[slot].write, access[slot].addr, access[slot].value, 0);
    end
    while (!ahb_accept_time.exists(id[0])) begin
      @(posedge fabric_clk);
      #0.01;
    end
    fall_time = -1.0;
    rise_time = -1.0;
    if (offset >= 0.0) begin
      #(ahb_accept_time[id[0]] + offset - $realtime);
      core_rst_n = 1'b0;
      fall_time = $realtime;
      core_reset_window = 1;
      #(width);
      core_rst_n = 1'b1;
      rise_time = $realtime;
    end

    // watchdog on HREADYOUT
    low_edges = 0;
    while (!ahb_done.exists(id[1])) begin
      @(posedge fabric_clk);
      low_edges = ahb_hreadyout === 1'b1 ? 0 : low_edges + 1;
      if (low_edges > SWEEP_HANG_EDGES) begin
        fail($sformatf("reset sweep: HREADYOUT low for %0d fabric cycles, core reset of %0.2f ns at %0.2f ns after the first address phase of pattern %0d",
                       SWEEP_HANG_EDGES, width, offset, pattern));
        end_run();
      end
    end
    answered = ahb_done_time[id[1]] - ahb_accept_time[id[0]];
    if (offset < 0.0) begin
      for (int slot = 0; slot < 2; slot++)
        if (ahb_resp_of[id[slot]] !== (access[slot].mapped ? OKAY : ERROR) ||
            (access[slot].mapped && !access[slot].write && ahb_rdata_of[id[slot]] !== access[slot].value))
          fail($sformatf("reset sweep: %s without a reset answered %s with 0x%08h", sweep_access_name(access[slot]),
                         ahb_resp_of[id[slot]] === OKAY ? "OKAY" : "ERROR", ahb_rdata_of[id[slot]]));
      return;
    end
    core_cycles(2);
    core_reset_window = 0;

    // each answer against the reset
    write_either = 0;
    write_cleared = 0;
    write_after = 0;
    for (int slot = 0; slot < 2; slot++) begin
      accept[slot] = ahb_accept_time[id[slot]];
      resp = ahb_resp_of[id[slot]];
      data = ahb_rdata_of[id[slot]];
      name = sweep_access_name(access[slot]);
      where = $sformatf("%s (access %0d of pattern %0d), core reset of %0.2f ns at %0.2f ns after the first address phase",
                        name, slot, pattern, width, offset);
      if (resp === OKAY)
        sweep_okay++;
      else
        sweep_error++;
      if (!access[slot].mapped && resp !== ERROR)
        sweep_fail($sformatf("reset sweep: %s answered OKAY", where));
      if (resp === OKAY && access[slot].mapped && !access[slot].write && data !== access[slot].value)
        sweep_fail($sformatf("reset sweep: %s answered OKAY with 0x%08h, expected 0x%08h", where, data,
                             access[slot].value));
      if (accept[slot] > rise_time) begin
        // the reset has ended, so the access is served normally
        if (access[slot].mapped && resp !== OKAY)
          sweep_fail($sformatf("reset sweep: %s, address phase %0.2f ns after the reset ended, answered ERROR", where,
                               accept[slot] - rise_time));
        if (access[slot].mapped && access[slot].write && resp === OKAY)
          write_after = 1;
      end else if (accept[slot] > fall_time + RESET_HOLD_EDGES * FABRIC_PERIOD_NS &&
                   accept[slot] < rise_time - RESET_HOLD_EDGES * FABRIC_PERIOD_NS) begin
        // the bridge sees the reset at the address phase
        sweep_in_reset++;
        if (resp !== ERROR)
          sweep_fail($sformatf("reset sweep: %s, address phase %0.2f ns into the reset, answered OKAY", where,
                               accept[slot] - fall_time));
        if (access[slot].mapped && access[slot].write)
          write_cleared = 1;
      end else if (access[slot].mapped && access[slot].write) begin
        // Answered OKAY before the reset ended, the core took the write before the reset, so the
        // reset value must stay. Otherwise it may have been done once on either side of the reset.
        if (resp === OKAY && ahb_done_time[id[slot]] < rise_time)
          write_cleared = 1;
        else
          write_either = 1;
      end
    end

    // the bus serves again, and a write is done at most once
    tries = 0;
    do begin
      ahb_access(0, REG_COUPLING_ENABLE, 0, resp, data);
      tries++;
    end while (resp !== OKAY && tries < 16);
    if (resp !== OKAY) begin
      fail($sformatf("reset sweep: AHB accesses still answered ERROR after a core reset of %0.2f ns at %0.2f ns in pattern %0d",
                     width, offset, pattern));
    end else if (data !== 32'h0 && data !== PAIR_BITS) begin
      sweep_fail($sformatf("reset sweep: COUPLING_ENABLE reads 0x%08h after a core reset of %0.2f ns at %0.2f ns in pattern %0d",
                           data, width, offset, pattern));
    end else if (data === PAIR_BITS && write_cleared) begin
      sweep_fail($sformatf("reset sweep: COUPLING_ENABLE write done again after a core reset of %0.2f ns at %0.2f ns in pattern %0d",
                           width, offset, pattern));
    end else if (data === 32'h0 && write_after) begin
      sweep_fail($sformatf("reset sweep: COUPLING_ENABLE write answered OKAY after a core reset of %0.2f ns at %0.2f ns in pattern %0d is lost",
                           width, offset, pattern));
    end
    if (resp === OKAY && write_cleared)
      sweep_cleared++;
    if (write_either || write_cleared || write_after) begin
      reg_write(REG_COUPLING_ENABLE, 32'h0);
      repeat (20)
        @(posedge fabric_clk);
      reg_expect(REG_COUPLING_ENABLE, 32'h0, 32'hFFFF_FFFF,
                 $sformatf("reset sweep: COUPLING_ENABLE some time after a core reset at %0.2f ns in pattern %0d", offset,
                           pattern));
    end
  endtask

  task automatic reset_sweep();
    real  widths [SWEEP_WIDTHS];
    real  span;
    real  answered;
    int   resets;
    int   steps;

    widths = '{3.3, 9.1, 16.6};
    sweep_broken = 0;
    sweep_okay = 0;
    sweep_error = 0;
    sweep_in_reset = 0;
    sweep_cleared = 0;
    resets = 0;
    for (int pattern = 0; pattern < SWEEP_PATTERNS; pattern++) begin
      sweep_pattern(pattern, -1.0, 0.0, span);
      steps = int'($ceil((span + FABRIC_PERIOD_NS) / SWEEP_STEP_NS));
      $display("reset sweep: pattern %0d (%s, %s) answered %0.2f ns after its first address phase, %0d offsets",
               pattern, sweep_access_name(sweep_access(pattern, 0)), sweep_access_name(sweep_access(pattern, 1)), span,
               steps);
      for (int step = 0; step < steps; step++) begin
        sweep_pattern(pattern, 0.05 + step * SWEEP_STEP_NS, widths[step % SWEEP_WIDTHS], answered);
        resets++;
      end
    end
    coupling_register = 0;
    reg_expect(REG_ENGINE_ENABLE, 32'(ALL_ENGINES), 32'hFFFF_FFFF, "ENGINE_ENABLE after the reset sweep");
    $display("reset sweep: %0d core resets, %0d answers OKAY and %0d ERROR, %0d address phases in reset, %0d writes that the reset must clear, %0d broken rules",
             resets, sweep_okay, sweep_error, sweep_in_reset, sweep_cleared, sweep_broken);
  endtask

  // FABRIC RESET
  bit keep_traffic;

  // COUPLING_ENABLE with every pair bit equal and nothing above them
  function automatic bit coupling_uniform(logic [31:0] data);
    return data == 0 || data == PAIR_BITS;
  endfunction

  task automatic run_reset_fabric();
    localparam int ITERATIONS = 48;
    int          write_id;
    int          follow_id;
    int          first_id;
    int          write2_id;
    int          read2_id;
    logic        old_value;
    logic        new_value;
    logic        next_value;
    logic [1:0]  allowed;
    realtime     assert_time;
    realtime     first_edge;
    logic [31:0] data;
    logic [31:0] bins_before;
    logic [31:0] bins_after;
    int          count_okay;
    int          count_error_applied;
    int          count_error_dropped;
    realtime     short_width;

    sink_ready_percent = 80;
    source_idle_percent = 5;
    source_bogus_percent = 5;
    load_set("i_basic");
    queue_set(ALL_ENGINES);
    keep_traffic = 1;
    fork
      while (keep_traffic) begin
        core_cycles(32);
        for (int e = 0; e < ENGINES; e++)
          if (keep_traffic && source_queue[e].size() < 80)
            for (int c = 0; c < set_command_start[e].size(); c++)
              queue_slice(e, c, e);
      end
    join_none

    reg_write(REG_COUPLING_ENABLE, 32'h0);
    old_value = 1'b0;
    reg_read(REG_BIN_COUNT, bins_before);
    count_okay = 0;
    count_error_applied = 0;
    count_error_dropped = 0;

    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
      // the pair bits alternate together, so a late repeat of this write shows as a wrong value
      new_value = !old_value;
      write_id = ahb_post(1, REG_COUPLING_ENABLE, (random32() & ~PAIR_BITS) | (new_value ? PAIR_BITS : 0), 0);
      follow_id = (iteration % 3 == 1) ? ahb_post(0, REG_ID, 0, 0) : -1;
      while (!ahb_accept_time.exists(write_id))
        @(posedge fabric_clk);
      repeat (iteration % 12)
        @(posedge fabric_clk);
      #(0.1 + (random_below(100) / 100.0));
      fabric_rst_n = 1'b0;
      assert_time = $realtime;
      @(posedge fabric_clk);
      first_edge = $realtime;
      repeat (1 + iteration % 3)
        @(posedge fabric_clk);
      first_id = ahb_post(0, REG_COUPLING_ENABLE, 0, 0);
      #(FABRIC_PERIOD_NS / 2.0 - 0.1);
      fabric_rst_n = 1'b1;
      next_value = !new_value;
      write2_id = ahb_post(1, REG_COUPLING_ENABLE, next_value ? PAIR_BITS : 0, 0);
      read2_id = ahb_post(0, REG_COUPLING_ENABLE, 0, 0);
      ahb_wait_all();

      // the write in flight
      allowed = 0;
      if (ahb_done_time[write_id] < assert_time) begin
        if (ahb_resp_of[write_id] !== OKAY)
          fail($sformatf("write before the fabric reset answered ERROR (iteration %0d)", iteration));
        allowed[new_value] = 1;
        count_okay++;
      end else if (ahb_done_time[write_id] <= first_edge) begin
        allowed[new_value] = 1;
        if (ahb_resp_of[write_id] !== OKAY)
          allowed[old_value] = 1;
        else
          count_okay++;
      end else begin
        if (ahb_resp_of[write_id] !== ERROR)
          fail($sformatf("write whose data phase was open at the fabric reset answered OKAY (iteration %0d, %0.3f ns after the reset)",
                         iteration, ahb_done_time[write_id] - assert_time));
        allowed[new_value] = 1;
        allowed[old_value] = 1;
      end
      if (follow_id >= 0) begin
        if (ahb_accept_time[follow_id] < assert_time && ahb_done_time[follow_id] > first_edge &&
            ahb_resp_of[follow_id] !== ERROR)
          fail($sformatf("read whose data phase was open at the fabric reset answered OKAY (iteration %0d)", iteration));
        if (ahb_resp_of[follow_id] === OKAY && ahb_rdata_of[follow_id] !== ID_VALUE)
          fail($sformatf("ID read across the fabric reset returned 0x%08h (iteration %0d)",
                         ahb_rdata_of[follow_id], iteration));
      end

      // the access in the first cycle after the reset
      if (ahb_resp_of[first_id] !== OKAY) begin
        fail($sformatf("access in the first cycle after the fabric reset answered ERROR (iteration %0d)", iteration));
      end else if (!coupling_uniform(ahb_rdata_of[first_id]) || !allowed[ahb_rdata_of[first_id][0]]) begin
        fail($sformatf("COUPLING_ENABLE reads %0d after the fabric reset, old %0d, written %0d (iteration %0d)",
                       ahb_rdata_of[first_id], old_value, new_value, iteration));
      end else if (ahb_resp_of[write_id] === ERROR) begin
        if (ahb_rdata_of[first_id][0] == new_value)
          count_error_applied++;
        else
          count_error_dropped++;
      end
      if (ahb_resp_of[write2_id] !== OKAY || ahb_resp_of[read2_id] !== OKAY)
        fail($sformatf("access after the fabric reset answered ERROR (iteration %0d)", iteration));
      else if (ahb_rdata_of[read2_id] !== (next_value ? PAIR_BITS : 0))
        fail($sformatf("COUPLING_ENABLE reads 0x%08h, expected %0d after the fabric reset (iteration %0d)",
                       ahb_rdata_of[read2_id], next_value, iteration));
      old_value = next_value;

      // a late repeat of the interrupted write would show here
      if (iteration % 4 == 3) begin
        repeat (60)
          @(posedge fabric_clk);
        reg_expect(REG_COUPLING_ENABLE, old_value ? PAIR_BITS : 0, 32'hFFFF_FFFF,
                   "COUPLING_ENABLE long after a fabric reset");
        reg_expect(REG_ENGINE_ENABLE, 32'(ALL_ENGINES), 32'hFFFF_FFFF, "ENGINE_ENABLE kept through a fabric reset");
      end
    end

    // short fabric resets
    // Each pulse falls between two rising edges, so no edge of the fabric clock sees it at the port.
    ahb_wait_all();
    for (int iteration = 0; iteration < 16; iteration++) begin
      repeat (4)
        @(posedge fabric_clk);
      short_width = 0.3 + iteration * 0.03;
      #(0.1 + iteration * 0.02);
      fabric_rst_n = 1'b0;
      #(short_width);
      fabric_rst_n = 1'b1;
      first_id = ahb_post(0, REG_ID, 0, 0);
      ahb_wait_all();
      if (ahb_resp_of[first_id] !== OKAY || ahb_rdata_of[first_id] !== ID_VALUE)
        fail($sformatf("ID read in the first cycle after a fabric reset of %0.2f ns answered %s with 0x%08h",
                       short_width, choose(ahb_resp_of[first_id] === OKAY, "OKAY", "ERROR"),
                       ahb_rdata_of[first_id]));
    end

    reg_read(REG_BIN_COUNT, bins_after);
    if (bins_after <= bins_before)
      fail("BIN_COUNT[0] did not keep counting through the fabric resets");
    $display("fabric reset on a write: %0d completed before the reset, %0d answered ERROR and applied, %0d answered ERROR and dropped",
             count_okay, count_error_applied, count_error_dropped);

    keep_traffic = 0;
    core_cycles(40);
    wait_done("i_basic during the fabric resets");
    enable_write_resets();
    check_error_registers();
  endtask

  // ENGINE_ENABLE WRITE CUT BY A FABRIC RESET
  // The master drives only at falling edges, so a release after a falling edge has the read driven at
  // once to present it at the first rising edge. Reset edges keep 0.1 ns from every edge of fabric_clk.
  localparam int CUT_WIDTHS = 8;
  localparam int CUT_DELAYS = 6;
  localparam real CUT_SHORTEST_NS = 0.3;
  localparam real CUT_LONGEST_NS = 7.0;

  function automatic real clear_of_fabric_edges(real delay);
    real phase;
    phase = $realtime + delay - fabric_phase_ns;
    phase = phase - FABRIC_PERIOD_NS / 2.0 * $floor(phase / (FABRIC_PERIOD_NS / 2.0));
    if (phase < 0.1)
      return delay + 0.1 - phase;
    if (phase > FABRIC_PERIOD_NS / 2.0 - 0.1)
      return delay + FABRIC_PERIOD_NS / 2.0 - phase + 0.1;
    return delay;
  endfunction

  function automatic void ahb_present_now();
    if (!ahb_address_busy && ahb_queue.size() > 0) begin
      ahb_address_op = ahb_queue.pop_front();
      ahb_address_busy = 1;
      ahb_idle_count = 0;
      ahb_drive_address();
    end
  endfunction

  task automatic enable_write_resets();
    int          write_id;
    int          read_id;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    real         delay;
    real         width;
    realtime     assert_time;
    realtime     release_time;
    bit          allowed_old;
    int          cut;
    int          errors_before;

    reg_write(REG_COUPLING_ENABLE, PAIR_BITS);
    old_value = 32'(ALL_ENGINES);
    cut = 0;
    for (int w = 0; w < CUT_WIDTHS; w++) begin
      for (int d = 0; d < CUT_DELAYS; d++) begin
        errors_before = error_count;
        new_value = old_value ^ 32'h1;
        repeat (4)
          @(posedge fabric_clk);
        write_id = ahb_post(1, REG_ENGINE_ENABLE, new_value, 0);
        while (!ahb_accept_time.exists(write_id))
          #0.05;

        // reset in the write's data phase
        delay = clear_of_fabric_edges(ahb_accept_time[write_id] + 0.15 + 0.83 * d + 0.11 * w - $realtime);
        #(delay);
        fabric_rst_n = 1'b0;
        assert_time = $realtime;
        width = clear_of_fabric_edges(CUT_SHORTEST_NS + (CUT_LONGEST_NS - CUT_SHORTEST_NS) * w / (CUT_WIDTHS - 1));
        #(width);
        fabric_rst_n = 1'b1;
        release_time = $realtime;
        read_id = ahb_post(0, REG_ENGINE_ENABLE, 0, 0);
        if (fabric_clk === 1'b0)
          ahb_present_now();
        ahb_wait_all();

        if (ahb_done_time[write_id] >= assert_time)
          cut++;
        allowed_old = ahb_done_time[write_id] >= assert_time && ahb_resp_of[write_id] === ERROR;
        if (ahb_done_time[write_id] > assert_time + FABRIC_PERIOD_NS && ahb_resp_of[write_id] !== ERROR)
          fail($sformatf("ENGINE_ENABLE write whose data phase was open at a fabric reset of %0.2f ns answered OKAY",
                         width));
        if (ahb_resp_of[read_id] !== OKAY)
          fail($sformatf("ENGINE_ENABLE read in the first cycle after a fabric reset of %0.2f ns (%0.2f ns into the write's data phase) answered ERROR",
                         width, assert_time - ahb_accept_time[write_id]));
        else if (ahb_rdata_of[read_id] !== new_value && !(allowed_old && ahb_rdata_of[read_id] === old_value))
          fail($sformatf("ENGINE_ENABLE reads 0x%08h in the first cycle after a fabric reset of %0.2f ns, old 0x%0h, written 0x%0h",
                         ahb_rdata_of[read_id], width, old_value, new_value));
        reg_read(REG_ENGINE_ENABLE, data);
        if (data !== new_value && !(allowed_old && data === old_value))
          fail($sformatf("ENGINE_ENABLE reads 0x%08h after a fabric reset of %0.2f ns, old 0x%0h, written 0x%0h", data,
                         width, old_value, new_value));
        if (error_count != errors_before)
          $display("in the fabric reset of %0.2f ns from %0.3f to %0.3f ns, %0.2f ns into the data phase of the ENGINE_ENABLE write",
                   width, assert_time, release_time, assert_time - ahb_accept_time[write_id]);
        old_value = data;
      end
    end
    if (cut < CUT_WIDTHS * CUT_DELAYS / 2)
      fail($sformatf("only %0d of %0d fabric resets fell in the data phase of the ENGINE_ENABLE write", cut,
                     CUT_WIDTHS * CUT_DELAYS));
    reg_expect(REG_COUPLING_ENABLE, PAIR_BITS, 32'hFFFF_FFFF, "COUPLING_ENABLE after the cut ENGINE_ENABLE writes");
    reg_write(REG_ENGINE_ENABLE, 32'(ALL_ENGINES));
    reg_write(REG_COUPLING_ENABLE, 32'h0);
    $display("fabric reset on an ENGINE_ENABLE write: %0d of %0d in its data phase", cut, CUT_WIDTHS * CUT_DELAYS);
  endtask

  // ENHANCEMENT RESET
  task automatic enh_reset_assert();
    int outstanding;
    @(negedge core_clk);
    // Slices whose descriptor was taken and whose END has not come back may be cut; the one whose
    // command is still open must be.
    for (int e = ENH_ENGINE; e < ENGINES; e++) begin
      outstanding = descriptors_moved[e] - ends_received[e];
      for (int k = 0; k < outstanding; k++)
        mark_slice(e, k, (k == outstanding - 1 && command_open[e]) ? MODE_ABORT_REQUIRED : MODE_ABORT_POSSIBLE);
    end
    for (int k = 0; k < PAIRS; k++)
      pair_suspended[k] = 1;
    enh_rst_n = 1'b0;
  endtask

  task automatic enh_reset_release();
    @(negedge core_clk);
    enh_rst_n = 1'b1;
  endtask

  task automatic wait_engines_idle(logic [ENGINES-1:0] engines);
    bit busy;
    do begin
      @(negedge core_clk);
      busy = 0;
      for (int e = 0; e < ENGINES; e++)
        if (engines[e] && (source_queue[e].size() != 0 || expect_queue[e].size() != 0))
          busy = 1;
    end while (busy);
  endtask

  // Each enhancement engine is held with its head beat at the file line of source_stop_order.
  task automatic wait_stop_orders();
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      while (source_queue[e].size() == 0 || longint'(source_queue[e][0].order) != source_stop_order[e])
        @(negedge core_clk);
  endtask

  task automatic one_command_each(bit on);
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      source_one_command[e] = on;
  endtask

  // A reset while each enhancement engine holds two slice commands: the first is decoding, with its
  // records backed up because the sink takes nothing, and the second is open after its descriptor and
  // three image beats. Both must come back cut with code 7, and the slice after them must decode.
  task automatic enh_reset_two_commands();
    int first;
    load_set("enh_abort");
    one_command_each(0);
    sink_ready_percent = 0;
    for (int e = ENH_ENGINE; e < ENGINES; e++) begin
      if (set_command_start[e].size() < 3) begin
        fail($sformatf("enh_abort needs three commands on engine %0d", e));
        end_run();
      end
      queue_slice(e, 0, e);
      queue_slice(e, 1, e);
      first = set_command_start[e][1];
      source_stop_order[e] = longint'(set_epoch) * IN_LINES + set_in_engine[e][first + 4];
    end
    wait_stop_orders();
    core_cycles(200);
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      if (descriptors_moved[e] - ends_received[e] != 2 || !command_open[e])
        fail($sformatf("engine %0d holds %0d slices before the reset, expected 2 with the second open", e,
                       descriptors_moved[e] - ends_received[e]));
    enh_reset_assert();
    core_cycles(12);
    enh_reset_release();
    sink_ready_percent = 80;
    for (int e = ENH_ENGINE; e < ENGINES; e++) begin
      source_stop_order[e] = -1;
      queue_slice(e, 2, e);
    end
    wait_done("enh_abort around the enhancement reset");
    one_command_each(1);
  endtask

  // A reset of one core cycle while an enhancement engine holds four commands, as many as the packer
  // queues. With the sink held, the first slice fills the packer and leaves its END in the engine, the
  // next two (one skipped macroblock each) decode behind it, and the fourth is open after its descriptor
  // and three image beats. The first three may come back complete or cut, the open one must be cut with
  // code 7, and the slice after them must decode. Only one engine's beat can wait on the syntax-out port,
  // so the engines take turns.
  task automatic enh_reset_four_commands();
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      enh_reset_four_on(e);
  endtask

  task automatic enh_reset_four_on(int engine);
    int first;
    int stop_line;
    load_set("enh_abort_four");
    if (set_command_start[engine].size() != 5) begin
      fail($sformatf("enh_abort_four needs five commands on engine %0d", engine));
      end_run();
    end
    source_one_command[engine] = 0;
    sink_ready_percent = 0;
    for (int c = 0; c < 4; c++)
      queue_slice(engine, c, engine);
    first = set_command_start[engine][3];
    stop_line = set_in_engine[engine][first + 4];
    source_stop_order[engine] = longint'(set_epoch) * IN_LINES + stop_line;
    while (source_queue[engine].size() == 0 ||
           longint'(source_queue[engine][0].order) != source_stop_order[engine])
      @(negedge core_clk);
    core_cycles(300);
    if (descriptors_moved[engine] - ends_received[engine] != 4 || !command_open[engine])
      fail($sformatf("engine %0d holds %0d slices before the reset, expected 4 with the last open", engine,
                     descriptors_moved[engine] - ends_received[engine]));
    enh_reset_assert();
    enh_reset_release();
    source_stop_order[engine] = -1;
    sink_ready_percent = 80;
    queue_slice(engine, 4, engine);
    wait_done("enh_abort_four around a reset of one cycle");
    source_one_command[engine] = 1;
  endtask

  // Four commands queued in the packer for one enhancement engine with the sink held and no reset:
  // the first slice fills the packer and leaves its END in the engine, two slices of one skipped
  // macroblock and an ordinary slice wait behind it. The packer's command queue has four slots, and
  // the engine first gets slices of one skipped macroblock until the first of the four lands in the
  // third slot. All four must come back complete.
  task automatic enh_four_queued();
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      enh_four_queued_on(e);
  endtask

  task automatic enh_four_queued_on(int engine);
    int taken;
    load_set("enh_abort_four");
    if (set_command_start[engine].size() != 5) begin
      fail($sformatf("enh_abort_four needs five commands on engine %0d", engine));
      end_run();
    end
    while (descriptors_moved[engine] % 4 != 2) begin
      queue_slice(engine, 1, engine);
      wait_done("a slice of one skipped macroblock before the four queued commands");
    end
    source_one_command[engine] = 0;
    sink_ready_percent = 0;
    taken = descriptors_moved[engine];
    queue_slice(engine, 0, engine);
    queue_slice(engine, 1, engine);
    queue_slice(engine, 2, engine);
    queue_slice(engine, 4, engine);
    while (descriptors_moved[engine] != taken + 4)
      @(negedge core_clk);
    core_cycles(300);
    sink_ready_percent = 80;
    wait_done("enh_abort_four with four commands queued and no reset");
    source_one_command[engine] = 1;
  endtask

  // A reset while the packer holds every record of four finished slices of one skipped macroblock,
  // END included, because the sink takes nothing. Those slices come back complete. The slice offered
  // right after the reset must decode although the sink stays held for a while, which it can only if
  // the engine waits until the records from before the reset have gone out.
  task automatic enh_reset_records_kept();
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      enh_reset_kept_on(e);
  endtask

  task automatic enh_reset_kept_on(int engine);
    load_set("enh_kept");
    if (set_command_start[engine].size() != 5) begin
      fail($sformatf("enh_kept needs five commands on engine %0d", engine));
      end_run();
    end
    source_one_command[engine] = 0;
    sink_ready_percent = 0;
    for (int c = 0; c < 4; c++)
      queue_slice(engine, c, engine);
    while (source_queue[engine].size() != 0)
      @(negedge core_clk);
    core_cycles(200);
    enh_reset_assert();
    core_cycles(3);
    enh_reset_release();
    queue_slice(engine, 4, engine);
    core_cycles(400);
    sink_ready_percent = 80;
    wait_done("enh_kept after a reset with the records of four slices kept");
    source_one_command[engine] = 1;
  endtask

  // hold every enhancement engine about half way through its head command
  task automatic hold_enhancement_engines();
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      hold_mid_command(e);
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      wait_stopped(e);
  endtask

  task automatic release_enhancement_engines();
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      source_stop_left[e] = 0;
  endtask

  task automatic run_reset_enh();
    int command [PAIRS];
    int continuation [PAIRS];
    int base_first;
    int base_last;

    sink_ready_percent = 80;
    source_idle_percent = 5;
    source_bogus_percent = 10;
    model_suspension = 1;
    one_command_each(1);

    // base engines keep decoding throughout
    load_set("p_basic");
    for (int pass = 0; pass < 3; pass++)
      queue_set(BASE_ENGINES);

    // reset with the enhancement engines part way through a command
    queue_set(ENH_ENGINES);
    hold_enhancement_engines();
    core_cycles(20);
    enh_reset_assert();
    core_cycles(4);
    reg_expect(REG_STATUS, STATUS_ENH_DOWN | STATUS_SUSPENDED, STATUS_ENH_DOWN | STATUS_SUSPENDED,
               "STATUS during the enhancement reset");
    core_cycles(10);
    enh_reset_release();
    release_enhancement_engines();
    wait_engines_idle(ENH_ENGINES);
    reg_expect(REG_STATUS, STATUS_SUSPENDED, STATUS_ENH_DOWN | STATUS_SUSPENDED, "STATUS after the enhancement reset");

    // reset between slices, with a slice offered from the first cycle after it
    enh_reset_assert();
    core_cycles(2);
    for (int e = ENH_ENGINE; e < ENGINES; e++) begin
      for (int c = 0; c < set_command_start[e].size(); c++)
        queue_slice(e, c, e);
      source_insist[e] = 1;
    end
    core_cycles(18);
    enh_reset_release();
    wait_engines_idle(ENH_ENGINES);
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      source_insist[e] = 0;
    wait_done("p_basic around the enhancement resets");
    check_error_registers();
    enh_reset_two_commands();
    enh_reset_four_commands();
    enh_four_queued();
    enh_reset_records_kept();

    // coupled access units cut by the reset
    load_set("svc_1to1");
    reg_write(REG_COUPLING_ENABLE, PAIR_BITS);
    for (int k = 0; k < PAIRS; k++) begin
      command[k] = find_command(ENH_ENGINE + k, 1, 2'd1);
      continuation[k] = find_continuation(ENH_ENGINE + k);
      first_access_unit(k, base_first, base_last);
      if (command[k] < 0 || continuation[k] < 0 || base_first < 0) begin
        fail($sformatf("svc_1to1 has no coupled access unit on pair %0d", k));
        end_run();
      end
      for (int c = base_first; c <= base_last; c++)
        queue_slice(k, c, k);
      queue_slice(ENH_ENGINE + k, command[k], ENH_ENGINE + k);
    end
    hold_enhancement_engines();
    core_cycles(20);
    enh_reset_assert();
    core_cycles(30);
    enh_reset_release();
    release_enhancement_engines();

    // the base slices go on uncoupled, and the next coupled enhancement slice is refused
    wait_done("base slices of the pairs after the enhancement reset");
    reg_expect(REG_STATUS, STATUS_SUSPENDED, STATUS_SUSPENDED, "STATUS pairs suspended after the reset");
    for (int k = 0; k < PAIRS; k++)
      queue_slice(ENH_ENGINE + k, continuation[k], ENH_ENGINE + k);
    wait_done("coupled enhancement slice while suspended");

    // a base slice with au_start ends the suspension
    queue_set(ALL_ENGINES);
    wait_done("svc_1to1 after the enhancement reset");
    reg_expect(REG_STATUS, 32'h000, STATUS_SUSPENDED, "STATUS pair suspension ended");

    // access units opened after their enhancement start was rejected
    reopened_units("svc_rejoin", 1);
    reopened_units("svc_reopen", 2);
    refused_units("svc_refused");

    // access units opened by their base slices alone after the suspension
    late_units("svc_late");

    // the refused start kept through a second enhancement reset
    reopened_units("svc_reopen", 2, 1);
    refused_units("svc_refused", 1);
    base_start_in_reset("svc_reopen", 0);
    reg_write(REG_COUPLING_ENABLE, 32'h0);
    check_error_registers();
  endtask

  // ACCESS UNITS AFTER A REJECTED ENHANCEMENT START
  // A round of svc_reopen, svc_rejoin or svc_refused begins on each enhancement engine with a command
  // with au_start whose records are a lone END with code 4.
  int round_starts [QUEUE_SLOTS][$];   // enhancement command that opens each round
  int round_units [QUEUE_SLOTS][$];    // base commands with au_start
  int rounds;

  function automatic bit rejected_start(int engine, int index);
    logic [39:0] line;
    line = out_lines[set_out_engine[engine][set_slice_start[engine][index]]];
    return command_descriptor(engine, index)[104] && set_slice_records[engine][index] == 1
           && line[31:26] == KIND_END && line[3:0] == 4'd4;
  endfunction

  task automatic queue_commands(int engine, int first, int stop);
    for (int c = first; c < stop; c++)
      queue_slice(engine, c, engine);
  endtask

  task automatic find_rounds(string name, int units_per_round);
    int enh;
    load_set(name);
    rounds = -1;
    for (int k = 0; k < PAIRS; k++) begin
      enh = ENH_ENGINE + k;
      round_starts[k].delete();
      round_units[k].delete();
      for (int c = 0; c < set_command_start[enh].size(); c++)
        if (rejected_start(enh, c))
          round_starts[k].push_back(c);
      for (int c = 0; c < set_command_start[k].size(); c++)
        if (command_descriptor(k, c)[104])
          round_units[k].push_back(c);
      if (round_starts[k].size() == 0 || round_starts[k][0] != 0
          || round_units[k].size() != units_per_round * round_starts[k].size()
          || (rounds >= 0 && rounds != round_starts[k].size())) begin
        fail($sformatf("%s: pair %0d has %0d rejected starts and %0d base units, not rounds of %0d", name, k,
                       round_starts[k].size(), round_units[k].size(), units_per_round));
        end_run();
      end
      rounds = round_starts[k].size();
    end
    reg_write(REG_COUPLING_ENABLE, PAIR_BITS);
  endtask

  task automatic refuse_starts(string name, int round);
    $display("%s round %0d", name, round);
    enh_reset_assert();
    core_cycles(3);
    enh_reset_release();
    for (int k = 0; k < PAIRS; k++)
      queue_slice(ENH_ENGINE + k, round_starts[k][round], ENH_ENGINE + k);
    wait_done($sformatf("%s round %0d, enhancement start while suspended", name, round));
  endtask

  // the rejected start after a reset of four cycles, up to its END record
  task automatic refuse_starts_ended(string name, int round);
    int marks [ENGINES];
    $display("%s round %0d with a second enhancement reset", name, round);
    enh_reset_assert();
    core_cycles(3);
    enh_reset_release();
    mark_engines(marks, 1);
    for (int k = 0; k < PAIRS; k++)
      queue_slice(ENH_ENGINE + k, round_starts[k][round], ENH_ENGINE + k);
    wait_engines_moved($sformatf("%s round %0d, END of the enhancement start", name, round), ENH_ENGINE, marks, 1);
  endtask

  function automatic int spread(int low, int high, int step, int steps);
    return steps > 1 ? low + (high - low) * (step % steps) / (steps - 1) : low;
  endfunction

  // A second reset between the rejected start and unit A's base slices, which must not lose the start.
  // Its delay after the END, its length and the gap before unit A are spread over 20 to 120, 4 to 24
  // and 10 to 110 core cycles by round and seed.
  task automatic refuse_starts_twice(string name, int round);
    int step;
    int delay;
    int length;
    int gap;
    step = round + seed;
    delay = spread(20, 120, step, rounds);
    length = spread(4, 24, rounds - 1 - step % rounds, rounds);
    gap = spread(10, 110, step + rounds / 2, rounds);
    refuse_starts_ended(name, round);
    $display("%s round %0d: second reset %0d cycles after the END, %0d cycles long, unit A %0d cycles later", name,
             round, delay, length, gap);
    core_cycles(delay);
    enh_reset_assert();
    core_cycles(length - 1);
    enh_reset_release();
    core_cycles(gap);
  endtask

  task automatic queue_unit(int k, int unit);
    queue_commands(k, round_units[k][unit],
                   unit + 1 < round_units[k].size() ? round_units[k][unit + 1] : set_command_start[k].size());
  endtask

  task automatic queue_round_enhancement(int k, int round);
    queue_commands(ENH_ENGINE + k, round_starts[k][round] + 1,
                   round + 1 < rounds ? round_starts[k][round + 1] : set_command_start[ENH_ENGINE + k].size());
  endtask

  task automatic mark_engines(ref int marks [ENGINES], input bit ends);
    for (int e = 0; e < ENGINES; e++)
      marks[e] = ends ? ends_received[e] : descriptors_moved[e];
  endtask

  // Waits until every pair's engine from first_engine on has taken another descriptor, or sent another
  // END record, since mark_engines.
  task automatic wait_engines_moved(string what, int first_engine, ref int marks [ENGINES], input bit ends);
    int cycles;
    int e;
    cycles = 0;
    for (int k = 0; k < PAIRS; k++) begin
      e = first_engine + k;
      while ((ends ? ends_received[e] : descriptors_moved[e]) == marks[e]) begin
        @(negedge core_clk);
        cycles++;
        if (cycles > 400000) begin
          show_state();
          fail($sformatf("%s did not come in 400000 cycles", what));
          end_run();
        end
      end
    end
  endtask

  // Each round follows an enhancement reset of four cycles: the rejected start while the pairs are
  // suspended, then unit A's base slices alone, and last the rest of the round. In svc_rejoin that is
  // unit A's later enhancement slices. In svc_reopen it is unit B, whose enhancement start goes first
  // in rounds 0 and 3, together with its base slices in round 1, and behind its base au_start in
  // round 2. With second_reset the domain is reset once more before unit A.
  task automatic reopened_units(string name, int units_per_round, bit second_reset = 0);
    int marks [ENGINES];
    int unit;
    int order;

    find_rounds(name, units_per_round);
    for (int r = 0; r < rounds; r++) begin
      if (second_reset)
        refuse_starts_twice(name, r);
      else
        refuse_starts(name, r);
      unit = r * units_per_round;
      for (int k = 0; k < PAIRS; k++)
        queue_unit(k, unit);
      wait_done($sformatf("%s round %0d, first base unit", name, r));

      order = units_per_round > 1 ? r % 3 : 2;
      if (order == 0)
        $display("%s round %0d: unit B's enhancement start before its base slices", name, r);
      else if (order == 1)
        $display("%s round %0d: unit B's base and enhancement slices together", name, r);
      mark_engines(marks, 0);
      for (int k = 0; k < PAIRS; k++) begin
        source_unordered[k] = order != 2;
        queue_round_enhancement(k, r);
        if (units_per_round > 1 && order != 0)
          queue_unit(k, unit + 1);
      end
      if (order == 0) begin
        wait_engines_moved($sformatf("%s round %0d, unit B's enhancement start", name, r), ENH_ENGINE, marks, 0);
        for (int k = 0; k < PAIRS; k++)
          queue_unit(k, unit + 1);
      end
      wait_done($sformatf("%s round %0d, rest of the round", name, r));
      for (int k = 0; k < PAIRS; k++)
        source_unordered[k] = 0;
      reg_expect(REG_STATUS, 32'h000, STATUS_SUSPENDED, $sformatf("STATUS pairs resumed after %s round %0d", name, r));
    end
  endtask

  // Each round of svc_refused follows an enhancement reset of four cycles: the rejected start, then
  // unit A's base slices, which outnumber the store's records. In even rounds unit B is queued behind
  // them, its enhancement slices waiting for its base au_start. In odd rounds unit B's enhancement
  // start is offered once unit A's first base slice has ended, and its base slices once that start has
  // been taken, so that the start is taken while unit A decodes. With second_reset the domain is
  // reset once more before unit A.
  task automatic refused_units(string name, bit second_reset = 0);
    int marks [ENGINES];

    find_rounds(name, 2);
    for (int r = 0; r < rounds; r++) begin
      if (second_reset)
        refuse_starts_twice(name, r);
      else
        refuse_starts(name, r);
      mark_engines(marks, 1);
      for (int k = 0; k < PAIRS; k++) begin
        queue_unit(k, 2 * r);
        if (r % 2 == 0) begin
          queue_round_enhancement(k, r);
          queue_unit(k, 2 * r + 1);
        end
      end

      if (r % 2 == 1) begin
        $display("%s round %0d: unit B's enhancement start while unit A decodes", name, r);
        wait_engines_moved($sformatf("%s round %0d, END of unit A's first base slice", name, r), 0, marks, 1);
        mark_engines(marks, 0);
        for (int k = 0; k < PAIRS; k++) begin
          source_unordered[k] = 1;
          queue_round_enhancement(k, r);
        end
        wait_engines_moved($sformatf("%s round %0d, unit B's enhancement start", name, r), ENH_ENGINE, marks, 0);
        for (int k = 0; k < PAIRS; k++)
          queue_unit(k, 2 * r + 1);
      end
      wait_done($sformatf("%s round %0d, units A and B", name, r));
      for (int k = 0; k < PAIRS; k++)
        source_unordered[k] = 0;
      reg_expect(REG_STATUS, 32'h000, STATUS_SUSPENDED, $sformatf("STATUS pairs resumed after %s round %0d", name, r));
    end
  endtask

  // One round whose second reset still holds the enhancement domain when every pair's base engine
  // takes unit A's first descriptor. That slice takes the refused start with it but leaves the pair
  // suspended, so unit B's base start must end the suspension and open a coupled unit as after any
  // reset. Unit B's enhancement start waits for that base start.
  task automatic base_start_in_reset(string name, int round);
    int marks [ENGINES];

    find_rounds(name, 2);
    refuse_starts_ended(name, round);
    $display("%s round %0d: unit A's base start taken in the second reset", name, round);
    core_cycles(40);
    enh_reset_assert();
    core_cycles(10);
    mark_engines(marks, 0);
    for (int k = 0; k < PAIRS; k++)
      queue_unit(k, 2 * round);
    wait_engines_moved($sformatf("%s round %0d, unit A's base start", name, round), 0, marks, 0);
    core_cycles(20);
    reg_expect(REG_STATUS, STATUS_ENH_DOWN | STATUS_SUSPENDED, STATUS_ENH_DOWN | STATUS_SUSPENDED,
               $sformatf("STATUS with unit A's base start taken in the reset, %s round %0d", name, round));
    enh_reset_release();
    wait_done($sformatf("%s round %0d, unit A after its base start in the reset", name, round));
    reg_expect(REG_STATUS, STATUS_SUSPENDED, STATUS_ENH_DOWN | STATUS_SUSPENDED,
               $sformatf("STATUS pairs still suspended after unit A of %s round %0d", name, round));

    for (int k = 0; k < PAIRS; k++) begin
      queue_unit(k, 2 * round + 1);
      queue_round_enhancement(k, round);
    end
    wait_done($sformatf("%s round %0d, unit B after the suspension", name, round));
    reg_expect(REG_STATUS, 32'h000, STATUS_SUSPENDED, $sformatf("STATUS pairs resumed after %s round %0d", name, round));
  endtask

  // ACCESS UNITS AFTER A SUSPENSION WITHOUT A REJECTED START
  // Each round of svc_late follows an enhancement reset of three cycles and holds units A and B, each
  // with a base slice with au_start and an enhancement start. Everything is queued at once, and the
  // source offers no enhancement descriptor before unit B's base descriptor has been taken.
  task automatic late_units(string name);
    int base_starts [QUEUE_SLOTS][$];
    int enh_starts [QUEUE_SLOTS][$];
    int rounds;
    int enh;
    int stop;

    load_set(name);
    rounds = -1;
    for (int k = 0; k < PAIRS; k++) begin
      enh = ENH_ENGINE + k;
      for (int c = 0; c < set_command_start[k].size(); c++)
        if (command_descriptor(k, c)[104])
          base_starts[k].push_back(c);
      for (int c = 0; c < set_command_start[enh].size(); c++)
        if (command_descriptor(enh, c)[104])
          enh_starts[k].push_back(c);
      if (base_starts[k].size() == 0 || base_starts[k].size() % 2 != 0 || base_starts[k][0] != 0
          || enh_starts[k].size() != base_starts[k].size() || enh_starts[k][0] != 0
          || (rounds >= 0 && rounds != base_starts[k].size() / 2)) begin
        fail($sformatf("%s: pair %0d has %0d base and %0d enhancement starts, not rounds of two units", name, k,
                       base_starts[k].size(), enh_starts[k].size()));
        end_run();
      end
      rounds = base_starts[k].size() / 2;
    end

    reg_write(REG_COUPLING_ENABLE, PAIR_BITS);
    for (int r = 0; r < rounds; r++) begin
      $display("%s round %0d", name, r);
      enh_reset_assert();
      core_cycles(3);
      enh_reset_release();
      for (int k = 0; k < PAIRS; k++) begin
        enh = ENH_ENGINE + k;
        stop = 2 * r + 2 < base_starts[k].size() ? base_starts[k][2 * r + 2] : set_command_start[k].size();
        queue_commands(k, base_starts[k][2 * r], stop);
        stop = 2 * r + 2 < enh_starts[k].size() ? enh_starts[k][2 * r + 2] : set_command_start[enh].size();
        queue_commands(enh, enh_starts[k][2 * r], stop);
      end
      wait_done($sformatf("%s round %0d", name, r));
      reg_expect(REG_STATUS, 32'h000, STATUS_SUSPENDED, $sformatf("STATUS pairs resumed after %s round %0d", name, r));
    end
  endtask

  // ENHANCEMENT POWER SEQUENCE
  int held_judged;
  int held_missed [ENGINES];

  // A STATUS read that also judges the command-held bits: an engine with a descriptor taken before
  // the read and no END beat offered on the syntax-out port by its answer must show its bit. Only
  // the first miss of each engine counts as an error, so that a run without the bits still reaches
  // the power-down.
  task automatic read_status_held(output logic [31:0] status);
    int taken [ENGINES];
    for (int e = 0; e < ENGINES; e++)
      taken[e] = descriptors_moved[e];
    reg_read(REG_STATUS, status);
    for (int e = 0; e < ENGINES; e++)
      if (taken[e] > ends_offered[e]) begin
        held_judged++;
        if (!status[12 + e]) begin
          held_missed[e]++;
          if (held_missed[e] == 1)
            fail($sformatf("STATUS 0x%04h: bit %0d clear while engine %0d holds %0d command%s without an END beat",
                           status[15:0], 12 + e, e, taken[e] - ends_offered[e],
                           choose(taken[e] - ends_offered[e] > 1, "s", "")));
        end
      end
  endtask

  // Software's half of the power-down: poll STATUS until every enhancement engine is idle and holds
  // no command. Every slice taken must then have offered its END beat, and the bench lets the sink
  // take those beats before the domain is isolated.
  task automatic wait_enh_released();
    logic [31:0] status;
    int          polls;
    int          cycles;
    polls = 0;
    do begin
      read_status_held(status);
      polls++;
      if (polls > 2000) begin
        fail("STATUS never showed the enhancement engines idle and holding no command");
        end_run();
      end
    end while ((status & (32'(ENH_ENGINES) | STATUS_ENH_HELD)) != 0);
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      if (ends_offered[e] != descriptors_moved[e])
        fail($sformatf("STATUS 0x%04h shows engine %0d idle and holding no command, but %0d of the slices it took sent no END",
                       status[15:0], e, descriptors_moved[e] - ends_offered[e]));
    cycles = 0;
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      while (descriptors_moved[e] != ends_received[e] && cycles < 2000) begin
        @(negedge core_clk);
        cycles++;
      end
  endtask

  // Isolation, reset and rail off, then power-up in the specified order and the enable set again.
  task automatic enh_power_cycle();
    core_cycles(8);
    enh_quiet = 1;
    enh_iso_en = 1'b1;
    core_cycles(2);
    enh_rst_n = 1'b0;
    for (int k = 0; k < PAIRS; k++)
      pair_suspended[k] = 1;
    core_cycles(20);
    reg_expect(REG_STATUS, STATUS_ENH_DOWN | STATUS_SUSPENDED,
               STATUS_ENH_DOWN | STATUS_SUSPENDED | 32'(ENH_ENGINES) | STATUS_ENH_HELD,
               "STATUS while the enhancement domain is off");
    core_cycles(300);

    // power-up
    core_cycles(20);
    enh_iso_en = 1'b0;
    core_cycles(2);
    enh_rst_n = 1'b1;
    core_cycles(20);
    reg_expect(REG_STATUS, STATUS_SUSPENDED,
               STATUS_ENH_DOWN | STATUS_SUSPENDED | 32'(ENH_ENGINES) | STATUS_ENH_HELD,
               "STATUS after power-up, enhancement engines still disabled");
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      disable_state[e] = 0;
    reg_write(REG_ENGINE_ENABLE, 32'(ALL_ENGINES));
    enh_quiet = 0;
  endtask

  // Power-down while each enhancement engine decodes one slice and holds the descriptor of the next.
  // Every enhancement engine gets the same slices of engine 2, so that all reach that state together.
  task automatic power_down_held();
    logic [31:0] status;
    int          ends_before [ENGINES];
    bit          waiting;

    load_set("i_basic");
    if (set_command_start[ENH_ENGINE].size() < 2) begin
      fail("i_basic needs two commands on engine 2");
      end_run();
    end
    queue_set(BASE_ENGINES);
    for (int e = ENH_ENGINE; e < ENGINES; e++) begin
      ends_before[e] = ends_offered[e];
      queue_slice(ENH_ENGINE, 0, e);
      queue_slice(ENH_ENGINE, 1, e);
      queue_slice(ENH_ENGINE, 0, e);
    end

    // held from the first descriptor on
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      while (descriptors_moved[e] == ends_before[e])
        @(negedge core_clk);
    read_status_held(status);

    // second descriptor taken, first slice still decoding
    do begin
      @(negedge core_clk);
      waiting = 0;
      for (int e = ENH_ENGINE; e < ENGINES; e++) begin
        if (ends_offered[e] != ends_before[e]) begin
          fail($sformatf("engine %0d ended its first slice before every enhancement engine held two commands", e));
          end_run();
        end
        if (descriptors_moved[e] - ends_before[e] < 2)
          waiting = 1;
      end
    end while (waiting);
    read_status_held(status);
    reg_write(REG_ENGINE_ENABLE, 32'(BASE_ENGINES));
    for (int e = ENH_ENGINE; e < ENGINES; e++) begin
      disable_state[e] = command_open[e] ? 1 : 2;
      if (ends_offered[e] != ends_before[e])
        fail($sformatf("engine %0d ended its first slice before ENGINE_ENABLE was written", e));
      $display("engine %0d disabled with %0d commands taken, the last one %s", e, descriptors_moved[e] - ends_before[e],
               choose(command_open[e], "still open", "complete"));
    end

    wait_enh_released();
    enh_power_cycle();
    wait_done("i_basic after the power-down with a command held");
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      reg_expect(REG_ERROR_CODE + 4 * e, 32'h0, 32'h0000_FF0F,
                 $sformatf("ERROR_CODE[%0d] after the power-down with a command held", e));
  endtask

  task automatic run_power();
    sink_ready_percent = 80;
    source_idle_percent = 5;
    source_bogus_percent = 10;
    held_judged = 0;
    for (int e = 0; e < ENGINES; e++)
      held_missed[e] = 0;
    load_set("i_basic");
    for (int pass = 0; pass < 6; pass++)
      queue_set(BASE_ENGINES);
    queue_set(ENH_ENGINES);
    queue_set(ENH_ENGINES);

    // power-down with a slice in flight on every enhancement engine
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      while (descriptors_moved[e] < 1)
        @(negedge core_clk);
    reg_write(REG_ENGINE_ENABLE, 32'(BASE_ENGINES));
    for (int e = ENH_ENGINE; e < ENGINES; e++)
      disable_state[e] = command_open[e] ? 1 : 2;
    wait_enh_released();
    enh_power_cycle();
    wait_done("enhancement slices after power-up");
    check_error_registers();

    power_down_held();
    check_error_registers();
    $display("command-held bits judged %0d times, missing %0d times", held_judged, held_missed.sum());
  endtask

  // REGISTERS AND AHB
  task automatic register_reset_values(int gap);
    int          ids [$];
    logic [31:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] masks [$];

    addresses.push_back(REG_ID);
    values.push_back(ID_VALUE);
    masks.push_back(32'hFFFF_FFFF);
    addresses.push_back(REG_ENGINE_ENABLE);
    values.push_back(32'(ALL_ENGINES));
    masks.push_back(32'hFFFF_FFFF);
    addresses.push_back(REG_COUPLING_ENABLE);
    values.push_back(32'h0);
    masks.push_back(32'hFFFF_FFFF);
    addresses.push_back(REG_STATUS);
    values.push_back(32'h0);
    masks.push_back(STATUS_ENH_DOWN | STATUS_ERRORS | STATUS_BUSY);
    addresses.push_back(REG_ERROR_CLEAR);
    values.push_back(32'h0);
    masks.push_back(32'hFFFF_FFFF);
    addresses.push_back(REG_COUNTER_CLEAR);
    values.push_back(32'h0);
    masks.push_back(32'hFFFF_FFFF);
    for (int e = 0; e < ENGINES; e++) begin
      addresses.push_back(REG_ERROR_CODE + 4 * e);
      values.push_back(0);
      masks.push_back(32'hFFFF_FFFF);
      addresses.push_back(REG_BIN_COUNT + 8 * e);
      values.push_back(0);
      masks.push_back(32'hFFFF_FFFF);
      addresses.push_back(REG_BUSY_COUNT + 8 * e);
      values.push_back(0);
      masks.push_back(32'hFFFF_FFFF);
    end
    foreach (addresses[i])
      ids.push_back(ahb_post(0, addresses[i], 0, gap < 0 ? random_below(4) : gap));
    ahb_wait_all();
    foreach (ids[i])
      if (ahb_resp_of[ids[i]] !== OKAY || (ahb_rdata_of[ids[i]] & masks[i]) !== values[i])
        fail($sformatf("reset value of 0x%03h: %s 0x%08h, expected 0x%08h", addresses[i],
                       choose(ahb_resp_of[ids[i]] === OKAY, "reads", "ERROR,"), ahb_rdata_of[ids[i]], values[i]));
  endtask

  // random mix of accesses against a model of the writable registers
  task automatic register_mix(int count, int max_gap);
    logic [31:0] model [4];
    int          ids [$];
    logic [31:0] addresses [$];
    logic        writes [$];
    logic [31:0] expected [$];
    logic        expect_error [$];
    logic [31:0] address;
    logic [31:0] data;
    int          pick;

    model[0] = ID_VALUE;
    model[1] = 32'(ALL_ENGINES);
    model[2] = 32'(coupling_register);
    model[3] = 32'h0;
    for (int i = 0; i < count; i++) begin
      pick = random_below(10);
      data = random32();
      case (pick)
        0, 1: begin
          address = REG_ENGINE_ENABLE;
          ids.push_back(ahb_post(1, address, data, random_below(max_gap + 1)));
          model[1] = data & 32'(ALL_ENGINES);
          writes.push_back(1);
          expected.push_back(0);
          expect_error.push_back(0);
        end
        2, 3: begin
          address = REG_COUPLING_ENABLE;
          ids.push_back(ahb_post(1, address, data, random_below(max_gap + 1)));
          model[2] = data & PAIR_BITS;
          writes.push_back(1);
          expected.push_back(0);
          expect_error.push_back(0);
        end
        4: begin
          address = random_below(2) == 0 ? 32'h018 + 4 * random_below(2) : REG_ERROR_CODE + 4 * ENGINES;
          ids.push_back(ahb_post(random32() % 2, address, data, random_below(max_gap + 1)));
          writes.push_back(0);
          expected.push_back(0);
          expect_error.push_back(1);
        end
        5: begin
          address = REG_ENGINE_ENABLE;
          ids.push_back(ahb_post(1, address, 0, random_below(max_gap + 1), 3'd1));
          writes.push_back(0);
          expected.push_back(0);
          expect_error.push_back(1);
        end
        default: begin
          pick = random_below(4);
          address = pick == 0 ? REG_ID : pick == 1 ? REG_ENGINE_ENABLE : pick == 2 ? REG_COUPLING_ENABLE :
                    REG_ERROR_CLEAR;
          ids.push_back(ahb_post(0, address, 0, random_below(max_gap + 1)));
          writes.push_back(0);
          expected.push_back(model[pick]);
          expect_error.push_back(0);
        end
      endcase
      addresses.push_back(address);
    end
    ahb_wait_all();
    foreach (ids[i]) begin
      if (ahb_resp_of[ids[i]] !== (expect_error[i] ? ERROR : OKAY))
        fail($sformatf("access %0d to 0x%03h: response %0b, expected %0b", i, addresses[i], ahb_resp_of[ids[i]],
                       expect_error[i]));
      else if (!writes[i] && !expect_error[i] && ahb_rdata_of[ids[i]] !== expected[i])
        fail($sformatf("access %0d: 0x%03h reads 0x%08h, expected 0x%08h", i, addresses[i], ahb_rdata_of[ids[i]],
                       expected[i]));
    end
    coupling_register = model[2][PAIRS-1:0];
    reg_write(REG_ENGINE_ENABLE, 32'(ALL_ENGINES));
  endtask

  // STATUS BUSY WHILE THE SINK HOLDS BACK
  // An END record must keep its engine busy while it lies beyond what the packer can hold, that is
  // past the first two beats and the eight records after them.
  function automatic bit end_beyond_packer(int engine);
    int index;
    int fill;
    bit is_end;
    index = 0;
    for (int beat = 0; beat < 2; beat++) begin
      fill = 0;
      is_end = 0;
      while (index < expect_queue[engine].size() && fill < 4 && !is_end) begin
        is_end = expect_queue[engine][index][36];
        index++;
        fill++;
      end
    end
    for (int i = index + 8; i < expect_queue[engine].size(); i++)
      if (expect_queue[engine][i][36])
        return 1;
    return 0;
  endfunction

  // Each engine gets a slice of 17 or 18 records and one of a skipped macroblock. With the sink held,
  // the first END waits in the engine and the short slice decodes behind it. The sink then takes one
  // beat at a time, and STATUS is read once the block has settled.
  task automatic busy_while_held();
    logic [31:0] status;
    int          required;
    int          behind;

    load_set("busy_tail");
    sink_ready_percent = 0;
    required = 0;
    behind = 0;
    for (int e = 0; e < ENGINES; e++) begin
      if (set_command_start[e].size() != 2) begin
        fail($sformatf("busy_tail needs two commands on engine %0d", e));
        end_run();
      end
      queue_slice(e, 0, e);
      queue_slice(e, 1, e);
      while (source_queue[e].size() != 0)
        @(negedge core_clk);
      while (expect_queue[e].size() != 0) begin
        core_cycles(120);
        reg_read(REG_STATUS, status);
        if (end_beyond_packer(e)) begin
          required++;
          if (!status[e])
            fail($sformatf("STATUS reads 0x%03h with engine %0d idle while %0d of its records wait and its last END is beyond the packer",
                           status, e, expect_queue[e].size()));
          if (!end_beyond_packer_first(e))
            behind++;
        end
        sink_grant = 1;
        while (sink_grant != 0)
          @(negedge core_clk);
      end
    end
    $display("STATUS busy checked %0d times with an END beyond the packer, %0d of them behind an END inside it",
             required, behind);
    if (behind == 0)
      fail("busy_tail never left an END record beyond the packer behind one inside it");
    sink_ready_percent = 70;
  endtask

  // the first END of the engine lies beyond the packer
  function automatic bit end_beyond_packer_first(int engine);
    int index;
    int fill;
    bit is_end;
    index = 0;
    for (int beat = 0; beat < 2; beat++) begin
      fill = 0;
      is_end = 0;
      while (index < expect_queue[engine].size() && fill < 4 && !is_end) begin
        is_end = expect_queue[engine][index][36];
        index++;
        fill++;
      end
      if (is_end)
        return 0;
    end
    for (int i = index; i < index + 8 && i < expect_queue[engine].size(); i++)
      if (expect_queue[engine][i][36])
        return 0;
    return 1;
  endfunction

  task automatic run_ahb();
    int          ids [$];
    longint      bins_first [ENGINES];
    longint      busy_first [ENGINES];
    longint      bins_second [ENGINES];
    longint      busy_second [ENGINES];
    int          clear_id;
    longint      seen_before;
    int          first_data_beats;
    logic [31:0] unmapped [$];

    sink_ready_percent = 70;
    source_idle_percent = 5;
    source_bogus_percent = 10;

    // reset values, back to back and with IDLE cycles between
    register_reset_values(0);
    register_reset_values(-1);

    // read-write bits
    reg_write(REG_ENGINE_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_ENGINE_ENABLE, 32'(ALL_ENGINES), 32'hFFFF_FFFF, "ENGINE_ENABLE after writing all ones");
    reg_write(REG_ENGINE_ENABLE, 32'hA);
    reg_expect(REG_ENGINE_ENABLE, 32'hA & 32'(ALL_ENGINES), 32'hFFFF_FFFF, "ENGINE_ENABLE");
    reg_write(REG_ENGINE_ENABLE, 32'h5);
    reg_expect(REG_ENGINE_ENABLE, 32'h5, 32'hFFFF_FFFF, "ENGINE_ENABLE");
    reg_write(REG_ENGINE_ENABLE, 32'(ALL_ENGINES));
    reg_write(REG_COUPLING_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_COUPLING_ENABLE, PAIR_BITS, 32'hFFFF_FFFF, "COUPLING_ENABLE after writing all ones");
    reg_write(REG_COUPLING_ENABLE, PAIR_BITS + 1);
    reg_expect(REG_COUPLING_ENABLE, 32'h0, 32'hFFFF_FFFF, "COUPLING_ENABLE");

    // write-only registers read 0, read-only registers ignore writes
    reg_write(REG_ERROR_CLEAR, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR_CLEAR, 32'h0, 32'hFFFF_FFFF, "ERROR_CLEAR reads 0");
    reg_write(REG_COUNTER_CLEAR, 32'hFFFF_FFFF);
    reg_expect(REG_COUNTER_CLEAR, 32'h0, 32'hFFFF_FFFF, "COUNTER_CLEAR reads 0");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_ERROR_CODE + 4, 32'hFFFF_FFFF);
    reg_write(REG_BIN_COUNT + 16, 32'hFFFF_FFFF);
    reg_write(REG_BUSY_COUNT + 8, 32'hFFFF_FFFF);
    register_reset_values(0);

    // unmapped addresses, the registers of an engine past the last, and sizes other than 32 bits
    ahb_cancel_on_error = 1;
    unmapped = {32'h018, 32'h01C, REG_ERROR_CODE + 4 * ENGINES, 32'h030, 32'h03C, REG_BIN_COUNT + 8 * ENGINES,
                REG_BUSY_COUNT + 8 * ENGINES, 32'h060, 32'h100, 32'h7FC, 32'hFFC};
    foreach (unmapped[i]) begin
      reg_expect_error(0, unmapped[i], 3'd2, "unmapped read");
      reg_expect_error(1, unmapped[i], 3'd2, "unmapped write");
    end
    reg_expect_error(1, REG_ENGINE_ENABLE, 3'd0, "byte write");
    reg_expect_error(1, REG_COUPLING_ENABLE, 3'd1, "halfword write");
    reg_expect_error(0, REG_ID, 3'd1, "halfword read");
    reg_expect_error(0, REG_ENGINE_ENABLE, 3'd3, "doubleword read");
    reg_expect_error(1, REG_ENGINE_ENABLE, 3'd3, "doubleword write");
    reg_expect(REG_ENGINE_ENABLE, 32'(ALL_ENGINES), 32'hFFFF_FFFF, "ENGINE_ENABLE after refused writes");
    reg_expect(REG_COUPLING_ENABLE, 32'h0, 32'hFFFF_FFFF, "COUPLING_ENABLE after refused writes");
    reg_expect(32'hABCD_E000, ID_VALUE, 32'hFFFF_FFFF, "ID through address bits above 11");

    // incrementing burst with a BUSY cycle
    ids.push_back(ahb_post(0, REG_ID, 0, 0, 3'd2, HTRANS_NONSEQ, 3'd1));
    ids.push_back(ahb_post(0, REG_ENGINE_ENABLE, 0, 0, 3'd2, HTRANS_BUSY, 3'd1));
    ids.push_back(ahb_post(0, REG_ENGINE_ENABLE, 0, 0, 3'd2, HTRANS_SEQ, 3'd1));
    ids.push_back(ahb_post(0, REG_COUPLING_ENABLE, 0, 0, 3'd2, HTRANS_SEQ, 3'd1));
    ahb_wait_all();
    if (ahb_resp_of[ids[0]] !== OKAY || ahb_rdata_of[ids[0]] !== ID_VALUE ||
        ahb_resp_of[ids[2]] !== OKAY || ahb_rdata_of[ids[2]] !== 32'(ALL_ENGINES) ||
        ahb_resp_of[ids[3]] !== OKAY || ahb_rdata_of[ids[3]] !== 32'h0)
      fail("burst with a BUSY cycle read wrong values");

    // mixed traffic with and without IDLE cycles
    register_mix(60, 0);
    register_mix(60, 3);
    ahb_cancel_on_error = 0;

    // counters, first pass
    reg_write(REG_COUNTER_CLEAR, 32'(ALL_ENGINES));
    load_set("i_basic");
    queue_set(ALL_ENGINES);
    wait_done("i_basic, first pass");
    read_bins(bins_first, busy_first);
    for (int e = 0; e < ENGINES; e++) begin
      if (bins_first[e] == 0 || busy_first[e] == 0)
        fail($sformatf("engine %0d: BIN_COUNT %0d, BUSY_COUNT %0d after its slices", e, bins_first[e],
                       busy_first[e]));
      if (set_bins[e] >= 0 && bins_first[e] != set_bins[e])
        fail($sformatf("engine %0d: BIN_COUNT %0d, the case summary gives %0d bins", e, bins_first[e], set_bins[e]));
    end
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    reg_expect(REG_BIN_COUNT, 32'h0, 32'hFFFF_FFFF, "BIN_COUNT[0] after COUNTER_CLEAR");
    reg_expect(REG_BUSY_COUNT, 32'h0, 32'hFFFF_FFFF, "BUSY_COUNT[0] after COUNTER_CLEAR");
    reg_expect(REG_BIN_COUNT + 8, 32'(bins_first[1]), 32'hFFFF_FFFF, "BIN_COUNT[1] kept by COUNTER_CLEAR of engine 0");
    reg_expect(REG_BUSY_COUNT + 16, 32'(busy_first[2]), 32'hFFFF_FFFF, "BUSY_COUNT[2] kept by COUNTER_CLEAR of engine 0");

    // second pass with engine 0 cleared while it holds a slice and engine 1 disabled in mid-slice
    queue_set(ALL_ENGINES);
    for (int c = 0; c < set_command_start[1].size(); c++)
      queue_slice(1, c, 1);
    hold_mid_command(0);
    hold_mid_command(1);
    first_data_beats = int'(source_queue[0][0].remaining) - 65;
    seen_before = records_checked[2];
    wait_stopped(0);
    wait_stopped(1);
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    reg_write(REG_ENGINE_ENABLE, 32'(ALL_ENGINES) & ~32'h2);
    disable_state[1] = command_open[1] ? 1 : 2;
    if (!command_open[1])
      fail("engine 1 is not inside a command at its hold point");
    source_stop_left[0] = 0;
    source_stop_left[1] = 0;
    while (disable_state[1] != 2)
      @(negedge core_clk);
    while (descriptors_moved[1] != ends_received[1])
      @(negedge core_clk);
    core_cycles(400);
    reg_expect(REG_STATUS, 32'h0, 32'h2, "STATUS engine 1 idle while disabled");
    disable_state[1] = 0;
    reg_write(REG_ENGINE_ENABLE, 32'(ALL_ENGINES));

    // engine 2 cleared while it counts bins
    while (records_checked[2] == seen_before)
      @(negedge core_clk);
    clear_id = ahb_post(1, REG_COUNTER_CLEAR, 32'h4, 0);
    ahb_wait(clear_id);
    wait_done("i_basic, second pass");
    read_bins(bins_second, busy_second);
    if (bins_second[0] == 0 || bins_second[0] > bins_first[0] ||
        first_data_beats > 1 && bins_second[0] == bins_first[0])
      fail($sformatf("BIN_COUNT[0] %0d after a clear in mid-slice, a full pass is %0d", bins_second[0],
                     bins_first[0]));
    if (busy_second[0] == 0)
      fail("BUSY_COUNT[0] is 0 after a clear while engine 0 held a slice");
    if (bins_second[1] != 3 * bins_first[1])
      fail($sformatf("BIN_COUNT[1] %0d, expected %0d for three passes", bins_second[1], 3 * bins_first[1]));
    if (bins_second[2] > bins_first[2])
      fail($sformatf("BIN_COUNT[2] %0d after a clear in mid-pass, a full pass is %0d", bins_second[2],
                     bins_first[2]));
    check_error_registers();

    busy_while_held();
    check_error_registers();
  endtask

  // MAIN
  initial begin
    error_count = 0;
    checks_on = 0;
    reset_checks_on = 0;
    core_cycle = 0;
    core_edge_time = 0;
    fabric_edge_time = 0;
    set_epoch = 0;
    source_idle_percent = 0;
    source_bogus_percent = 0;
    source_junk = 1;
    sink_ready_percent = 100;
    sink_grant = 0;
    ref_mode = 1;
    stats_on = 0;
    enh_quiet = 0;
    model_suspension = 0;
    coupling_register = 0;
    core_reset_window = 0;
    progress = 0;
    idle_cycles = 0;
    core_rst_n_sampled = 0;
    enh_rst_n_sampled = 0;
    enh_iso_en_sampled = 0;
    core_up_cycles = 0;
    core_pulse_seen = 0;
    se_waiting = 0;
    ahb_address_busy = 0;
    ahb_data_busy = 0;
    ahb_idle_count = 0;
    ahb_error_first = 0;
    ahb_cancel_on_error = 0;
    ahb_next_id = 0;
    ahb_checks_on = 0;
    fabric_up_edges = 0;
    ahb_prev_hreadyout = 1;
    ahb_prev_hresp = 0;
    ahb_prev_idle = 0;
    for (int e = 0; e < ENGINES; e++) begin
      source_insist[e] = 0;
      source_one_command[e] = 0;
      source_stop_left[e] = 0;
      source_stop_order[e] = -1;
      descriptors_moved[e] = 0;
      ends_received[e] = 0;
      ends_offered[e] = 0;
      command_open[e] = 0;
      slice_open[e] = 0;
      slice_skip[e] = 0;
      records_checked[e] = 0;
      error_latched[e] = 0;
      disable_state[e] = 0;
      first_beat_cycle[e] = -1;
    end
    for (int k = 0; k < PAIRS; k++)
      pair_suspended[k] = 0;

    source_spacing = 0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    case_dir = ENGINES == 3 ? "tests/cases" : $sformatf("tests/cases_x%0d", ENGINES);
    void'($value$plusargs("cases=%s", case_dir));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;

    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    enh_rst_n = 1'b0;
    enh_iso_en = 1'b0;
    bs_valid = 1'b0;
    bs_engine = 3'd0;
    bs_last = 1'b0;
    bs_data = '0;
    se_ready = 1'b0;
    ref_in_data = '0;
    ref_in_ctrl = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd0;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    startup();
    $display("test %s, seed %0d, core period %0.3f ns, fabric clock phase %0.2f ns", test_name, seed, core_period_ns,
             fabric_phase_ns);
    case (test_name)
      "workload": run_workload();
      "basic": run_basic();
      "svc": run_svc();
      "errors": run_errors();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_enh": run_reset_enh();
      "power": run_power();
      "ahb": run_ahb();
      "slices": run_slices();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    for (int e = 0; e < ENGINES; e++)
      if (source_queue[e].size() != 0 || expect_queue[e].size() != 0 || slice_open[e])
        fail($sformatf("engine %0d: work left at the end of the run", e));
    $display("run ends at %0.1f ns after %0d core cycles", $realtime, core_cycle);
    end_run();
  end

endmodule
