// AHB-Lite slave on the fabric clock that passes each access to the core by a four-phase handshake.
module cabac_ahb_bridge #(
  parameter int START_WAIT = 6,   // fabric cycles to wait for the core after its reset
  parameter int SETTLE = 6        // fabric cycles for a dropped request to reach the core and back
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // handshake with the core
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        engaged,          // the core sees the request high or holds its acknowledge
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_not_ready,
  input  logic        core_reset_n      // core_rst_n at the port
);

  // SYNCHRONIZERS
  logic ack_seen;
  logic engaged_seen;
  logic core_held;

  cabac_sync2 u_ack_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  cabac_sync2 u_engaged_sync (
    .clk (clk),
    .d   (engaged),
    .q   (engaged_seen)
  );

  cabac_sync2 u_core_sync (
    .clk (clk),
    .d   (core_not_ready),
    .q   (core_held)
  );

  // core_rst_n as it was at the address phase is known in the second data
  // phase cycle, so an access that arrives while the core is in reset is
  // answered ERROR even though the handshake learns of the reset later.
  logic core_reset_seen_n;

  cabac_sync2 u_core_reset_sync (
    .clk (clk),
    .d   (core_reset_n),
    .q   (core_reset_seen_n)
  );

  // ADDRESS PHASE
  logic       address_phase;
  logic [9:0] phase_address;
  logic       phase_write;
  logic       phase_size_ok;

  assign address_phase = hsel && htrans[1] && hready;

  // Captured in reset too, for a transfer that starts just before the
  // reset synchronizer releases the bridge
  always_ff @(posedge clk) begin
    if (address_phase) begin
      phase_address <= haddr[11:2];
      phase_write <= hwrite;
      phase_size_ok <= hsize == 3'd2;
    end
  end

  // RESET AGE
  // The first two cycles of a fabric reset finish the response in
  // progress with ERROR. Later reset cycles drive the response from the
  // address phases taken in reset alone, which also clears an unknown
  // state at power-up. A transfer taken in reset waits two cycles for the
  // release before it is answered ERROR.
  // The age follows the synchronized reset, which is low for at least two
  // edges. A port pulse that no edge sees starts it too, and a transfer
  // taken at its first edge waits for the release in the same way. The
  // synchronized reset also stays low for two edges after the port rises,
  // so the master's first transfer after the release can be taken in
  // reset, and it is then held and served.
  logic reset_1;
  logic reset_2;
  logic reset_3;
  logic long_reset;
  logic phase_1;
  logic phase_2;
  logic phase_3;

  always_ff @(posedge clk) begin
    reset_1 <= !rst_n;
    reset_2 <= reset_1;
    reset_3 <= reset_2;
    phase_1 <= address_phase;
    phase_2 <= phase_1;
    phase_3 <= phase_2;
  end

  assign long_reset = !rst_n && reset_1 && reset_2;

  // DATA PHASE
  // The response state is the pair (hreadyout, hresp): 10 idle or done,
  // 00 busy, 01 first ERROR cycle, 11 second ERROR cycle.
  logic       busy;
  logic       start;
  logic       finish_ok;
  logic       finish_error;
  logic       handshake_idle;
  logic [2:0] core_wait;
  logic [2:0] settle;

  assign busy = !hreadyout && !hresp;

  // A request dropped before its acknowledge may still be on its way to the
  // core, so the next one waits until that has had time to come back.
  assign handshake_idle = !request && settle == 3'd0 && !ack_seen && !engaged_seen;

  always_comb begin
    start = 1'b0;
    finish_ok = 1'b0;
    finish_error = 1'b0;
    if (busy) begin
      if (!rst_n) begin
        finish_error = !(phase_1 && reset_1);
      end else if (phase_1) begin
        // wait for core_reset_seen_n of the address phase
      end else if (!request) begin
        if (!phase_size_ok || (phase_2 && !core_reset_seen_n)) begin
          finish_error = 1'b1;
        end else if (handshake_idle && !core_held) begin
          start = 1'b1;
        end else if (handshake_idle && core_wait == 3'(START_WAIT)) begin
          finish_error = 1'b1;
        end
      end else if (ack_seen) begin
        finish_ok = !response_error;
        finish_error = response_error;
      end else if (core_held && core_wait == 3'(START_WAIT)) begin
        finish_error = 1'b1;
      end
    end
  end

  // hsel, htrans and hready reach these two flops through a few gates.
  // The address phase three edges back may be that of the transfer whose
  // response the reset's first cycles have ended, so in a long reset it
  // counts only if it was taken in reset.
  always_ff @(posedge clk) begin
    if (long_reset) begin
      hreadyout <= !(address_phase || phase_1 || phase_2);
      hresp <= phase_2 || (phase_3 && reset_3);
    end else if (busy) begin
      hreadyout <= finish_ok;
      hresp <= finish_error;
    end else if (hresp && !hreadyout) begin
      hreadyout <= 1'b1;
    end else begin
      hreadyout <= !address_phase;
      hresp <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      core_wait <= '0;
      settle <= 3'(SETTLE);
      hrdata <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish_ok || finish_error) begin
        request <= 1'b0;
      end
      // A core reset that ends before a raised request reaches the core
      // holds core_held for only a few cycles, and the core then takes the
      // access. The request is given up only while core_held stays high,
      // which the core keeps until it has seen the request fall.
      if (busy && core_held && (request || handshake_idle)) begin
        core_wait <= core_wait + 3'd1;
      end else begin
        core_wait <= '0;
      end
      if (request && finish_error) begin
        settle <= 3'(SETTLE);
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      if (finish_ok) begin
        hrdata <= response_rdata;
      end
    end
  end

  // HELD REQUEST
  // Address, data and direction change only when a new request starts,
  // which waits until the core has seen the last one fall. They have no
  // reset and their gate does not open for it, so a fabric reset alone
  // can never change a write that the core may be taking.
  logic held_clk;

  cabac_clock_gate u_held_gate (
    .clk          (clk),
    .enable       (start),
    .reset_active (1'b0),
    .test_enable  (scan_en),
    .gated_clk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    request_address <= phase_address;
    request_write <= phase_write;
    request_wdata <= hwdata;
  end

endmodule
