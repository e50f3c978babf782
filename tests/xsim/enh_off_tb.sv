`timescale 1ns/1ps

module enh_off_tb;

  localparam real CORE_PERIOD = 1.122;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 4;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_RECORDS = 65536;
  localparam int WATCHDOG_CYCLES = 50000;
  localparam int BASE = 2;
  localparam int REPORTED = 5;
`ifdef CABAC_ENGINES
  localparam int ENGINES = `CABAC_ENGINES;
`else
  localparam int ENGINES = 3;
`endif
  localparam int CHAINS = 14 + 6 * (ENGINES - 2);

  // SHARED INPUTS
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         enh_rst_n = 1'b0;
  logic         enh_iso_en = 1'b1;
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

  // OUTPUTS OF BOTH COPIES
  typedef struct packed {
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
  } outputs_t;

  outputs_t off;         // partition outputs unknown
  outputs_t reference;   // partition outputs at the clamped value

  iwerne_cabac dut_off (
    .core_clk, .fabric_clk, .core_rst_n, .fabric_rst_n, .enh_rst_n, .enh_iso_en,
    .bs_valid, .bs_engine, .bs_last, .bs_data, .bs_ready (off.bs_ready),
    .se_valid (off.se_valid), .se_engine (off.se_engine), .se_last (off.se_last),
    .se_data (off.se_data), .se_ready,
    .ref_in_data, .ref_in_ctrl, .ref_out_data (off.ref_out_data), .ref_out_ctrl (off.ref_out_ctrl),
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hburst, .ahb_hprot,
    .ahb_hmastlock, .ahb_hwdata, .ahb_hready, .ahb_hrdata (off.ahb_hrdata),
    .ahb_hreadyout (off.ahb_hreadyout), .ahb_hresp (off.ahb_hresp),
    .scan_en, .test_mode, .scan_in, .scan_out (off.scan_out)
  );

  iwerne_cabac dut_reference (
    .core_clk, .fabric_clk, .core_rst_n, .fabric_rst_n, .enh_rst_n, .enh_iso_en,
    .bs_valid, .bs_engine, .bs_last, .bs_data, .bs_ready (reference.bs_ready),
    .se_valid (reference.se_valid), .se_engine (reference.se_engine), .se_last (reference.se_last),
    .se_data (reference.se_data), .se_ready,
    .ref_in_data, .ref_in_ctrl, .ref_out_data (reference.ref_out_data),
    .ref_out_ctrl (reference.ref_out_ctrl),
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hburst, .ahb_hprot,
    .ahb_hmastlock, .ahb_hwdata, .ahb_hready, .ahb_hrdata (reference.ahb_hrdata),
    .ahb_hreadyout (reference.ahb_hreadyout), .ahb_hresp (reference.ahb_hresp),
    .scan_en, .test_mode, .scan_in, .scan_out (reference.scan_out)
  );

  enh_off_flops flops ();

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = !fabric_clk;

  // The reference copy sees the UPF's clamp value on every output of the switched domain,
  // which is what the closed clamps pass on, so any difference between the copies is an
  // unknown that got past them.
  enh_domain domain ();

  initial begin
    domain.off_rail_off();
    domain.reference_clamped();
  end

  // CASE FILES
  logic [135:0] beat_lines [MAX_BEATS];
  logic [39:0]  record_lines [MAX_RECORDS];
  int           beat_index [BASE][$];
  logic [31:0]  expected [BASE][$];
  int           received [BASE];
  int           sent [BASE];

  task automatic load_case(string name);
    int line;
    for (line = 0; line < MAX_BEATS; line++) beat_lines[line] = 'x;
    for (line = 0; line < MAX_RECORDS; line++) record_lines[line] = 'x;
    $readmemh({name, ".in.hex"}, beat_lines);
    $readmemh({name, ".out.hex"}, record_lines);
    for (line = 0; line < MAX_BEATS && beat_lines[line][135:132] !== 4'hF; line++) begin
      if ($isunknown(beat_lines[line])) $fatal(1, "isolation: %s.in.hex has no end line", name);
      if (beat_lines[line][131:128] < BASE) beat_index[beat_lines[line][131:128]].push_back(line);
    end
    for (line = 0; line < MAX_RECORDS && record_lines[line][39:36] !== 4'hF; line++) begin
      if ($isunknown(record_lines[line])) $fatal(1, "isolation: %s.out.hex has no end line", name);
      if (record_lines[line][35:32] < BASE) begin
        if (record_lines[line][38:37] != 0) begin
          $fatal(1, "isolation: %s has records that are not compared; pick another case", name);
        end
        expected[record_lines[line][35:32]].push_back(record_lines[line][31:0]);
      end
    end
  endtask

  // CHECKS
  int cycle = 0;
  int output_faults = 0;
  int flop_faults = 0;
  int record_faults = 0;
  int unknown_controls = 0;

  // In functional use the scan outputs show the last flop of each chain, which may
  // rightly be unknown, so they are only compared between the copies.
  function automatic bit control_unknown(outputs_t value);
    return $isunknown({value.bs_ready, value.se_valid, value.se_engine, value.se_last,
                       value.ahb_hreadyout, value.ahb_hresp, value.ref_out_ctrl});
  endfunction

  function automatic string differing_outputs();
    string names;
    names = "";
    if (off.bs_ready !== reference.bs_ready) names = {names, " bs_ready"};
    if (off.se_valid !== reference.se_valid) names = {names, " se_valid"};
    if (off.se_engine !== reference.se_engine) names = {names, " se_engine"};
    if (off.se_last !== reference.se_last) names = {names, " se_last"};
    if (off.se_data !== reference.se_data) names = {names, " se_data"};
    if (off.ref_out_data !== reference.ref_out_data) names = {names, " ref_out_data"};
    if (off.ref_out_ctrl !== reference.ref_out_ctrl) names = {names, " ref_out_ctrl"};
    if (off.ahb_hrdata !== reference.ahb_hrdata) names = {names, " ahb_hrdata"};
    if (off.ahb_hreadyout !== reference.ahb_hreadyout) names = {names, " ahb_hreadyout"};
    if (off.ahb_hresp !== reference.ahb_hresp) names = {names, " ahb_hresp"};
    if (off.scan_out !== reference.scan_out) begin
      names = {names, $sformatf(" scan_out %b/%b", off.scan_out, reference.scan_out)};
    end
    return names;
  endfunction

  task automatic compare_copies();
    if (off !== reference) begin
      if (output_faults < REPORTED) $display("FAIL  cycle %0d: outputs differ:%s", cycle, differing_outputs());
      output_faults++;
    end
    if (control_unknown(off)) begin
      if (unknown_controls < REPORTED) begin
        $display("FAIL  cycle %0d: control outputs %b %b %b %b %b %b %b", cycle, off.bs_ready, off.se_valid,
                 off.se_engine, off.se_last, off.ahb_hreadyout, off.ahb_hresp, off.ref_out_ctrl);
      end
      unknown_controls++;
    end
    if (flops.off !== flops.reference) begin
      for (int flop = 0; flop < $size(flops.off); flop++) begin
        if (flops.off[flop] !== flops.reference[flop]) begin
          if (flop_faults < REPORTED) begin
            $display("FAIL  cycle %0d: flop %s is %b, %b with the clamped value", cycle, flops.names[flop],
                     flops.off[flop], flops.reference[flop]);
          end
          flop_faults++;
        end
      end
    end
  endtask

  task automatic take_records();
    logic [31:0] record;
    int engine;
    engine = off.se_engine;
    if (engine >= BASE) begin
      if (record_faults < REPORTED) $display("FAIL  cycle %0d: a beat of engine %0d", cycle, engine);
      record_faults++;
      return;
    end
    for (int slot = 0; slot < 4; slot++) begin
      record = off.se_data[32 * slot +: 32];
      if (record[31:26] == 0) continue;
      if (received[engine] >= expected[engine].size()) begin
        if (record_faults < REPORTED) $display("FAIL  engine %0d: record %h past the last", engine, record);
        record_faults++;
      end else if (record !== expected[engine][received[engine]]) begin
        if (record_faults < REPORTED) begin
          $display("FAIL  engine %0d record %0d: %h, expected %h", engine, received[engine], record,
                   expected[engine][received[engine]]);
        end
        record_faults++;
      end
      received[engine]++;
    end
  endtask

  // STIMULUS
  initial begin
    string case_name;
    bit offered;
    bit taken;
    int turn;
    int engine;
    int unknown_both;

    if (!$value$plusargs("case=%s", case_name)) $fatal(1, "isolation: no +case=PATH (without .in.hex)");
    load_case(case_name);
    for (engine = 0; engine < BASE; engine++) begin
      received[engine] = 0;
      sent[engine] = 0;
      if (beat_index[engine].size() == 0) $fatal(1, "isolation: %s has no beats for engine %0d", case_name, engine);
    end

    // DOMAIN OFF FROM POWER-UP
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    // DECODE ON THE BASE ENGINES
    // Beats are driven and records taken at the falling edge. bs_ready is a register that
    // does not wait for bs_valid, so an offer made there moves at the next rising edge.
    taken = 1'b0;
    turn = 0;
    while (received[0] < expected[0].size() || received[1] < expected[1].size()) begin
      @(negedge core_clk);
      cycle++;
      if (cycle > WATCHDOG_CYCLES) begin
        $display("FAIL  watchdog: engine 0 at %0d of %0d records, engine 1 at %0d of %0d", received[0],
                 expected[0].size(), received[1], expected[1].size());
        record_faults++;
        break;
      end
      compare_copies();
      if (taken) sent[bs_engine]++;

      offered = 1'b0;
      for (int step = 0; step < BASE && !offered; step++) begin
        engine = (turn + step) % BASE;
        if (sent[engine] < beat_index[engine].size() && off.bs_ready[engine] === 1'b1) begin
          bs_valid = 1'b1;
          bs_engine = 3'(engine);
          bs_data = beat_lines[beat_index[engine][sent[engine]]][127:0];
          bs_last = beat_lines[beat_index[engine][sent[engine]]][132];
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
      if (off.se_valid === 1'b1 && se_ready) take_records();
      ref_in_data = {8{$urandom()}};
      ref_in_ctrl = 16'($urandom());
    end

    // RESULT
    unknown_both = 0;
    for (int flop = 0; flop < $size(flops.off); flop++) begin
      if ($isunknown(flops.off[flop]) && $isunknown(flops.reference[flop])) unknown_both++;
    end
    $display("isolation: %0d cycles, engine 0 %0d of %0d records, engine 1 %0d of %0d", cycle,
             received[0], expected[0].size(), received[1], expected[1].size());
    $display("isolation: %0d cycles with differing outputs, %0d flop differences, %0d cycles with an unknown control output, %0d wrong records",
             output_faults, flop_faults, unknown_controls, record_faults);
    $display("isolation: %0d of %0d flops unknown in both copies at the end", unknown_both, $size(flops.off));
    if (output_faults + flop_faults + unknown_controls + record_faults != 0) begin
      $error("isolation: unknowns passed the clamps or the base engines went wrong");
    end
    $finish;
  end

endmodule
