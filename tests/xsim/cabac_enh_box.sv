// Black box of the switched partition, whose outputs the bench forces from the UPF.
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

endmodule
