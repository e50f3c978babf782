// Iwerne-CABAC top level: the CABAC engines behind one bitstream port and one syntax-element port.
module iwerne_cabac
  import cabac_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     fabric_clk,
  input  logic                     core_rst_n,
  input  logic                     fabric_rst_n,
  input  logic                     enh_rst_n,
  input  logic                     enh_iso_en,

  // bitstream in
  input  logic                     bs_valid,
  input  logic [2:0]               bs_engine,
  input  logic                     bs_last,
  input  logic [127:0]             bs_data,
  output logic [ENGINES-1:0]       bs_ready,

  // syntax elements out
  output logic                     se_valid,
  output logic [2:0]               se_engine,
  output logic                     se_last,
  output logic [127:0]             se_data,
  input  logic                     se_ready,

  // reference-pixel bus
  input  logic [255:0]             ref_in_data,
  input  logic [15:0]              ref_in_ctrl,
  output logic [255:0]             ref_out_data,
  output logic [15:0]              ref_out_ctrl,

  // AHB-Lite slave
  input  logic                     ahb_hsel,
  input  logic [31:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [2:0]               ahb_hburst,
  input  logic [3:0]               ahb_hprot,
  input  logic                     ahb_hmastlock,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,

  // test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int BASE = BASE_ENGINES;
  localparam int PAIRS = ENH_ENGINES;

  // RESETS
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  cabac_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_sync_n)
  );

  cabac_reset_sync u_fabric_reset (
    .clk         (fabric_clk),
    .async_rst_n (fabric_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (fabric_rst_sync_n)
  );

  // ENHANCEMENT DOMAIN CONTROL
  // The partition is held in reset while enh_rst_n is low, while the core
  // is in reset and while the domain is isolated, so the always-on side
  // and the partition restart their credits together.
  logic enh_run;
  logic enh_stop;

  assign enh_stop = !enh_rst_n || enh_iso_en;

  always_ff @(posedge core_clk) begin
    enh_run <= core_rst_sync_n && !enh_stop;
  end

  // The clamp enable comes from the port through gates only, never
  // through a scan flop, so shift data cannot close the clamps.
  logic test_mode_n;
  logic enh_clamp_n;

  (* dont_touch = "true" *)
  INVx2_ASAP7_75t_R u_clamp_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  (* dont_touch = "true" *)
  NAND2x2_ASAP7_75t_R u_clamp_nand (
    .A (enh_iso_en),
    .B (test_mode_n),
    .Y (enh_clamp_n)
  );

  // REGISTERS
  logic [ENGINES-1:0]      engine_enable;
  logic [PAIRS-1:0]        coupling_enable;
  logic [ENGINES-1:0]      engine_busy;
  logic [ENGINES-1:0]      engine_bins;
  logic [ENGINES-1:0]      error_valid;
  logic [ENGINES-1:0][3:0] error_code;
  logic [ENGINES-1:0][7:0] error_slice_id;
  logic [PAIRS-1:0]        suspended;
  logic [ENGINES-1:0]      cmd_held;
  logic [ENGINES-1:0]      engine_run;

  // An engine also runs while it holds a command that was taken before its
  // enable fell, so every command taken is finished before STATUS shows it idle.
  assign engine_run = engine_enable | cmd_held;

  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        engaged;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_not_ready;

  cabac_ahb_bridge u_bridge (
    .clk             (fabric_clk),
    .rst_n           (fabric_rst_sync_n),
    .scan_en         (scan_en),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hrdata          (ahb_hrdata),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .engaged         (engaged),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .core_not_ready  (core_not_ready),
    .core_reset_n    (core_rst_n)
  );

  cabac_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .engaged         (engaged),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .not_ready       (core_not_ready),
    .engine_enable   (engine_enable),
    .coupling_enable (coupling_enable),
    .busy            (engine_busy),
    .bin_pulse       (engine_bins),
    .error_valid     (error_valid),
    .error_code      (error_code),
    .error_slice_id  (error_slice_id),
    .suspended       (suspended),
    .held            (cmd_held),
    .enh_down        (!enh_run)
  );

  // DISPATCHER
  logic [BASE-1:0]         beat_valid;
  logic [BASE-1:0][127:0]  beat_data;
  logic [BASE-1:0]         beat_last;
  logic [BASE-1:0]         beat_error;
  logic [PAIRS-1:0]        north_valid;
  logic [127:0]            north_data;
  logic                    north_last;
  logic                    north_error;
  logic [ENGINES-1:0]      in_credit;
  logic [ENGINES-1:0]      cmd_push;
  logic [ENGINES-1:0]      cmd_forwarded;
  logic [ENGINES-1:0][3:0] cmd_code;
  logic [ENGINES-1:0][7:0] cmd_slice_id;
  logic [ENGINES-1:0]      cmd_retire;
  logic [ENGINES-1:0]      rec_clear;
  logic [PAIRS-1:0]        base_au_begin;
  logic [PAIRS-1:0]        coupling_on;

  cabac_dispatch u_dispatch (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .bs_valid        (bs_valid),
    .bs_engine       (bs_engine),
    .bs_last         (bs_last),
    .bs_data         (bs_data),
    .bs_ready        (bs_ready),
    .engine_enable   (engine_enable),
    .coupling_enable (coupling_enable),
    .enh_stop        (enh_stop),
    .enh_run         (enh_run),
    .rec_clear       (rec_clear),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_error      (beat_error),
    .north_valid     (north_valid),
    .north_data      (north_data),
    .north_last      (north_last),
    .north_error     (north_error),
    .in_credit       (in_credit),
    .cmd_push        (cmd_push),
    .cmd_forwarded   (cmd_forwarded),
    .cmd_held        (cmd_held),
    .cmd_code        (cmd_code),
    .cmd_slice_id    (cmd_slice_id),
    .cmd_retire      (cmd_retire),
    .base_au_begin   (base_au_begin),
    .suspended       (suspended),
    .coupling_on     (coupling_on)
  );

  // PACKER
  logic [ENGINES-1:0]       rec_valid;
  logic [ENGINES-1:0][31:0] rec_data;
  logic [ENGINES-1:0]       rec_last;
  logic [ENGINES-1:0]       rec_credit;

  cabac_packer u_packer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_last       (rec_last),
    .rec_credit     (rec_credit),
    .cmd_push       (cmd_push),
    .cmd_forwarded  (cmd_forwarded),
    .cmd_code       (cmd_code),
    .cmd_slice_id   (cmd_slice_id),
    .cmd_retire     (cmd_retire),
    .enh_run        (enh_run),
    .rec_clear      (rec_clear),
    .error_valid    (error_valid),
    .error_code     (error_code),
    .error_slice_id (error_slice_id),
    .se_valid       (se_valid),
    .se_engine      (se_engine),
    .se_last        (se_last),
    .se_data        (se_data),
    .se_ready       (se_ready)
  );

  // BASE ENGINES
  logic [PAIRS-1:0]        base_wr_valid;
  logic [PAIRS-1:0][12:0]  base_wr_mb;
  logic [PAIRS-1:0][63:0]  base_wr_data;
  logic [PAIRS-1:0]        base_start;
  logic [PAIRS-1:0]        base_au_start;
  logic [PAIRS-1:0][7:0]   base_width;
  logic [PAIRS-1:0]        base_hold;

  logic [BASE-1:0]        base_in_credit;
  logic [BASE-1:0]        base_busy;
  logic [BASE-1:0]        base_bins;
  logic [BASE-1:0]        base_rec_valid;
  logic [BASE-1:0][31:0]  base_rec_data;
  logic [BASE-1:0]        base_rec_last;

  for (genvar e = 0; e < BASE; e++) begin : g_base
    logic        wr_valid;
    logic [12:0] wr_mb;
    logic [63:0] wr_data;
    logic        start;
    logic        au_start;
    logic [7:0]  width;
    logic        hold;
    logic        out_valid;
    logic [31:0] out_data;
    logic        out_last;

    cabac_engine #(
      .ENHANCED  (0),
      .ENGINE_ID (e)
    ) u_engine (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .scan_en        (scan_en),
      .enable         (engine_run[e]),
      .in_valid       (beat_valid[e]),
      .in_data        (beat_data[e]),
      .in_last        (beat_last[e]),
      .in_error       (beat_error[e]),
      .in_credit      (base_in_credit[e]),
      .rec_valid      (out_valid),
      .rec_data       (out_data),
      .rec_last       (out_last),
      .rec_credit     (rec_credit[e]),
      .il_wr_valid    (wr_valid),
      .il_wr_mb       (wr_mb),
      .il_wr_data     (wr_data),
      .il_start       (start),
      .il_au_start    (au_start),
      .il_width       (width),
      .il_hold        (hold),
      .il_rd_req      (),
      .il_rd_mb       (),
      .il_rd_release  (),
      .il_rd_coupled  (),
      .il_rd_ratio    (),
      .il_rd_valid    (1'b0),
      .il_rd_data     (64'd0),
      .busy           (base_busy[e]),
      .bin_pulse      (base_bins[e]),
      .error_valid    (),
      .error_code     (),
      .error_slice_id ()
    );

    // Records land on a flop next to the packer
    logic        land_valid;
    logic        land_last;
    logic [31:0] land_data;

    always_ff @(posedge core_clk) begin
      if (!core_rst_sync_n) begin
        land_valid <= 1'b0;
        land_last <= 1'b0;
      end else begin
        land_valid <= out_valid;
        land_last <= out_last;
      end
    end

    always_ff @(posedge core_clk) begin
      if (out_valid) begin
        land_data <= out_data;
      end
    end

    assign base_rec_valid[e] = land_valid;
    assign base_rec_last[e] = land_last;
    assign base_rec_data[e] = land_data;

    if (e < PAIRS) begin : g_coupled
      assign base_wr_valid[e] = wr_valid;
      assign base_wr_mb[e] = wr_mb;
      assign base_wr_data[e] = wr_data;
      assign base_start[e] = start;
      assign base_au_start[e] = au_start;
      assign base_width[e] = width;
      assign hold = base_hold[e];
      assign base_au_begin[e] = start && au_start;
    end else begin : g_alone
      assign hold = 1'b0;
    end
  end

  // NORTH STAGE TO THE PARTITION
  // Base records for the inter-layer stores get one register stage on
  // their way north, and the partition lands them again.
  logic [PAIRS-1:0]        north_wr_valid;
  logic [PAIRS-1:0][12:0]  north_wr_mb;
  logic [PAIRS-1:0][63:0]  north_wr_data;
  logic [PAIRS-1:0]        north_start;
  logic [PAIRS-1:0]        north_au_start;
  logic [PAIRS-1:0][7:0]   north_width;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      north_wr_valid <= '0;
      north_start <= '0;
      north_au_start <= '0;
    end else begin
      north_wr_valid <= base_wr_valid;
      north_start <= base_start;
      north_au_start <= base_au_start;
    end
  end

  for (genvar k = 0; k < PAIRS; k++) begin : g_north
    logic record_clk;

    cabac_clock_gate u_gate (
      .clk          (core_clk),
      .enable       (base_wr_valid[k] || base_start[k]),
      .reset_active (!core_rst_sync_n),
      .test_enable  (scan_en),
      .gated_clk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
      north_wr_mb[k] <= base_wr_mb[k];
      north_wr_data[k] <= base_wr_data[k];
      north_width[k] <= base_width[k];
    end
  end

  // ENHANCEMENT PARTITION
  logic [PAIRS-1:0]           enh_in_credit;
  logic [PAIRS-1:0]           enh_rec_valid;
  logic [PAIRS-1:0][31:0]     enh_rec_data;
  logic [PAIRS-1:0]           enh_rec_last;
  logic [PAIRS-1:0]           enh_hold;
  logic [PAIRS-1:0]           enh_busy;
  logic [PAIRS-1:0]           enh_bins;
  logic [ENH_SCAN_CHAINS-1:0] enh_scan_out;

  cabac_enh u_enh (
    .core_clk        (core_clk),
    .rst_n           (enh_run),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[SCAN_CHAINS-1 -: ENH_SCAN_CHAINS]),
    .scan_out        (enh_scan_out),
    .engine_enable   (engine_run[ENGINES-1:BASE]),
    .coupling_enable (coupling_on),
    .in_valid        (north_valid),
    .in_data         (north_data),
    .in_last         (north_last),
    .in_error        (north_error),
    .in_credit       (enh_in_credit),
    .rec_valid       (enh_rec_valid),
    .rec_data        (enh_rec_data),
    .rec_last        (enh_rec_last),
    .rec_credit      (rec_credit[ENGINES-1:BASE]),
    .il_wr_valid     (north_wr_valid),
    .il_wr_mb        (north_wr_mb),
    .il_wr_data      (north_wr_data),
    .il_start        (north_start),
    .il_au_start     (north_au_start),
    .il_width        (north_width),
    .il_hold         (enh_hold),
    .busy            (enh_busy),
    .bin_pulse       (enh_bins)
  );

  // ISOLATION CLAMPS
  logic [PAIRS-1:0]           iso_in_credit;
  logic [PAIRS-1:0]           iso_rec_valid;
  logic [PAIRS-1:0][31:0]     iso_rec_data;
  logic [PAIRS-1:0]           iso_rec_last;
  logic [PAIRS-1:0]           iso_hold;
  logic [PAIRS-1:0]           iso_busy;
  logic [PAIRS-1:0]           iso_bins;
  logic [ENH_SCAN_CHAINS-1:0] iso_scan_out;

  cabac_iso_clamp #(.WIDTH(PAIRS)) u_clamp_in_credit (
    .signal_in (enh_in_credit), .clamp_n (enh_clamp_n), .signal_out (iso_in_credit));
  cabac_iso_clamp #(.WIDTH(PAIRS)) u_clamp_rec_valid (
    .signal_in (enh_rec_valid), .clamp_n (enh_clamp_n), .signal_out (iso_rec_valid));
  cabac_iso_clamp #(.WIDTH(32 * PAIRS)) u_clamp_rec_data (
    .signal_in (enh_rec_data), .clamp_n (enh_clamp_n), .signal_out (iso_rec_data));
  cabac_iso_clamp #(.WIDTH(PAIRS)) u_clamp_rec_last (
    .signal_in (enh_rec_last), .clamp_n (enh_clamp_n), .signal_out (iso_rec_last));
  cabac_iso_clamp #(.WIDTH(PAIRS)) u_clamp_hold (
    .signal_in (enh_hold), .clamp_n (enh_clamp_n), .signal_out (iso_hold));
  cabac_iso_clamp #(.WIDTH(PAIRS)) u_clamp_busy (
    .signal_in (enh_busy), .clamp_n (enh_clamp_n), .signal_out (iso_busy));
  cabac_iso_clamp #(.WIDTH(PAIRS)) u_clamp_bins (
    .signal_in (enh_bins), .clamp_n (enh_clamp_n), .signal_out (iso_bins));
  cabac_iso_clamp #(.WIDTH(ENH_SCAN_CHAINS)) u_clamp_scan_out (
    .signal_in (enh_scan_out), .clamp_n (enh_clamp_n), .signal_out (iso_scan_out));

  // LANDING FLOPS
  // Everything from the partition lands on an always-on flop that is
  // cleared while the domain is down, so nothing sent before a domain
  // reset arrives after it.
  logic [PAIRS-1:0]       land_in_credit;
  logic [PAIRS-1:0]       land_rec_valid;
  logic [PAIRS-1:0][31:0] land_rec_data;
  logic [PAIRS-1:0]       land_rec_last;
  logic [PAIRS-1:0]       land_busy;
  logic [PAIRS-1:0]       land_bins;

  always_ff @(posedge core_clk) begin
    if (!enh_run) begin
      land_in_credit <= '0;
      land_rec_valid <= '0;
      land_rec_last <= '0;
      base_hold <= '0;
      land_busy <= '0;
      land_bins <= '0;
    end else begin
      land_in_credit <= iso_in_credit;
      land_rec_valid <= iso_rec_valid;
      land_rec_last <= iso_rec_last;
      base_hold <= iso_hold;
      land_busy <= iso_busy;
      land_bins <= iso_bins;
    end
  end

  for (genvar k = 0; k < PAIRS; k++) begin : g_landing
    always_ff @(posedge core_clk) begin
      if (iso_rec_valid[k]) begin
        land_rec_data[k] <= iso_rec_data[k];
      end
    end
  end

  assign in_credit = {land_in_credit, base_in_credit};
  assign rec_valid = {land_rec_valid, base_rec_valid};
  assign rec_data = {land_rec_data, base_rec_data};
  assign rec_last = {land_rec_last, base_rec_last};
  assign engine_busy = {land_busy, base_busy};
  assign engine_bins = {land_bins, base_bins};

  // AHB attributes that change nothing
  logic unused_ahb;

  assign unused_ahb = ^{ahb_hburst, ahb_hprot, ahb_hmastlock};

  // REFERENCE BUS
  cabac_refbus_pipe u_refbus (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .in_data  (ref_in_data),
    .in_ctrl  (ref_in_ctrl),
    .out_data (ref_out_data),
    .out_ctrl (ref_out_ctrl)
  );

  // SCAN
  // The always-on and fabric chains are stitched after synthesis.
  assign scan_out = {iso_scan_out, (SCAN_CHAINS - ENH_SCAN_CHAINS)'(0)};

endmodule
