`timescale 1ns/1ps

// Unit testbench of the AHB bridge and the register file across the two clocks.
module ahb_regs_tb;
  import cabac_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #0.561 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

  logic core_sync_n;
  logic fabric_sync_n;

  cabac_reset_sync u_core_reset (
    .clk (core_clk), .async_rst_n (core_rst_n), .test_mode (1'b0), .sync_rst_n (core_sync_n));
  cabac_reset_sync u_fabric_reset (
    .clk (fabric_clk), .async_rst_n (fabric_rst_n), .test_mode (1'b0), .sync_rst_n (fabric_sync_n));

  // DUT
  logic        hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        engaged;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        not_ready;

  logic [ENGINES-1:0]      engine_enable;
  logic [ENH_ENGINES-1:0]  coupling_enable;
  logic [ENGINES-1:0]      busy = '0;
  logic [ENGINES-1:0]      bin_pulse = '0;
  logic [ENGINES-1:0]      error_valid = '0;
  logic [ENGINES-1:0][3:0] error_code = '0;
  logic [ENGINES-1:0][7:0] error_slice_id = '0;

  cabac_ahb_bridge u_bridge (
    .clk (fabric_clk), .rst_n (fabric_sync_n), .scan_en (1'b0),
    .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready (hreadyout),
    .hrdata, .hreadyout, .hresp,
    .request, .request_address, .request_write, .request_wdata,
    .acknowledge, .engaged, .response_rdata, .response_error, .core_not_ready (not_ready),
    .core_reset_n (core_rst_n));

  cabac_regs u_regs (
    .clk (core_clk), .rst_n (core_sync_n), .scan_en (1'b0),
    .request, .request_address, .request_write, .request_wdata,
    .acknowledge, .engaged, .response_rdata, .response_error, .not_ready,
    .engine_enable, .coupling_enable,
    .busy, .bin_pulse, .error_valid, .error_code, .error_slice_id,
    .suspended (1'b1), .enh_down (1'b1));

  int failures = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL: %s", what);
    end
  endtask

  // CORE-SIDE WRITE LOG
  // Every register write that the core performs, to prove that no access
  // is repeated or changed by a reset.
  int          core_writes = 0;
  int          core_accesses = 0;
  logic [9:0]  last_write_address;
  logic [31:0] last_write_data;

  always @(posedge core_clk) begin
    if (u_regs.access) begin
      core_accesses++;
    end
    if (u_regs.write_access) begin
      core_writes++;
      last_write_address = request_address;
      last_write_data = request_wdata;
    end
  end

  // AHB MASTER
  // One transfer at a time, optionally started in the completing cycle of
  // the one before (back to back).
  task automatic wait_ready();
    do @(negedge fabric_clk); while (!hreadyout);
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [2:0] size, output logic [31:0] rdata, output bit error);
    wait_ready();
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = {20'h0, address};
    hwrite = write;
    hsize = size;
    @(negedge fabric_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout) @(negedge fabric_clk);
    rdata = hrdata;
    error = hresp;
  endtask

  // Address phase of the next transfer in the last cycle of the one before
  task automatic back_to_back(input logic [11:0] first, input logic [11:0] second,
                              output logic [31:0] first_data, output logic [31:0] second_data);
    wait_ready();
    hsel = 1'b1; htrans = 2'b10; haddr = {20'h0, first}; hwrite = 1'b0; hsize = 3'd2;
    @(negedge fabric_clk);
    haddr = {20'h0, second};
    while (!hreadyout) @(negedge fabric_clk);
    first_data = hrdata;
    @(negedge fabric_clk);
    hsel = 1'b0; htrans = 2'b00;
    while (!hreadyout) @(negedge fabric_clk);
    second_data = hrdata;
  endtask

  logic [11:0] missing [3] = '{12'h02C, 12'h058, 12'h05C};
  logic [11:0] present [3] = '{12'h028, 12'h050, 12'h054};
  logic [31:0] rdata;
  logic [31:0] second;
  bit          error;
  int          writes_before;

  initial begin
    repeat (8) @(posedge fabric_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // REGISTER MAP
    access(0, 12'h000, 0, 3'd2, rdata, error);
    check(rdata == 32'h4341_4201 && !error, "ID read in the first cycles after reset");
    access(0, 12'h004, 0, 3'd2, rdata, error);
    check(rdata == 32'h7 && !error, "ENGINE_ENABLE reset value");
    access(1, 12'h004, 32'hF, 3'd2, rdata, error);
    access(0, 12'h004, 0, 3'd2, rdata, error);
    check(rdata == 32'h7 && !error, "ENGINE_ENABLE bit of a missing engine reads 0");
    access(1, 12'h004, 32'h5, 3'd2, rdata, error);
    check(!error && engine_enable == 3'h5, "ENGINE_ENABLE write");
    access(1, 12'h008, 32'h3, 3'd2, rdata, error);
    access(0, 12'h008, 0, 3'd2, rdata, error);
    check(rdata == 32'h1 && coupling_enable == 1'b1, "COUPLING_ENABLE write and read");
    access(1, 12'h000, 32'h0, 3'd2, rdata, error);
    check(!error, "write to a read-only register is answered OKAY");
    access(0, 12'h000, 0, 3'd2, rdata, error);
    check(rdata == 32'h4341_4201, "write to a read-only register changes nothing");
    access(0, 12'h010, 0, 3'd2, rdata, error);
    check(rdata == 32'h0 && !error, "write-only register reads 0");
    access(0, 12'h018, 0, 3'd2, rdata, error);
    check(error, "address outside the map gets ERROR");
    access(0, 12'h060, 0, 3'd2, rdata, error);
    check(error, "address past the counters gets ERROR");
    foreach (missing[i]) begin
      access(0, missing[i], 0, 3'd2, rdata, error);
      check(error, $sformatf("register 0x%03x of engine 3 gets ERROR", missing[i]));
    end
    foreach (present[i]) begin
      access(0, present[i], 0, 3'd2, rdata, error);
      check(!error, $sformatf("register 0x%03x of engine 2 is served", present[i]));
    end
    writes_before = core_writes;
    access(1, 12'h004, 32'h0, 3'd1, rdata, error);
    check(error && core_writes == writes_before && engine_enable == 3'h5, "halfword write gets ERROR and no effect");
    access(0, 12'h00C, 0, 3'd2, rdata, error);
    check(rdata == 32'h0000_0500, "STATUS shows suspension and the domain state");
    back_to_back(12'h004, 12'h000, rdata, second);
    check(rdata == 32'h5 && second == 32'h4341_4201, "back-to-back reads");

    // SAME-CYCLE OUTCOMES
    fork
      access(1, 12'h010, 32'h1, 3'd2, rdata, error);
      begin
        @(posedge core_clk iff u_regs.access);
        #0.1;
        error_valid[0] = 1'b1;
        error_code[0] = 4'd6;
        error_slice_id[0] = 8'h21;
        @(posedge core_clk);
        #0.1;
        error_valid[0] = 1'b0;
      end
    join
    access(0, 12'h020, 0, 3'd2, rdata, error);
    check(rdata == 32'h0000_2106, "error in the cycle of its clear is recorded");
    access(0, 12'h00C, 0, 3'd2, rdata, error);
    check(rdata[4] == 1'b1, "error pending after the same-cycle clear");
    access(1, 12'h010, 32'h1, 3'd2, rdata, error);
    access(0, 12'h020, 0, 3'd2, rdata, error);
    check(rdata == 32'h0, "ERROR_CLEAR clears the code");

    @(negedge core_clk);
    bin_pulse[1] = 1'b1;
    repeat (5) @(negedge core_clk);
    bin_pulse[1] = 1'b0;
    access(0, 12'h048, 0, 3'd2, rdata, error);
    check(rdata == 32'd5, "BIN_COUNT[1] counts pulses");
    fork
      access(1, 12'h014, 32'h2, 3'd2, rdata, error);
      begin
        @(posedge core_clk iff u_regs.access);
        #0.1;
        bin_pulse[1] = 1'b1;
        @(posedge core_clk);
        #0.1;
        bin_pulse[1] = 1'b0;
      end
    join
    access(0, 12'h048, 0, 3'd2, rdata, error);
    check(rdata == 32'd1, "counter cleared in the cycle of an increment reads 1");

    // CORE RESET ALONE
    fork
      begin
        @(posedge core_clk iff request);
        core_rst_n = 1'b0;
        repeat (40) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        writes_before = core_writes;
        access(1, 12'h008, 32'h1, 3'd2, rdata, error);
        check(error, "access meeting a core reset gets ERROR");
        access(0, 12'h000, 0, 3'd2, rdata, error);
        check(error, "access during a core reset gets ERROR");
      end
    join
    @(posedge fabric_clk iff core_rst_n);
    access(0, 12'h008, 0, 3'd2, rdata, error);
    check(!error && rdata == 32'h0, "access in the first cycle after a core reset is served");
    check(core_writes == writes_before, "write cut by a core reset was not done after it");

    // The reset ends in the cycle after the address phase
    core_rst_n = 1'b0;
    repeat (40) @(posedge core_clk);
    fork
      begin
        access(0, 12'h000, 0, 3'd2, rdata, error);
        check(error, "access accepted just before the core reset ended gets ERROR");
      end
      begin
        @(posedge fabric_clk iff hsel && htrans[1] && hreadyout);
        #0.2;
        core_rst_n = 1'b1;
      end
    join
    access(0, 12'h000, 0, 3'd2, rdata, error);
    check(!error && rdata == 32'h4341_4201, "access after the core reset is served");

    // FABRIC RESET ALONE
    // The reset falls at several points while a write waits for the core.
    // The core takes the write once with its own data, or not at all.
    for (int delay = 0; delay < 8; delay++) begin
      logic [31:0] value;
      int accesses_before;
      value = 32'((3 + delay) % 8);   // ENGINE_ENABLE holds three bits
      writes_before = core_writes;
      accesses_before = core_accesses;
      fork
        begin
          @(posedge request);
          #(0.1 + 0.45 * delay);
          fabric_rst_n = 1'b0;
          repeat (3) @(posedge fabric_clk);
          #0.3;
          fabric_rst_n = 1'b1;
        end
        begin
          access(1, 12'h004, value, 3'd2, rdata, error);
          check(error, "data phase open at a fabric reset gets ERROR");
        end
      join
      access(0, 12'h004, 0, 3'd2, rdata, error);
      check(!error, "access in the first cycle after a fabric reset is served");
      check(core_writes - writes_before <= 1, "write cut by a fabric reset done at most once");
      check(core_accesses - accesses_before == core_writes - writes_before + 1,
            "the core sees the cut write as that write or not at all");
      if (core_writes != writes_before) begin
        check(last_write_data == value && last_write_address == 10'h001, "write cut by a fabric reset keeps its data");
        check(rdata == value, "write taken by the core before the fabric reset stands");
      end else begin
        check(rdata != value, "write dropped by a fabric reset has no effect");
      end
      $display("fabric reset %0d: %0d core writes", delay, core_writes - writes_before);
    end
    access(1, 12'h008, 32'h1, 3'd2, rdata, error);
    access(0, 12'h008, 0, 3'd2, rdata, error);
    check(rdata == 32'h1 && core_writes - writes_before <= 2, "register file still works after the fabric reset");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d)", failures);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
