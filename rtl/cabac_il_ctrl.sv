// Port arbiter and flow control of one inter-layer record store.
module cabac_il_ctrl #(
  parameter int MARGIN = 8    // records that can be written before il_hold reaches the base engine
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        coupling_on,

  // base engine side
  input  logic        base_write,
  input  logic [12:0] base_mb,      // macroblock address modulo 8192
  input  logic [63:0] base_data,
  input  logic        base_start,
  input  logic        base_au_start,
  input  logic [7:0]  base_width,
  output logic        base_hold,

  // enhancement engine side
  input  logic        enh_request,
  input  logic [13:0] enh_mb,
  input  logic [13:0] enh_release,
  input  logic        enh_coupled,
  input  logic        enh_ratio,
  output logic        enh_valid,
  output logic [63:0] enh_data,

  // store port
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data
);

  localparam int RING = 256;

  logic [13:0] written;      // base records below this address are in the store
  logic [13:0] released;     // highest release seen in this access unit
  logic [13:0] row_start;    // base row holding the release point, for 2:1
  logic [7:0]  width;
  logic [1:0]  read_phase;   // 0 idle, 1 store read, 2 record out
  logic        read_zero;

  // RELEASE POINT
  // With 2:1 a base row stays needed until both enhancement rows that map
  // to it have finished, so the release is rounded down to its row start.
  logic [13:0] release_point;
  logic [13:0] next_row;
  logic [13:0] occupancy;

  assign next_row = row_start + {6'd0, width};
  assign release_point = enh_ratio ? row_start : released;
  assign occupancy = (written > release_point) ? written - release_point : 14'd0;
  assign base_hold = coupling_on && occupancy >= 14'(RING - MARGIN);

  // PORT ARBITRATION
  // A base write takes the port first and a read waits for the next free cycle.
  logic read_ready;
  logic read_issue;
  logic zero_issue;

  assign read_ready = enh_request && enh_coupled && read_phase == 2'd0;
  assign read_issue = read_ready && coupling_on && !base_write && enh_mb < written;
  assign zero_issue = read_ready && !coupling_on;

  assign ram_enable = base_write || read_issue;
  assign ram_write = base_write;
  assign ram_address = base_write ? base_mb[7:0] : enh_mb[7:0];
  assign ram_write_data = base_data;

  // COUNTERS
  // A base write brings only the low 13 bits of its address. The writes of an
  // access unit climb from the written mark, so a write whose low bits fall
  // below the mark's lies 8192 further on.
  logic [13:0] write_address;

  assign write_address = {written[13] || base_mb < written[12:0], base_mb};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      released <= '0;
      row_start <= '0;
      width <= 8'd1;
    end else if (base_start && base_au_start) begin
      written <= {1'b0, base_mb};
      released <= '0;
      row_start <= '0;
      width <= base_width;
    end else begin
      if (base_start) begin
        width <= base_width;
      end
      if (base_write) begin
        written <= write_address + 14'd1;
      end else if (base_start && {1'b0, base_mb} > written) begin
        written <= {1'b0, base_mb};
      end
      if (enh_coupled && enh_release > released) begin
        released <= enh_release;
      end
      if (width != 8'd0 && next_row <= released) begin
        row_start <= next_row;
      end
    end
  end

  // READ SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 2'd0;
      read_zero <= 1'b0;
      enh_valid <= 1'b0;
    end else begin
      enh_valid <= 1'b0;
      case (read_phase)
        2'd0: begin
          if (read_issue) begin
            read_phase <= 2'd1;
            read_zero <= 1'b0;
          end else if (zero_issue) begin
            read_phase <= 2'd1;
            read_zero <= 1'b1;
          end
        end
        2'd1: begin
          read_phase <= 2'd2;
          enh_valid <= 1'b1;
        end
        default: begin
          // The engine drops its request in the cycle after enh_valid, so
          // the sequence idles one cycle before it looks at it again.
          read_phase <= 2'd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_phase == 2'd1) begin
      enh_data <= read_zero ? 64'd0 : ram_read_data;
    end
  end

endmodule
