// Syntax-element records and their credit-based output to the packer.
module cabac_se_format (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [5:0]  kind,
  input  logic [9:0]  index,
  input  logic [15:0] value,
  output logic        room,          // two free entries after the current push
  output logic        empty,
  output logic        rec_valid,
  output logic [31:0] rec_data,
  output logic        rec_last,
  input  logic        rec_credit,
  output logic        end_sent       // pulse with the END record on rec_valid
);

  import cabac_pkg::*;

  localparam int DEPTH = 8;

  logic [31:0] entries [DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  count;
  logic [3:0]  credits;
  logic        pop;
  logic        pop_entry;
  logic [31:0] head;

  // INFERRED FLAG SETS
  // A set entry stays at the head until its last flag is out.
  logic [7:0] sent_q;
  logic [7:0] unsent;
  logic [7:0] lowest;
  logic       head_set;

  assign head_set = entries[read_ptr][31:26] == REC_MOTION_SET;
  assign unsent = entries[read_ptr][23:16] & ~sent_q;
  assign lowest = unsent & (~unsent + 8'd1);

  always_comb begin
    head = entries[read_ptr];
    if (head_set) begin
      head[31:26] = REC_MOTION_PRED;
      head[25:16] = '0;
      for (int k = 0; k < 8; k++) begin
        if (lowest[k]) begin
          head[18:16] = 3'(k);
        end
      end
    end
  end

  assign pop = count != 4'd0 && (credits != 4'd0 || rec_credit);
  assign pop_entry = pop && (!head_set || unsent == lowest);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= '0;
    end else if (pop_entry) begin
      sent_q <= '0;
    end else if (pop) begin
      sent_q <= sent_q | lowest;
    end
  end

  assign room = count <= 4'(DEPTH - 3);
  assign empty = count == 4'd0 && !push;

  // QUEUE
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr] <= {kind, index, value};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credits <= 4'(REC_CREDITS);
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop_entry) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop_entry);
      credits <= credits + 4'(rec_credit) - 4'(pop);
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
      end_sent <= 1'b0;
    end else begin
      rec_valid <= pop;
      rec_last <= pop && head[31:26] == REC_END;
      end_sent <= pop && head[31:26] == REC_END;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rec_data <= head;
    end
  end

endmodule
