// Isolation clamp that forces signals leaving the switched domain to 0.
module cabac_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] signal_in,
  input  logic             clamp_n,     // 0 forces every bit to 0
  output logic [WIDTH-1:0] signal_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    (* dont_touch = "true" *)
    AND2x2_ASAP7_75t_R u_and (
      .A (signal_in[i]),
      .B (clamp_n),
      .Y (signal_out[i])
    );
  end

endmodule
