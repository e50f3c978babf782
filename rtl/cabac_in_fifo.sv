// Input beat buffer of one engine.
module cabac_in_fifo #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic         in_error,
  output logic         in_credit,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic         out_error,
  input  logic         out_ready
);

  localparam int PW = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [129:0]  slot [DEPTH];
  logic [PW-1:0] write_ptr;
  logic [PW-1:0] read_ptr;
  logic [PW:0]   level;
  logic          push;
  logic          pop;
  logic          full;

  assign full = (level == (PW+1)'(DEPTH));
  assign push = in_valid;
  assign pop = out_valid && out_ready;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_ptr] <= {in_error, in_last, in_data};
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      level <= '0;
      in_credit <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      level <= level + (PW+1)'(push) - (PW+1)'(pop);
      in_credit <= pop;
    end
  end

  // OUTPUT
  assign out_valid = (level != '0);
  assign out_data = slot[read_ptr][127:0];
  assign out_last = slot[read_ptr][128];
  assign out_error = slot[read_ptr][129];

  // CHECKS
  // The check waits until the domain has been reset, since gate-level runs start from any
  // state. The flag starts at 0 in simulation and feeds nothing in the netlist.
  logic reset_seen = 1'b0;
  logic checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = rst_n && reset_seen;

  // The dispatcher holds one credit per slot, so a push into a full buffer is a credit leak.
  overflow: assert property (@(posedge clk) disable iff (!checking) !(push && full));

endmodule
