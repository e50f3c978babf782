// Enhancement partition: the enhancement engines with their inter-layer stores, on the switched rail.
module cabac_enh
  import cabac_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [ENH_SCAN_CHAINS-1:0]  scan_in,
  output logic [ENH_SCAN_CHAINS-1:0]  scan_out,
  input  logic [ENH_ENGINES-1:0]      engine_enable,
  input  logic [ENH_ENGINES-1:0]      coupling_enable,
  input  logic [ENH_ENGINES-1:0]      in_valid,
  input  logic [127:0]                in_data,
  input  logic                        in_last,
  input  logic                        in_error,
  output logic [ENH_ENGINES-1:0]      in_credit,
  output logic [ENH_ENGINES-1:0]      rec_valid,
  output logic [32*ENH_ENGINES-1:0]   rec_data,
  output logic [ENH_ENGINES-1:0]      rec_last,
  input  logic [ENH_ENGINES-1:0]      rec_credit,
  input  logic [ENH_ENGINES-1:0]      il_wr_valid,
  input  logic [13*ENH_ENGINES-1:0]   il_wr_mb,
  input  logic [64*ENH_ENGINES-1:0]   il_wr_data,
  input  logic [ENH_ENGINES-1:0]      il_start,
  input  logic [ENH_ENGINES-1:0]      il_au_start,
  input  logic [8*ENH_ENGINES-1:0]    il_width,
  output logic [ENH_ENGINES-1:0]      il_hold,
  output logic [ENH_ENGINES-1:0]      busy,
  output logic [ENH_ENGINES-1:0]      bin_pulse
);

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // INPUT FLOPS
  logic [ENH_ENGINES-1:0] enable_q;
  logic [ENH_ENGINES-1:0] coupling_q;
  logic [ENH_ENGINES-1:0] in_valid_q;
  logic                   in_last_q;
  logic                   in_error_q;
  logic [127:0]           in_data_q;
  logic [ENH_ENGINES-1:0] rec_credit_q;
  logic [ENH_ENGINES-1:0] wr_valid_q;
  logic [ENH_ENGINES-1:0] start_q;
  logic [ENH_ENGINES-1:0] au_start_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      coupling_q <= '0;
      in_valid_q <= '0;
      in_last_q <= 1'b0;
      in_error_q <= 1'b0;
      rec_credit_q <= '0;
      wr_valid_q <= '0;
      start_q <= '0;
      au_start_q <= '0;
    end else begin
      enable_q <= engine_enable;
      coupling_q <= coupling_enable;
      in_valid_q <= in_valid;
      in_last_q <= in_last;
      in_error_q <= in_error;
      rec_credit_q <= rec_credit;
      wr_valid_q <= il_wr_valid;
      start_q <= il_start;
      au_start_q <= il_au_start;
    end
  end

  logic beat_clk;

  cabac_clock_gate u_beat_gate (
    .clk          (core_clk),
    .enable       (in_valid != '0),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gated_clk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    in_data_q <= in_data;
  end

  // ENGINES AND STORES
  logic [ENH_ENGINES-1:0]       hold;
  logic [ENH_ENGINES-1:0]       credit_out;
  logic [ENH_ENGINES-1:0]       rec_valid_out;
  logic [ENH_ENGINES-1:0][31:0] rec_data_out;
  logic [ENH_ENGINES-1:0]       rec_last_out;
  logic [ENH_ENGINES-1:0]       busy_out;
  logic [ENH_ENGINES-1:0]       bin_out;

  for (genvar k = 0; k < ENH_ENGINES; k++) begin : g_pair
    // landed base record of pair k
    logic        record_clk;
    logic [12:0] wr_mb_q;
    logic [63:0] wr_data_q;
    logic [7:0]  width_q;

    cabac_clock_gate u_record_gate (
      .clk          (core_clk),
      .enable       (il_wr_valid[k] || il_start[k]),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
      wr_mb_q <= il_wr_mb[13*k +: 13];
      wr_data_q <= il_wr_data[64*k +: 64];
      width_q <= il_width[8*k +: 8];
    end

    logic        rd_req;
    logic [13:0] rd_mb;
    logic [13:0] rd_release;
    logic        rd_coupled;
    logic        rd_ratio;
    logic        rd_valid;
    logic [63:0] rd_data;

    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic [63:0] ram_write_data;
    logic [63:0] ram_read_data;

    cabac_engine #(
      .ENHANCED  (1),
      .ENGINE_ID (BASE_ENGINES + k)
    ) u_engine (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .enable         (enable_q[k]),
      .in_valid       (in_valid_q[k]),
      .in_data        (in_data_q),
      .in_last        (in_last_q),
      .in_error       (in_error_q),
      .in_credit      (credit_out[k]),
      .rec_valid      (rec_valid_out[k]),
      .rec_data       (rec_data_out[k]),
      .rec_last       (rec_last_out[k]),
      .rec_credit     (rec_credit_q[k]),
      .il_wr_valid    (),
      .il_wr_mb       (),
      .il_wr_data     (),
      .il_start       (),
      .il_au_start    (),
      .il_width       (),
      .il_hold        (1'b0),
      .il_rd_req      (rd_req),
      .il_rd_mb       (rd_mb),
      .il_rd_release  (rd_release),
      .il_rd_coupled  (rd_coupled),
      .il_rd_ratio    (rd_ratio),
      .il_rd_valid    (rd_valid),
      .il_rd_data     (rd_data),
      .busy           (busy_out[k]),
      .bin_pulse      (bin_out[k]),
      .error_valid    (),
      .error_code     (),
      .error_slice_id ()
    );

    cabac_il_ctrl u_il_ctrl (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .coupling_on    (coupling_q[k]),
      .base_write     (wr_valid_q[k]),
      .base_mb        (wr_mb_q),
      .base_data      (wr_data_q),
      .base_start     (start_q[k]),
      .base_au_start  (au_start_q[k]),
      .base_width     (width_q),
      .base_hold      (hold[k]),
      .enh_request    (rd_req),
      .enh_mb         (rd_mb),
      .enh_release    (rd_release),
      .enh_coupled    (rd_coupled),
      .enh_ratio      (rd_ratio),
      .enh_valid      (rd_valid),
      .enh_data       (rd_data),
      .ram_enable     (ram_enable),
      .ram_write      (ram_write),
      .ram_address    (ram_address),
      .ram_write_data (ram_write_data),
      .ram_read_data  (ram_read_data)
    );

    cabac_il_ram u_il_ram (
      .clk        (core_clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data)
    );
  end

  // OUTPUT FLOPS
  // Every output leaves from a flop whose reset value is the idle value.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_credit <= '0;
      rec_valid <= '0;
      rec_data <= '0;
      rec_last <= '0;
      il_hold <= '0;
      busy <= '0;
      bin_pulse <= '0;
    end else begin
      in_credit <= credit_out;
      rec_valid <= rec_valid_out;
      rec_data <= rec_data_out;
      rec_last <= rec_last_out;
      il_hold <= hold;
      busy <= busy_out;
      bin_pulse <= bin_out;
    end
  end

endmodule
