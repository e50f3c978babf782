`timescale 1ns/1ps

module power_sequence_tb;

  localparam real CORE_PERIOD = 1.122;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 4;
  localparam int ENH_RESET_CYCLES = 20;      // at least 16 after the rail is good
  localparam int STEP_CYCLES = 2;
  localparam int MIN_OFF_CYCLES = 300;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_RECORDS = 65536;
  localparam int WATCHDOG_CYCLES = 60000;
`ifdef CABAC_ENGINES
  localparam int ENGINES = `CABAC_ENGINES;
`else
  localparam int ENGINES = 3;
`endif
  localparam int ENH = 2;                               // enhancement engine of pair 0, cut in mid-slice
  localparam int PAIRS = ENGINES - ENH;                 // pair k: base engine k, enhancement engine 2 + k
  localparam int COUPLED_BASE = 0;
  localparam int REPORTED = 5;
  localparam logic [5:0] KIND_END = 6'h14;
  localparam int CHAINS = 14 + 6 * PAIRS;
  localparam logic [CHAINS-1:0] DOMAIN_CHAINS = ~CHAINS'(16'h3FFF);   // scan_out[CHAINS-1:14]
  localparam logic [31:0] PAIR_BITS = (32'd1 << PAIRS) - 1;
  localparam logic [31:0] REG_COUPLING_ENABLE = 32'h008;
  localparam logic [31:0] REG_STATUS = 32'h00C;

  // PORTS
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         enh_rst_n = 1'b0;
  logic         enh_iso_en = 1'b0;
  logic         bs_valid = 1'b0;
  logic [2:0]   bs_engine = '0;
  logic         bs_last = 1'b0;
  logic [127:0] bs_data = '0;
  logic         se_ready = 1'b0;
  logic [255:0] ref_in_data = '0;
  logic [15:0]  ref_in_ctrl = '0;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic         ahb_hmastlock = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [ENGINES-1:0] bs_ready;
  logic         se_valid;
  logic [2:0]   se_engine;
  logic         se_last;
  logic [127:0] se_data;
  logic [255:0] ref_out_data;
  logic [15:0]  ref_out_ctrl;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [CHAINS-1:0] scan_out;

  iwerne_cabac dut (.*);

  power_sequence_flops flops ();
  enh_domain domain ();

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = !fabric_clk;

  // CASE FILES
  // Each engine's beats and records are split into slices; a coupled slice with au_start
  // opens the next access unit of its engine.
  logic [135:0] beat_lines [MAX_BEATS];
  logic [39:0]  record_lines [MAX_RECORDS];
  int           beats [ENGINES][$];
  int           slice_first_beat [ENGINES][$];
  int           slice_unit [ENGINES][$];
  logic [7:0]   slice_id [ENGINES][$];
  logic [31:0]  expected [ENGINES][$];
  int           slice_first_record [ENGINES][$];

  task automatic load_case(string name);
    int line;
    int engine;
    int units [ENGINES];
    logic [127:0] descriptor;
    for (line = 0; line < MAX_BEATS; line++) beat_lines[line] = 'x;
    for (line = 0; line < MAX_RECORDS; line++) record_lines[line] = 'x;
    $readmemh({name, ".in.hex"}, beat_lines);
    $readmemh({name, ".out.hex"}, record_lines);
    units = '{default: -1};
    for (line = 0; line < MAX_BEATS && beat_lines[line][135:132] !== 4'hF; line++) begin
      if ($isunknown(beat_lines[line])) $fatal(1, "power: %s.in.hex has no end line", name);
      engine = beat_lines[line][131:128];
      if (beat_lines[line][133]) begin
        descriptor = beat_lines[line][127:0];
        if (descriptor[65] && descriptor[104] || units[engine] < 0) units[engine]++;
        slice_first_beat[engine].push_back(beats[engine].size());
        slice_unit[engine].push_back(units[engine]);
        slice_id[engine].push_back(descriptor[119:112]);
      end
      beats[engine].push_back(line);
    end
    for (engine = 0; engine < ENGINES; engine++) slice_first_record[engine].push_back(0);
    for (line = 0; line < MAX_RECORDS && record_lines[line][39:36] !== 4'hF; line++) begin
      if ($isunknown(record_lines[line])) $fatal(1, "power: %s.out.hex has no end line", name);
      if (record_lines[line][38:37] != 0) $fatal(1, "power: %s has records that are not compared", name);
      engine = record_lines[line][35:32];
      expected[engine].push_back(record_lines[line][31:0]);
      if (record_lines[line][36]) slice_first_record[engine].push_back(expected[engine].size());
    end
  endtask

  // Beats and records up to the end of an access unit of an engine.
  function automatic int beats_through(int engine, int unit);
    for (int slice = 0; slice < slice_unit[engine].size(); slice++)
      if (slice_unit[engine][slice] > unit) return slice_first_beat[engine][slice];
    return beats[engine].size();
  endfunction

  function automatic int slices_through(int engine, int unit);
    int count;
    count = 0;
    for (int slice = 0; slice < slice_unit[engine].size(); slice++) if (slice_unit[engine][slice] <= unit) count++;
    return count;
  endfunction

  // CHECKS
  string phase = "reset";
  int cycle = 0;
  int phase_cycles [string];
  int phase_unknown [string];
  string phase_names [4] = '{"on", "off", "power-up", "after"};
  int unknown_flops = 0;
  int unknown_outputs = 0;
  int record_faults = 0;
  int records_checked = 0;
  bit checking = 0;

  // Records expected of each engine, as indices into expected[]; an aborted slice may end
  // early with END status 7.
  int next_record [ENGINES];
  int record_limit [ENGINES];
  int received [ENGINES];
  // Engine 2 must be cut; another enhancement engine may finish its slice before the rail goes off.
  int abort_slice [ENGINES];
  int abort_records [ENGINES];
  bit abort_seen [ENGINES];

  function automatic int slice_of(int engine, int index);
    for (int slice = 1; slice < slice_first_record[engine].size(); slice++)
      if (index < slice_first_record[engine][slice]) return slice - 1;
    return -1;
  endfunction

  task automatic watch();
    logic [CHAINS-1:0] chains;
    if (!checking) return;
    phase_cycles[phase]++;
    if ($isunknown(flops.dut)) begin
      if (unknown_flops < REPORTED) begin
        int shown;
        shown = 0;
        for (int flop = 0; flop < $size(flops.dut) && shown < 3; flop++) begin
          if ($isunknown(flops.dut[flop])) begin
            $display("FAIL  cycle %0d (%s): always-on flop %s is %b", cycle, phase, flops.names[flop],
                     flops.dut[flop]);
            shown++;
          end
        end
      end
      unknown_flops++;
      phase_unknown[phase]++;
    end
    // Once the clamps open, the partition's chains show flops that need no reset.
    chains = enh_iso_en === 1'b1 ? scan_out : scan_out & ~DOMAIN_CHAINS;
    if ($isunknown({bs_ready, se_valid, se_engine, se_last, se_data, ref_out_data, ref_out_ctrl, ahb_hrdata,
                    ahb_hreadyout, ahb_hresp, chains})) begin
      if (unknown_outputs < REPORTED) begin
        $display("FAIL  cycle %0d (%s): unknown output bs_ready %b se_valid %b se_engine %b se_last %b hreadyout %b hresp %b scan_out %b%s%s%s",
                 cycle, phase, bs_ready, se_valid, se_engine, se_last, ahb_hreadyout, ahb_hresp, scan_out,
                 $isunknown(se_data) ? " se_data" : "", $isunknown(ref_out_data) ? " ref_out_data" : "",
                 $isunknown(ahb_hrdata) ? " ahb_hrdata" : "");
      end
      unknown_outputs++;
    end
  endtask

  task automatic record_fault(string text);
    if (record_faults < REPORTED) $display("FAIL  cycle %0d (%s): %s", cycle, phase, text);
    record_faults++;
  endtask

  task automatic take_records();
    logic [31:0] record;
    int engine;
    int slice;
    engine = se_engine;
    if (engine >= ENGINES) begin
      record_fault($sformatf("a beat of engine %0d", engine));
      return;
    end
    for (int position = 0; position < 4; position++) begin
      record = se_data[32 * position +: 32];
      if (record[31:26] == 0) continue;
      records_checked++;
      received[engine]++;
      if (next_record[engine] >= record_limit[engine]) begin
        record_fault($sformatf("engine %0d: record %h past the last expected", engine, record));
        continue;
      end
      slice = slice_of(engine, next_record[engine]);
      if (engine >= ENH && slice == abort_slice[engine] && record[31:26] == KIND_END && record[3:0] == 4'd7) begin
        if (record[15:8] != slice_id[engine][slice] || record[25:16] != 0)
          record_fault($sformatf("engine %0d: abort END %h of slice %h", engine, record, slice_id[engine][slice]));
        abort_seen[engine] = 1;
        abort_records[engine] = next_record[engine] - slice_first_record[engine][slice];
        next_record[engine] = slice_first_record[engine][slice + 1];
        continue;
      end
      if (record !== expected[engine][next_record[engine]]) begin
        record_fault($sformatf("engine %0d record %0d: %h, expected %h", engine, next_record[engine], record,
                               expected[engine][next_record[engine]]));
      end
      if (engine == ENH && slice == abort_slice[engine] && record[31:26] == KIND_END)
        record_fault($sformatf("engine 2: slice %h ended with status %0d, not aborted", slice_id[engine][slice],
                               record[3:0]));
      next_record[engine]++;
    end
  endtask

  // AHB
  task automatic ahb_access(logic write, logic [31:0] address, logic [31:0] data, output logic [31:0] read);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    read = ahb_hrdata;
    if (ahb_hresp !== 1'b0) record_fault($sformatf("AHB access to %h answered ERROR", address));
  endtask

  // SOURCE AND SINK
  int  sent [ENGINES];
  int  beat_limit [ENGINES];
  bit  taken = 0;
  int  turn = 0;
  bit  hold_enh_descriptor = 0;

  task automatic cycle_step();
    bit offered;
    int engine;
    @(negedge core_clk);
    cycle++;
    watch();
    if (taken) sent[bs_engine]++;
    offered = 1'b0;
    for (int step = 0; step < ENGINES && !offered; step++) begin
      engine = (turn + step) % ENGINES;
      if (sent[engine] < beat_limit[engine] && bs_ready[engine] === 1'b1
          && !(engine >= ENH && hold_enh_descriptor && beat_lines[beats[engine][sent[engine]]][133])) begin
        bs_valid = 1'b1;
        bs_engine = 3'(engine);
        bs_data = beat_lines[beats[engine][sent[engine]]][127:0];
        bs_last = beat_lines[beats[engine][sent[engine]]][132];
        offered = 1'b1;
        turn = engine + 1;
      end
    end
    if (!offered) begin
      bs_valid = 1'b0;
      bs_last = 1'b0;
    end
    taken = offered;
    se_ready = $urandom_range(3) != 0;
    if (se_valid === 1'b1 && se_ready) take_records();
    ref_in_data = {8{$urandom()}};
    ref_in_ctrl = 16'($urandom());
    if (cycle > WATCHDOG_CYCLES) begin
      $display("FAIL  watchdog in %s: engines at%s records", phase, progress_text());
      finish();
    end
  endtask

  function automatic string progress_text();
    string text;
    text = "";
    for (int engine = 0; engine < ENGINES; engine++)
      text = {text, $sformatf(" %0d/%0d", next_record[engine], record_limit[engine])};
    return text;
  endfunction

  // Base engines of a pair and enhancement engines decode access unit by access unit.
  function automatic bit paired(int engine);
    return engine < PAIRS || engine >= ENH;
  endfunction

  function automatic bit engines_done(int first, int last);
    for (int engine = first; engine <= last; engine++)
      if (next_record[engine] < record_limit[engine]) return 0;
    return 1;
  endfunction

  // RESULT
  task automatic finish();
    int total;
    string received_text;
    received_text = "";
    total = 0;
    foreach (phase_cycles[name]) total += phase_cycles[name];
    $display("power: %0d cycles checked: %0d with the domain on, %0d off, %0d in its power-up reset, %0d after",
             total, phase_cycles["on"], phase_cycles["off"], phase_cycles["power-up"], phase_cycles["after"]);
    for (int engine = 0; engine < ENGINES; engine++)
      received_text = {received_text, $sformatf(" %0d", received[engine])};
    $display("power: %0d records checked, from each engine%s; at each engine's records expected%s",
             records_checked, received_text, progress_text());
    for (int engine = ENH; engine < ENGINES; engine++)
      $display("power: slice %0d of engine %0d %s", abort_slice[engine], engine,
               abort_seen[engine] ? $sformatf("aborted after %0d records", abort_records[engine])
                                  : engine == ENH ? "not aborted, no END 7 seen" : "decoded before the rail went off");
    $display("power: cycles with an unknown always-on flop: %0d on, %0d off, %0d in the power-up reset, %0d after",
             phase_unknown["on"], phase_unknown["off"], phase_unknown["power-up"], phase_unknown["after"]);
    $display("power: %0d cycles with an unknown always-on flop, %0d with an unknown output, %0d wrong records",
             unknown_flops, unknown_outputs, record_faults + !abort_seen[ENH]);
    if (unknown_flops + unknown_outputs + record_faults != 0 || !abort_seen[ENH])
      $error("power: the power sequence went wrong");
    $finish;
  endtask

  function automatic bit others_begun();
    for (int engine = ENH + 1; engine < ENGINES; engine++)
      if (next_record[engine] <= slice_first_record[engine][abort_slice[engine]])
        return 0;
    return 1;
  endfunction

  // SEQUENCE
  initial begin
    string case_name;
    logic [31:0] status;
    int late;
    int unit_after;
    int off_start;

    foreach (phase_names[index]) begin
      phase_cycles[phase_names[index]] = 0;
      phase_unknown[phase_names[index]] = 0;
    end
    domain.dut_clear_memories();
    if (!$value$plusargs("case=%s", case_name)) $fatal(1, "power: no +case=PATH (without .in.hex)");
    late = $test$plusargs("isolation_late");
    load_case(case_name);
    for (int engine = 0; engine < ENGINES; engine++) begin
      sent[engine] = 0;
      next_record[engine] = 0;
      received[engine] = 0;
      abort_slice[engine] = -1;
      abort_records[engine] = 0;
      abort_seen[engine] = 0;
    end
    for (int k = 0; k < PAIRS; k++)
      if (slices_through(ENH + k, 0) == 0 || slices_through(ENH + k, 1) == slices_through(ENH + k, 0)
          || slices_through(k, 1) == slices_through(k, 0))
        $fatal(1, "power: %s needs two coupled access units on engines %0d and %0d", case_name, k, ENH + k);

    // RESET, DOMAIN ON
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #0.2;
    enh_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    ahb_access(1'b1, REG_COUPLING_ENABLE, PAIR_BITS, status);
    checking = 1;
    phase = "on";

    // FIRST ACCESS UNIT
    // The engines of each pair get their first access unit, and a base engine without a pair all its
    // slices. The rail goes off halfway through engine 2's last slice of the unit, once every other
    // enhancement engine has begun its own.
    for (int engine = 0; engine < ENGINES; engine++) begin
      beat_limit[engine] = paired(engine) ? beats_through(engine, 0) : beats[engine].size();
      record_limit[engine] = slice_first_record[engine][paired(engine) ? slices_through(engine, 0)
                                                                       : slice_unit[engine].size()];
    end
    for (int engine = ENH; engine < ENGINES; engine++)
      abort_slice[engine] = slices_through(engine, 0) - 1;
    while (next_record[ENH] < (slice_first_record[ENH][abort_slice[ENH]]
                               + slice_first_record[ENH][abort_slice[ENH] + 1]) / 2 || !others_begun())
      cycle_step();

    // POWER-DOWN IN MID-SLICE
    if (sent[ENH] >= beats_through(ENH, 0)) $display("note  the aborted slice's command was taken in full");
    if (!late) begin
      enh_iso_en = 1'b1;
      repeat (STEP_CYCLES) cycle_step();
    end
    enh_rst_n = 1'b0;
    repeat (STEP_CYCLES) cycle_step();
    phase = "off";
    domain.dut_rail_off();
    if (late) begin
      repeat (STEP_CYCLES) cycle_step();
      enh_iso_en = 1'b1;
    end
    off_start = cycle;
    fork
      while (!engines_done(0, ENH - 1) || cycle - off_start < MIN_OFF_CYCLES) cycle_step();
      begin
        repeat (20) @(posedge fabric_clk);
        ahb_access(1'b0, REG_STATUS, 32'h0, status);
        if (status[10] !== 1'b1 || status[8 +: PAIRS] !== PAIR_BITS[PAIRS-1:0])
          record_fault($sformatf("STATUS %h while the domain is off, bit 10 and the pairs' bits from 8 should be set",
                                 status));
      end
    join
    while (!engines_done(ENH, ENGINES - 1)) cycle_step();

    // POWER-UP
    phase = "power-up";
    domain.dut_rail_on();
    domain.dut_lose_state();
    repeat (ENH_RESET_CYCLES) cycle_step();
    enh_iso_en = 1'b0;
    repeat (STEP_CYCLES) cycle_step();
    enh_rst_n = 1'b1;
    phase = "after";

    // SECOND ACCESS UNIT
    // The rest of the aborted command is dropped. The enhancement descriptors wait until
    // the base slice that ends the suspension has been taken.
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (paired(engine)) begin
        beat_limit[engine] = beats_through(engine, 1);
        record_limit[engine] = slice_first_record[engine][slices_through(engine, 1)];
      end
    end
    hold_enh_descriptor = 1;
    for (int k = 0; k < PAIRS; k++) begin
      unit_after = beats_through(k, 0);
      while (sent[k] <= unit_after) cycle_step();
    end
    repeat (16) cycle_step();
    hold_enh_descriptor = 0;
    while (!engines_done(0, ENGINES - 1)) cycle_step();
    repeat (100) cycle_step();
    finish();
  end

endmodule
