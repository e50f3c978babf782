`timescale 1ns/1ps

// Unit testbench of the inter-layer controller with its store.
module il_ctrl_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.561 clk = ~clk;

  // DUT
  logic        coupling_on = 1'b1;
  logic        base_write = 1'b0;
  logic [12:0] base_mb = '0;
  logic [63:0] base_data = '0;
  logic        base_start = 1'b0;
  logic        base_au_start = 1'b0;
  logic [7:0]  base_width = 8'd8;
  logic        base_hold;
  logic        enh_request = 1'b0;
  logic [12:0] enh_mb = '0;
  logic [12:0] enh_release = '0;
  logic        enh_coupled = 1'b0;
  logic        enh_ratio = 1'b0;
  logic        enh_valid;
  logic [63:0] enh_data;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  cabac_il_ctrl u_ctrl (
    .clk, .rst_n, .coupling_on,
    .base_write, .base_mb, .base_data, .base_start, .base_au_start, .base_width, .base_hold,
    .enh_request, .enh_mb, .enh_release, .enh_coupled, .enh_ratio, .enh_valid, .enh_data,
    .ram_enable, .ram_write, .ram_address, .ram_write_data, .ram_read_data);

  cabac_il_ram u_ram (
    .clk, .enable (ram_enable), .write (ram_write), .address (ram_address),
    .write_data (ram_write_data), .read_data (ram_read_data));

  int failures = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("%t FAIL: %s", $realtime, what);
    end
  endtask

  // BASE ENGINE
  // Writes one record every other cycle, and sees il_hold three cycles
  // late, as across the fence.
  int   base_total;
  int   base_next;
  logic hold_1;
  logic hold_2;
  logic hold_3;
  bit   base_run = 0;
  int   max_ahead = 0;

  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    hold_1 <= base_hold;
    hold_2 <= hold_1;
    hold_3 <= hold_2;
  end

  always @(negedge clk) begin
    base_write = 1'b0;
    if (base_run && base_next < base_total && !hold_3 && cycle % 2 == 0) begin
      base_write = 1'b1;
      base_mb = 13'(base_next);
      base_data = 64'(base_next) << 23 | 64'h5;
      base_next++;
    end
  end

  // ENHANCEMENT ENGINE
  task automatic read_record(input int mb);
    enh_request = 1'b1;
    enh_mb = 13'(mb);
    @(posedge clk iff enh_valid);
    check(enh_data[35:23] == 13'(mb) || !coupling_on, $sformatf("record of base MB %0d read as %0d", mb, enh_data[35:23]));
    if (!coupling_on) begin
      check(enh_data == 64'd0, "uncoupled read returns a zero record");
    end
    @(negedge clk);
    enh_request = 1'b0;
  endtask

  task automatic start_au(input int width);
    @(negedge clk);
    base_start = 1'b1;
    base_au_start = 1'b1;
    base_width = 8'(width);
    base_mb = '0;
    @(negedge clk);
    base_start = 1'b0;
    base_au_start = 1'b0;
    base_next = 0;
  endtask

  // The store never holds more records ahead of the release than the ring
  always @(posedge clk) begin
    if (base_write && enh_coupled && coupling_on) begin
      int ahead;
      ahead = int'(base_mb) - int'(enh_release);
      if (enh_ratio) begin
        ahead = int'(base_mb) - (int'(enh_release) / int'(base_width)) * int'(base_width);
      end
      if (ahead > max_ahead) max_ahead = ahead;
      check(ahead < 256, $sformatf("base MB %0d written over a record still needed", base_mb));
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // 1:1, 40 MBs wide, 600 MBs: the base runs ahead until the ring is full
    start_au(40);
    base_total = 600;
    base_run = 1;
    enh_coupled = 1'b1;
    enh_ratio = 1'b0;
    repeat (2000) @(posedge clk);
    check(base_next < 256 && base_next > 240, $sformatf("base not held at a full ring (%0d written)", base_next));
    for (int mb = 0; mb < 600; mb++) begin
      enh_release = 13'(mb);
      read_record(mb);
    end
    check(base_next == 600, "base did not finish after the releases");

    // 2:1, base 16 MBs wide, enhancement 32 wide, 20 base rows
    base_run = 0;
    start_au(16);
    base_total = 320;
    base_run = 1;
    enh_ratio = 1'b1;
    for (int y = 0; y < 40; y++) begin
      for (int x = 0; x < 32; x += 3) begin
        int base;
        base = (y / 2) * 16 + x / 2;
        enh_release = 13'((y % 2 == 0) ? (y / 2) * 16 : base);
        read_record(base);
      end
    end
    enh_release = 13'(320);
    repeat (100) @(posedge clk);
    check(base_next == 320, "2:1 base did not finish");

    // coupling off: no hold and zero records
    base_run = 0;
    start_au(16);
    coupling_on = 1'b0;
    enh_release = '0;
    base_total = 400;
    base_run = 1;
    repeat (1000) @(posedge clk);
    check(base_next == 400, "base held with coupling off");
    read_record(5);

    $display("largest lead of the base engine: %0d records", max_ahead);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d)", failures);
    end
    $finish;
  end

  initial begin
    #30000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
