// Clock gate wrapper around the kit's integrated clock-gating cell.
module cabac_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,   // 1 while the gated flops' domain is in reset
  input  logic test_enable,
  output logic gated_clk
);

  // The domain's reset opens the gate so that gated flops see their
  // synchronous reset.
  logic open;

  assign open = enable | reset_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
