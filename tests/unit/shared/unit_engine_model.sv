// Behavioural engine for the unit testbenches: takes slice commands and answers with a few records.
module unit_engine_model #(
  parameter int DEPTH = 4,
  parameter int SEED = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic         in_error,
  output logic         in_credit,
  output logic         rec_valid,
  output logic [31:0]  rec_data,
  output logic         rec_last,
  input  logic         rec_credit,
  output logic         busy,
  output logic         il_start,
  output logic         il_au_start,
  output logic         overflow
);

  logic [129:0] buffer [$];
  logic [31:0]  pending [$];
  int           credits;
  bit           in_command;
  bit           last_pending;
  logic [7:0]   slice_id;
  logic [3:0]   status;
  int           seed;

  initial seed = SEED;

  always @(posedge clk) begin
    in_credit <= 1'b0;
    rec_valid <= 1'b0;
    rec_last <= 1'b0;
    il_start <= 1'b0;
    il_au_start <= 1'b0;
    if (!rst_n) begin
      buffer.delete();
      pending.delete();
      credits = 8;
      in_command = 0;
      last_pending = 0;
      busy <= 1'b0;
      overflow <= 1'b0;
    end else begin
      credits += int'(rec_credit);
      if (in_valid) begin
        if (buffer.size() >= DEPTH) begin
          overflow <= 1'b1;
        end
        buffer.push_back({in_error, in_last, in_data});
      end

      // take one beat in most cycles
      if (buffer.size() > 0 && $urandom(seed) % 4 != 0 && pending.size() < 4) begin
        logic [129:0] beat;
        seed = seed + 7;
        beat = buffer.pop_front();
        in_credit <= 1'b1;
        if (!in_command) begin
          in_command = 1;
          slice_id = beat[119:112];
          status = 4'd0;
          busy <= 1'b1;
          pending.push_back({6'h01, 10'd0, 8'd0, beat[119:112]});
          if (beat[65]) begin
            il_start <= 1'b1;
            il_au_start <= beat[104];
          end
        end else if (beat[7:0] == 8'h5A) begin
          pending.push_back({6'h02, 10'd0, 16'(beat[15:8])});
        end
        if (beat[128]) begin
          in_command = 0;
          if (beat[129]) begin
            status = 4'd5;
          end
          pending.push_back({6'h14, 10'd0, slice_id, 4'd0, status});
        end
      end else begin
        seed = seed + 3;
      end

      // send one record when a credit is left
      if (pending.size() > 0 && credits > 0) begin
        logic [31:0] record;
        record = pending.pop_front();
        credits--;
        rec_valid <= 1'b1;
        rec_data <= record;
        rec_last <= record[31:26] == 6'h14;
        if (record[31:26] == 6'h14) begin
          busy <= 1'b0;
        end
      end
    end
  end

endmodule
