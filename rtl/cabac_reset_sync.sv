// Reset synchronizer with asynchronous assertion and synchronous release.
module cabac_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage;
  logic settled;

  // These two flops are the only ones in the block with an asynchronous
  // reset. They are kept off the scan chains.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 1'b0;
      settled <= 1'b0;
    end else begin
      stage <= 1'b1;
      settled <= stage;
    end
  end

  // In test mode the port drives the reset directly so that capture can control it
  assign sync_rst_n = test_mode ? async_rst_n : settled;

endmodule
