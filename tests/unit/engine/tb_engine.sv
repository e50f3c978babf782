// Engine-level testbench: feeds each engine its own commands of a case set and checks its records.
module tb_engine;

  import cabac_pkg::*;

  localparam int PAIRS = ENH_ENGINES;
  localparam int COUNT = ENGINES;
  // Arrays of queues have four entries, because Verilator 5.046 mixes up the
  // queues of an array of three.
  localparam int SLOTS = 4;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_RECORDS = 65536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // CASE FILES
  logic [135:0] beats [MAX_BEATS];
  logic [39:0]  expected [MAX_RECORDS];
  string        set_name;
  string        case_dir;
  int           seed;
  int           credit_delay;

  typedef struct {
    logic [127:0] data;
    logic         last;
    logic         error;
  } beat_t;

  beat_t        queue [SLOTS][$];
  logic [39:0]  wanted [SLOTS][$];

  // ENGINES
  logic         in_valid [COUNT];
  logic [127:0] in_data [COUNT];
  logic         in_last [COUNT];
  logic         in_error [COUNT];
  logic         in_credit [COUNT];
  logic         rec_valid [COUNT];
  logic [31:0]  rec_data [COUNT];
  logic         rec_last [COUNT];
  logic         rec_credit [COUNT];
  logic         il_wr_valid [COUNT];
  logic [12:0]  il_wr_mb [COUNT];
  logic [63:0]  il_wr_data [COUNT];
  logic         il_start [COUNT];
  logic         il_au_start [COUNT];
  logic [7:0]   il_width [COUNT];
  logic         il_hold [COUNT];
  logic         il_rd_req [COUNT];
  logic [13:0]  il_rd_mb [COUNT];
  logic [13:0]  il_rd_release [COUNT];
  logic         il_rd_coupled [COUNT];
  logic         il_rd_ratio [COUNT];
  logic         il_rd_valid [COUNT];
  logic [63:0]  il_rd_data [COUNT];
  logic         busy [COUNT];
  logic         bin_pulse [COUNT];
  logic         error_valid [COUNT];
  logic [3:0]   error_code [COUNT];
  logic [7:0]   error_slice_id [COUNT];

  for (genvar e = 0; e < COUNT; e++) begin : g_engine
    cabac_engine #(
      .ENHANCED  (e >= BASE_ENGINES),
      .ENGINE_ID (e)
    ) u_engine (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .enable         (1'b1),
      .in_valid       (in_valid[e]),
      .in_data        (in_data[e]),
      .in_last        (in_last[e]),
      .in_error       (in_error[e]),
      .in_credit      (in_credit[e]),
      .rec_valid      (rec_valid[e]),
      .rec_data       (rec_data[e]),
      .rec_last       (rec_last[e]),
      .rec_credit     (rec_credit[e]),
      .il_wr_valid    (il_wr_valid[e]),
      .il_wr_mb       (il_wr_mb[e]),
      .il_wr_data     (il_wr_data[e]),
      .il_start       (il_start[e]),
      .il_au_start    (il_au_start[e]),
      .il_width       (il_width[e]),
      .il_hold        (il_hold[e]),
      .il_rd_req      (il_rd_req[e]),
      .il_rd_mb       (il_rd_mb[e]),
      .il_rd_release  (il_rd_release[e]),
      .il_rd_coupled  (il_rd_coupled[e]),
      .il_rd_ratio    (il_rd_ratio[e]),
      .il_rd_valid    (il_rd_valid[e]),
      .il_rd_data     (il_rd_data[e]),
      .busy           (busy[e]),
      .bin_pulse      (bin_pulse[e]),
      .error_valid    (error_valid[e]),
      .error_code     (error_code[e]),
      .error_slice_id (error_slice_id[e])
    );
  end

  // LOADING
  // Commands that the dispatcher would reject (END codes 1 to 4) are not
  // sent, and a command whose bs_last is early or late is cut as the
  // dispatcher cuts it, with in_error on the beat that ends it.
  task automatic load();
    beat_t command [$];
    int    slice_end [SLOTS][$];
    int    count [COUNT];
    int    needed;
    int    bytes;
    int    index;
    logic [39:0] record;

    $readmemh({case_dir, "/", set_name, ".in.hex"}, beats);
    $readmemh({case_dir, "/", set_name, ".out.hex"}, expected);

    for (int i = 0; i < MAX_RECORDS && expected[i][39:36] != 4'hF; i++) begin
      record = expected[i];
      index = int'(record[35:32]);
      if (record[31:26] != REC_EMPTY && index < COUNT) begin
        wanted[index].push_back(record);
      end
    end

    for (int e = 0; e < COUNT; e++) begin
      count[e] = 0;
      for (int i = 0; i < wanted[e].size(); i++) begin
        if (wanted[e][i][36]) begin
          slice_end[e].push_back(i);
        end
      end
    end

    for (int e = 0; e < COUNT; e++) begin
      index = 0;
      command.delete();
      for (int i = 0; i < MAX_BEATS && beats[i][135:132] != 4'hF; i++) begin
        if (int'(beats[i][131:128]) != e) begin
          continue;
        end
        command.push_back('{data: beats[i][127:0], last: beats[i][132], error: 1'b0});
        if (!beats[i][132]) begin
          continue;
        end

        // one whole command
        record = wanted[e][slice_end[e][index]];
        if (record[31:26] != REC_END) begin
          $fatal(1, "engine %0d: expected stream out of step at command %0d", e, index);
        end
        if (record[3:0] >= 4'd1 && record[3:0] <= 4'd4) begin
          wanted[e].delete(slice_end[e][index]);
          for (int k = index + 1; k < slice_end[e].size(); k++) begin
            slice_end[e][k]--;
          end
        end else begin
          bytes = int'(command[0].data[D_DATA_BYTES +: 20]);
          needed = 1 + IMAGE_BEATS + (bytes + 15) / 16;
          if (command.size() < needed) begin
            command[command.size() - 1].error = 1'b1;
          end else if (command.size() > needed) begin
            while (command.size() > needed) begin
              void'(command.pop_back());
            end
            command[needed - 1].last = 1'b1;
            command[needed - 1].error = 1'b1;
          end
          foreach (command[k]) begin
            queue[e].push_back(command[k]);
          end
        end
        index++;
        command.delete();
      end
    end
  endtask

  // BEAT SOURCES
  int in_credits [COUNT];

  for (genvar e = 0; e < COUNT; e++) begin : g_source
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_credits[e] <= (e >= BASE_ENGINES) ? ENH_IN_DEPTH : BASE_IN_DEPTH;
        in_valid[e] <= 1'b0;
      end else begin
        automatic int credits = in_credits[e] + int'(in_credit[e]);
        in_valid[e] <= 1'b0;
        if (queue[e].size() != 0 && credits > 0 && $urandom_range(0, 7) != 0) begin
          in_valid[e] <= 1'b1;
          in_data[e] <= queue[e][0].data;
          in_last[e] <= queue[e][0].last;
          in_error[e] <= queue[e][0].error;
          void'(queue[e].pop_front());
          credits--;
        end
        in_credits[e] <= credits;
      end
    end
  end

  // RECORD SINKS
  int  compared [COUNT];
  int  failures;
  int  credit_wait [SLOTS][$];

  for (genvar e = 0; e < COUNT; e++) begin : g_sink
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rec_credit[e] <= 1'b0;
      end else begin
        rec_credit[e] <= 1'b0;
        if (credit_wait[e].size() != 0 && credit_wait[e][0] <= 0) begin
          rec_credit[e] <= 1'b1;
          void'(credit_wait[e].pop_front());
        end
        foreach (credit_wait[e][k]) begin
          credit_wait[e][k]--;
        end
        if (rec_valid[e]) begin
          credit_wait[e].push_back($urandom_range(0, credit_delay));
          check_record(e, rec_data[e]);
        end
      end
    end
  end

  task automatic check_record(input int e, input logic [31:0] actual);
    logic [39:0] want;
    if (wanted[e].size() == 0) begin
      $error("engine %0d: unexpected record %08h", e, actual);
      failures++;
      return;
    end
    want = wanted[e][0];
    if (want[37]) begin
      // records of a corrupt or cut slice are not compared up to its END
      while (wanted[e].size() > 1 && wanted[e][0][37] && !wanted[e][0][36]) begin
        void'(wanted[e].pop_front());
      end
      want = wanted[e][0];
      if (actual[31:26] != REC_END) begin
        return;
      end
    end
    void'(wanted[e].pop_front());
    compared[e]++;
    if (want[38] && want[36]) begin
      if (actual[31:26] != REC_END || actual[3:0] == 4'd0) begin
        $error("engine %0d: record %0d is %08h, expected an END with an error", e, compared[e], actual);
        failures++;
      end
    end else if (actual != want[31:0]) begin
      $display("ERROR engine %0d: record %0d is %08h, expected %08h", e, compared[e], actual, want[31:0]);
      failures++;
    end
    if (failures > 20) begin
      $fatal(1, "too many mismatches");
    end
  endtask

  // INTER-LAYER STORES
  // One store per pair, kept per access unit so that the base engine can run
  // ahead of its enhancement engine.
  logic [63:0] store [PAIRS][4][8192];
  bit          written [PAIRS][4][8192];
  int          base_unit [PAIRS];
  int          enh_unit [PAIRS];
  bit          served [PAIRS];

  for (genvar e = 0; e < COUNT; e++) begin : g_hold
    assign il_hold[e] = 1'b0;
    if (e < BASE_ENGINES) begin : g_base
      assign il_rd_valid[e] = 1'b0;
      assign il_rd_data[e] = '0;
    end
  end

  for (genvar k = 0; k < PAIRS; k++) begin : g_store
    localparam int H = BASE_ENGINES + k;   // the pair's enhancement engine

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        base_unit[k] <= 0;
        enh_unit[k] <= 0;
        il_rd_valid[H] <= 1'b0;
        served[k] <= 1'b0;
      end else begin
        if (il_start[k] && il_au_start[k]) begin
          base_unit[k] <= base_unit[k] + 1;
          for (int a = 0; a < 8192; a++) begin
            written[k][(base_unit[k] + 1) % 4][a] <= 1'b0;
          end
        end
        if (il_wr_valid[k]) begin
          store[k][base_unit[k] % 4][il_wr_mb[k]] <= il_wr_data[k];
          written[k][base_unit[k] % 4][il_wr_mb[k]] <= 1'b1;
        end
        if (g_engine[H].u_engine.slice_start && g_engine[H].u_engine.descriptor[D_AU_START]
            && g_engine[H].u_engine.descriptor[D_COUPLED]) begin
          enh_unit[k] <= enh_unit[k] + 1;
        end
        il_rd_valid[H] <= 1'b0;
        if (trace && il_rd_req[H] && !served[k]) begin
          $display("IL %0d wants %0d unit %0d written %0d", k, il_rd_mb[H], enh_unit[k] % 4,
                   written[k][enh_unit[k] % 4][il_rd_mb[H][12:0]]);
        end
        if (trace && il_wr_valid[k]) begin
          $display("IL %0d write %0d unit %0d", k, il_wr_mb[k], base_unit[k] % 4);
        end
        if (!il_rd_req[H]) begin
          served[k] <= 1'b0;
        end else if (!served[k] && il_rd_coupled[H] && written[k][enh_unit[k] % 4][il_rd_mb[H][12:0]]) begin
          il_rd_valid[H] <= 1'b1;
          il_rd_data[H] <= store[k][enh_unit[k] % 4][il_rd_mb[H][12:0]];
          served[k] <= 1'b1;
        end
      end
    end
  end

  // KNOWN OUTPUTS
  for (genvar e = 0; e < COUNT; e++) begin : g_known
    always_ff @(posedge clk) begin
      if (rst_n && $isunknown({in_credit[e], rec_valid[e], il_wr_valid[e], il_start[e], il_rd_req[e],
                                busy[e], bin_pulse[e], error_valid[e]})) begin
        $error("engine %0d: a control output is unknown", e);
        failures++;
      end
    end
  end

  // BIN TRACE
  bit trace;

  for (genvar e = 0; e < COUNT; e++) begin : g_trace
    always_ff @(posedge clk) begin
      if (trace && g_engine[e].u_engine.bin_valid) begin
        $display("BIN %0d %0d %0d %0d", e, g_engine[e].u_engine.req_kind, g_engine[e].u_engine.req_addr,
                 g_engine[e].u_engine.bin_value);
      end
    end
  end

  // CYCLE PROFILE
  longint profile [COUNT][32];
  longint stalls [COUNT][3];
  longint missed [COUNT][128];

  for (genvar e = 0; e < COUNT; e++) begin : g_profile
    always_ff @(posedge clk) begin
      if (rst_n && bin_count[e] != 0 && g_engine[e].u_engine.u_parser.active) begin
        if (g_engine[e].u_engine.u_parser.cur.step != 5'd4) begin
          profile[e][g_engine[e].u_engine.u_parser.cur.step]++;
        end else if (!g_engine[e].u_engine.req_valid) begin
          stalls[e][0]++;
        end else if (!g_engine[e].u_engine.bin_valid) begin
          stalls[e][1]++;
          missed[e][g_engine[e].u_engine.req_addr[9:3]]++;
        end else begin
          stalls[e][2]++;
        end
      end
    end
  end

  // THROUGHPUT
  longint first_bin [COUNT];
  longint last_bin [COUNT];
  longint bin_count [COUNT];
  longint cycle;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    for (int e = 0; e < COUNT; e++) begin
      if (bin_pulse[e]) begin
        if (bin_count[e] == 0) begin
          first_bin[e] <= cycle;
        end
        last_bin[e] <= cycle;
        bin_count[e] <= bin_count[e] + 1;
      end
    end
  end

  // RUN
  initial begin
    int remaining;
    longint worst;
    if (!$value$plusargs("set=%s", set_name)) begin
      set_name = "i_basic";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("credit_delay=%d", credit_delay)) begin
      credit_delay = 2;
    end
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    failures = 0;
    cycle = 0;
    for (int e = 0; e < COUNT; e++) begin
      compared[e] = 0;
      bin_count[e] = 0;
      first_bin[e] = 0;
      last_bin[e] = 0;
    end
    load();
    remaining = 0;
    for (int e = 0; e < COUNT; e++) begin
      remaining += queue[e].size();
    end
    if (remaining == 0) begin
      $fatal(1, "set %s: no commands in %s", set_name, case_dir);
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    for (int t = 0; t < 2000000; t++) begin
      @(posedge clk);
      remaining = 0;
      for (int e = 0; e < COUNT; e++) begin
        remaining += wanted[e].size() + queue[e].size();
      end
      if (remaining == 0) begin
        break;
      end
    end
    repeat (20) @(posedge clk);

    worst = 0;
    for (int e = 0; e < COUNT; e++) begin
      if (wanted[e].size() != 0) begin
        $error("engine %0d: %0d records missing, next %010h", e, wanted[e].size(), wanted[e][0]);
        failures++;
      end
      if (bin_count[e] != 0) begin
        $display("engine %0d: %0d records, %0d bins, %0d cycles from first to last bin, %0d cycles per kbin",
                 e, compared[e], bin_count[e], last_bin[e] - first_bin[e] + 1,
                 (last_bin[e] - first_bin[e] + 1) * 1000 / bin_count[e]);
        if ((last_bin[e] - first_bin[e] + 1) * 1000 / bin_count[e] > worst) begin
          worst = (last_bin[e] - first_bin[e] + 1) * 1000 / bin_count[e];
        end
      end
    end
    if ($test$plusargs("profile")) begin
      for (int e = 0; e < COUNT; e++) begin
        $write("engine %0d: bins %0d, no request %0d, bin pipe stall %0d, %0d decoding cycles per kbin; steps", e,
               stalls[e][2], stalls[e][0], stalls[e][1],
               (stalls[e][0] + stalls[e][1] + stalls[e][2] + profile[e][3] + profile[e][5] + profile[e][6] + profile[e][7]
                + profile[e][10] + profile[e][11] + profile[e][12] + profile[e][13] + profile[e][14] + profile[e][16]
                + profile[e][17]) * 1000 / (stalls[e][2] + 1));
        for (int k = 0; k < 32; k++) begin
          if (profile[e][k] != 0) begin
            $write(" %0d:%0d", k, profile[e][k]);
          end
        end
        $write("\n  stalls by word:");
        for (int k = 0; k < 128; k++) begin
          if (missed[e][k] != 0) begin
            $write(" %0d:%0d", k, missed[e][k]);
          end
        end
        $write("\n");
      end
    end
    $display("set %s: worst engine %0d cycles per kbin", set_name, worst);
    if (failures != 0) begin
      $fatal(1, "set %s: %0d failures", set_name, failures);
    end
    $display("set %s: PASS", set_name);
    $finish;
  end

endmodule
