// Register file on the core clock, reached from the AHB bridge by a four-phase handshake.
module cabac_regs
  import cabac_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // handshake with the bridge
  input  logic                        request,
  input  logic [9:0]                  request_address,
  input  logic                        request_write,
  input  logic [31:0]                 request_wdata,
  output logic                        acknowledge,
  output logic                        engaged,
  output logic [31:0]                 response_rdata,
  output logic                        response_error,
  output logic                        not_ready,

  // control
  output logic [ENGINES-1:0]          engine_enable,
  output logic [ENH_ENGINES-1:0]      coupling_enable,

  // status
  input  logic [ENGINES-1:0]          busy,
  input  logic [ENGINES-1:0]          bin_pulse,
  input  logic [ENGINES-1:0]          error_valid,
  input  logic [ENGINES-1:0][3:0]     error_code,
  input  logic [ENGINES-1:0][7:0]     error_slice_id,
  input  logic [ENH_ENGINES-1:0]      suspended,
  input  logic [ENGINES-1:0]          held,
  input  logic                        enh_down
);

  localparam logic [31:0] BLOCK_ID = 32'h4341_4201;

  // word addresses
  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_ENGINE_ENABLE = 10'h001;
  localparam logic [9:0] A_COUPLING_ENABLE = 10'h002;
  localparam logic [9:0] A_STATUS = 10'h003;
  localparam logic [9:0] A_ERROR_CLEAR = 10'h004;
  localparam logic [9:0] A_COUNTER_CLEAR = 10'h005;
  localparam logic [9:0] A_ERROR_CODE = 10'h008;    // + e
  localparam logic [9:0] A_COUNTERS = 10'h010;      // + 2e bins, + 2e + 1 busy cycles

  // HANDSHAKE
  // After a core reset a request that is already high is ignored until it
  // has been seen low, so an access cut by the reset is never repeated.
  logic request_seen;
  logic armed;
  logic access;

  cabac_sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign access = armed && request_seen && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      not_ready <= 1'b1;
      acknowledge <= 1'b0;
      engaged <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
        not_ready <= 1'b0;
      end
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
      engaged <= request_seen;
    end
  end

  // DECODE
  logic       write_access;
  logic       hit_engine_enable;
  logic       hit_coupling_enable;
  logic       hit_error_clear;
  logic       hit_counter_clear;
  logic       address_valid;
  logic [31:0] read_value;

  assign write_access = access && request_write;
  assign hit_engine_enable = request_address == A_ENGINE_ENABLE;
  assign hit_coupling_enable = request_address == A_COUPLING_ENABLE;
  assign hit_error_clear = request_address == A_ERROR_CLEAR;
  assign hit_counter_clear = request_address == A_COUNTER_CLEAR;

  logic [ENGINES-1:0]       error_pending;
  logic [ENGINES-1:0][15:0] error_register;
  logic [31:0]              bin_count [ENGINES];
  logic [31:0]              busy_count [ENGINES];

  always_comb begin
    address_valid = 1'b1;
    read_value = '0;
    if (request_address == A_ID) begin
      read_value = BLOCK_ID;
    end else if (hit_engine_enable) begin
      read_value = 32'(engine_enable);
    end else if (hit_coupling_enable) begin
      read_value = 32'(coupling_enable);
    end else if (request_address == A_STATUS) begin
      read_value[ENGINES-1:0] = busy;
      read_value[4 +: ENGINES] = error_pending;
      read_value[8 +: ENH_ENGINES] = suspended;
      read_value[10] = enh_down;
      read_value[12 +: ENGINES] = held;
    end else if (!hit_error_clear && !hit_counter_clear) begin
      address_valid = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        if (request_address == A_ERROR_CODE + 10'(e)) begin
          read_value = 32'(error_register[e]);
          address_valid = 1'b1;
        end
        if (request_address == A_COUNTERS + 10'(2 * e)) begin
          read_value = bin_count[e];
          address_valid = 1'b1;
        end
        if (request_address == A_COUNTERS + 10'(2 * e + 1)) begin
          read_value = busy_count[e];
          address_valid = 1'b1;
        end
      end
    end
  end

  // The response has no reset. A core reset can fall while the acknowledge
  // is still on its way through the bridge's synchronizer, and the bridge
  // then takes the response after it, so the response holds until the next access.
  always_ff @(posedge clk) begin
    if (access) begin
      response_rdata <= read_value;
      response_error <= !address_valid;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_enable <= '1;
      coupling_enable <= '0;
    end else if (write_access) begin
      if (hit_engine_enable) begin
        engine_enable <= request_wdata[ENGINES-1:0];
      end
      if (hit_coupling_enable) begin
        coupling_enable <= request_wdata[ENH_ENGINES-1:0];
      end
    end
  end

  // ERRORS
  // An error in the same cycle as its clear is recorded.
  for (genvar e = 0; e < ENGINES; e++) begin : g_error
    logic clear;

    assign clear = write_access && hit_error_clear && request_wdata[e];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        error_pending[e] <= 1'b0;
        error_register[e] <= '0;
      end else if (error_valid[e] && (!error_pending[e] || clear)) begin
        error_pending[e] <= 1'b1;
        error_register[e] <= {error_slice_id[e], 4'd0, error_code[e]};
      end else if (clear) begin
        error_pending[e] <= 1'b0;
        error_register[e] <= '0;
      end
    end
  end

  // COUNTERS
  // A clear applies to the value before the increment of its own cycle.
  for (genvar e = 0; e < ENGINES; e++) begin : g_counter
    logic clear;
    logic bin_clk;
    logic busy_clk;

    assign clear = write_access && hit_counter_clear && request_wdata[e];

    cabac_clock_gate u_bin_gate (
      .clk          (clk),
      .enable       (bin_pulse[e] || clear),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (bin_clk)
    );

    cabac_clock_gate u_busy_gate (
      .clk          (clk),
      .enable       (busy[e] || clear),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (busy_clk)
    );

    logic [31:0] bin_q;
    logic [31:0] busy_q;

    always_ff @(posedge bin_clk) begin
      if (!rst_n) begin
        bin_q <= '0;
      end else begin
        bin_q <= (clear ? 32'd0 : bin_q) + 32'(bin_pulse[e]);
      end
    end

    always_ff @(posedge busy_clk) begin
      if (!rst_n) begin
        busy_q <= '0;
      end else begin
        busy_q <= (clear ? 32'd0 : busy_q) + 32'(busy[e]);
      end
    end

    assign bin_count[e] = bin_q;
    assign busy_count[e] = busy_q;
  end

endmodule
