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

  // In test mode the port drives the reset directly so that capture can control it.
  // The multiplexer is built from kit cells, because synthesis otherwise folds the port
  // into a redundant term beside the settled flop, and the raw reset then reaches the
  // functional logic in the netlist although test_mode is 0.
  logic test_mode_n;

  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  (* dont_touch = "true" *)
  AO22x1_ASAP7_75t_R u_test_mux (
    .A1 (test_mode),
    .A2 (async_rst_n),
    .B1 (test_mode_n),
    .B2 (settled),
    .Y  (sync_rst_n)
  );

endmodule
