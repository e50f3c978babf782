`timescale 1ns/1ps

module scan_shift_tb;

`ifdef CABAC_ENGINES
  localparam int ENGINES = `CABAC_ENGINES;
`else
  localparam int ENGINES = 3;
`endif
  localparam int CHAINS = 14 + 6 * (ENGINES - 2);   // six partition chains per enhancement engine
  localparam real PERIOD = 10.0;   // 100 MHz shift

  // PORTS
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         enh_rst_n = 1'b1;
  logic         enh_iso_en = 1'b0;
  logic         bs_valid = 1'b0;
  logic [2:0]   bs_engine = '0;
  logic         bs_last = 1'b0;
  logic [127:0] bs_data = '0;
  logic [ENGINES-1:0] bs_ready;
  logic         se_valid;
  logic [2:0]   se_engine;
  logic         se_last;
  logic [127:0] se_data;
  logic         se_ready = 1'b0;
  logic [255:0] ref_in_data = '0;
  logic [15:0]  ref_in_ctrl = '0;
  logic [255:0] ref_out_data;
  logic [15:0]  ref_out_ctrl;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic         ahb_hmastlock = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  iwerne_cabac dut (.*);

  always #(PERIOD / 2) core_clk = !core_clk;
  always #(PERIOD / 2) fabric_clk = !fabric_clk;

  // CHAIN TABLE
  // Each word is twice the chain's flop count, plus 1 where the chain inverts its data.
  logic [31:0] chain_word [CHAINS];
  int          chain_length [CHAINS];
  logic        chain_invert [CHAINS];
  int          longest;
  int          flush;
  int          half;

  // Each half flushes the chains with a constant and then shifts 0011 (or 1100). The
  // constant differs from the pattern's first bit, so a chain of the wrong length fails
  // even though the pattern repeats every four cycles.
  function automatic logic stream(int cycle);
    int phase;
    logic complement;
    phase = cycle % half;
    complement = cycle >= half;
    if (phase < flush) begin
      return !complement;
    end
    return ((phase - flush) % 4 >= 2) ^ complement;
  endfunction

  int mismatches [CHAINS];
  int first_miss [CHAINS];

  initial begin
    string path;
    int cycles;
    int failed;
    logic expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains=FILE");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_word[chain] = 'x;
    end
    $readmemh(path, chain_word);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain]) || chain_word[chain] < 2) begin
        $fatal(1, "scan shift: %s gives no length for chain %0d", path, chain);
      end
      chain_length[chain] = chain_word[chain] >> 1;
      chain_invert[chain] = chain_word[chain][0];
      mismatches[chain] = 0;
      first_miss[chain] = -1;
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    flush = longest;
    half = flush + longest + 8;
    cycles = 2 * half;

    // SHIFT
    // Outputs are read at the falling edge, before the next bit is driven, so after n
    // rising edges a chain of length L shows stream bit n - L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          expected = stream(cycle - chain_length[chain]) ^ chain_invert[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_miss[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = stream(cycle);
      end
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        failed++;
        $display("FAIL  chain %0d: %0d flops, %0d of %0d bits wrong, first at shift %0d",
                 chain, chain_length[chain], mismatches[chain], cycles - chain_length[chain],
                 first_miss[chain]);
      end else begin
        $display("PASS  chain %0d: %0d flops, %0d bits out, %s", chain, chain_length[chain],
                 cycles - chain_length[chain], chain_invert[chain] ? "inverted" : "true");
      end
    end
    $display("scan shift: %0d chains, %0d failed, %0d shift cycles", CHAINS, failed, cycles);
    if (failed != 0) begin
      $error("scan shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
