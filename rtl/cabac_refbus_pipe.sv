// Two-stage pipeline of the reference-pixel bus from the west edge to the east edge.
module cabac_refbus_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] in_data,
  input  logic [15:0]  in_ctrl,
  output logic [255:0] out_data,
  output logic [15:0]  out_ctrl
);

  logic [255:0] west_data;   // stage A, placed at the west edge
  logic [15:0]  west_ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_data <= '0;
      west_ctrl <= '0;
      out_data <= '0;
      out_ctrl <= '0;
    end else begin
      west_data <= in_data;
      west_ctrl <= in_ctrl;
      out_data <= west_data;
      out_ctrl <= west_ctrl;
    end
  end

endmodule
