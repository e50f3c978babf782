`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.122;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int RESET_CYCLES = 20;
  localparam int ENH_LAG_CYCLES = 4;        // enh_rst_n stays low 24 cycles, above the 16 after the rail is good
  localparam int CHECK_CYCLES = 200;
`ifdef CABAC_ENGINES
  localparam int ENGINES = `CABAC_ENGINES;
`else
  localparam int ENGINES = 3;
`endif
  localparam int CHAINS = 14 + 6 * (ENGINES - 2);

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
  logic [ENGINES-1:0] bs_ready;
  logic         se_valid;
  logic [2:0]   se_engine;
  logic         se_last;
  logic [127:0] se_data;
  logic         se_ready = 1'b1;
  logic [255:0] ref_in_data = '0;
  logic [15:0]  ref_in_ctrl = '0;
  logic [255:0] ref_out_data;
  logic [15:0]  ref_out_ctrl;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic         ahb_hmastlock = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  iwerne_cabac dut (.*);

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = !fabric_clk;

  // CONTROL OUTPUTS
  typedef struct packed {
    logic [ENGINES-1:0] bs_ready;
    logic        se_valid;
    logic        se_last;
    logic [2:0]  se_engine;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [15:0] ref_out_ctrl;
    logic [CHAINS-1:0] scan_out;
  } controls_t;

  controls_t controls;

  assign controls = '{bs_ready, se_valid, se_last, se_engine, ahb_hreadyout, ahb_hresp, ref_out_ctrl, scan_out};

  function automatic string unknown_names(controls_t value);
    string names;
    names = "";
    if ($isunknown(value.bs_ready)) names = {names, " bs_ready"};
    if ($isunknown(value.se_valid)) names = {names, " se_valid"};
    if ($isunknown(value.se_last)) names = {names, " se_last"};
    if ($isunknown(value.se_engine)) names = {names, " se_engine"};
    if ($isunknown(value.ahb_hreadyout)) names = {names, " ahb_hreadyout"};
    if ($isunknown(value.ahb_hresp)) names = {names, " ahb_hresp"};
    if ($isunknown(value.ref_out_ctrl)) names = {names, " ref_out_ctrl"};
    if ($isunknown(value.scan_out)) names = {names, " scan_out"};
    return names;
  endfunction

  int unknown_cycles = 0;
  int checked_cycles = 0;

  initial begin
    // POWER-UP
    // Every register and memory starts unknown. The enhancement rail comes up with its
    // reset held low, and the core and fabric resets are released together.
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (ENH_LAG_CYCLES) @(posedge core_clk);
    #0.2;
    enh_rst_n = 1'b1;

    // AFTER RESET
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      checked_cycles++;
      if ($isunknown(controls)) begin
        if (unknown_cycles < 5) begin
          $display("FAIL  %0.3f ns: unknown%s", $realtime, unknown_names(controls));
        end
        unknown_cycles++;
      end
    end

    $display("reset: %0d cycles after reset, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (unknown_cycles != 0) begin
      $error("reset: control outputs unknown after reset");
    end
    $finish;
  end

endmodule
