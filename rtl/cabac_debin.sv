// De-binarization of one bin for the syntax element being decoded.
module cabac_debin (
  input  logic [4:0]  elem,
  input  logic [1:0]  phase,
  input  logic [5:0]  bin_idx,
  input  logic [7:0]  history,          // earlier bins of this phase, bin k in bit k
  input  logic [16:0] value,
  input  logic [4:0]  egk,
  input  logic [5:0]  limit,         // largest legal ref_idx
  input  logic        bin,
  output logic        done,
  output logic [16:0] value_next,    // final value when done, else the accumulator
  output logic [5:0]  bin_idx_next,
  output logic [7:0]  history_next,
  output logic [1:0]  phase_next,
  output logic [4:0]  egk_next,
  output logic [1:0]  kind_next,     // kind of the following bin of this element
  output logic        error
);

  import cabac_pkg::*;

  // ELEMENT CODES
  localparam logic [4:0] E_MBT_I = 5'd2;
  localparam logic [4:0] E_MBT_P = 5'd3;
  localparam logic [4:0] E_MBT_B = 5'd4;
  localparam logic [4:0] E_SUB_P = 5'd6;
  localparam logic [4:0] E_SUB_B = 5'd7;
  localparam logic [4:0] E_REF = 5'd8;
  localparam logic [4:0] E_MVD = 5'd9;
  localparam logic [4:0] E_QPD = 5'd10;
  localparam logic [4:0] E_CHROMA = 5'd11;
  localparam logic [4:0] E_REM = 5'd13;
  localparam logic [4:0] E_CBP = 5'd15;
  localparam logic [4:0] E_LEVEL = 5'd20;

  localparam logic [4:0] EG_LIMIT = 5'd15;
  localparam logic [5:0] QPD_LIMIT = 6'd52;

  logic [7:0]  nb;
  logic [5:0]  n1;
  logic [16:0] prefix_value;
  logic [16:0] magnitude;
  logic        i_tree_done;
  logic [16:0] i_tree_value;
  logic        i_tree_terminate;
  logic [4:0]  chroma_step;
  logic [1:0]  pred_mode;

  assign nb = history | (8'(bin) << bin_idx[2:0]);
  assign n1 = bin_idx + 6'd1;
  assign prefix_value = 17'(bin_idx);
  assign magnitude = value;

  // I MACROBLOCK TYPE TREE
  always_comb begin
    i_tree_done = 1'b0;
    i_tree_terminate = 1'b0;
    chroma_step = nb[3] ? (nb[4] ? 5'd8 : 5'd4) : 5'd0;
    pred_mode = nb[3] ? {nb[5], nb[6]} : {nb[4], nb[5]};
    i_tree_value = 17'd1 + (nb[2] ? 17'd12 : 17'd0) + 17'(chroma_step) + 17'(pred_mode);
    case (bin_idx)
      6'd0: begin
        i_tree_done = !bin;
        i_tree_terminate = bin;
        if (!bin) begin
          i_tree_value = 17'd0;
        end
      end
      6'd1: begin
        i_tree_done = bin;
        if (bin) begin
          i_tree_value = 17'd25;
        end
      end
      6'd5: i_tree_done = !nb[3];
      6'd6: i_tree_done = 1'b1;
      default: i_tree_done = 1'b0;
    endcase
  end

  always_comb begin
    done = 1'b0;
    error = 1'b0;
    value_next = value;
    bin_idx_next = n1;
    history_next = nb;
    phase_next = phase;
    egk_next = egk;
    kind_next = BIN_REGULAR;

    case (elem)
      // MACROBLOCK AND SUB-MACROBLOCK TYPES
      E_MBT_I: begin
        done = i_tree_done;
        value_next = i_tree_value;
        if (i_tree_terminate) begin
          kind_next = BIN_TERMINATE;
        end
      end

      E_MBT_P: begin
        if (phase == 2'd1) begin
          done = i_tree_done;
          value_next = i_tree_value + 17'd5;
          if (i_tree_terminate) begin
            kind_next = BIN_TERMINATE;
          end
        end else if (bin_idx == 6'd0 && bin) begin
          phase_next = 2'd1;
          bin_idx_next = 6'd0;
          history_next = 8'd0;
        end else if (bin_idx == 6'd2) begin
          done = 1'b1;
          case (nb[2:1])
            2'b00: value_next = 17'd0;
            2'b11: value_next = 17'd1;
            2'b01: value_next = 17'd2;
            default: value_next = 17'd3;
          endcase
        end
      end

      E_MBT_B: begin
        if (phase == 2'd1) begin
          done = i_tree_done;
          value_next = i_tree_value + 17'd23;
          if (i_tree_terminate) begin
            kind_next = BIN_TERMINATE;
          end
        end else begin
          case (bin_idx)
            6'd0: begin
              done = !bin;
              value_next = 17'd0;
            end
            6'd2: begin
              done = !nb[1];
              value_next = 17'd1 + 17'(nb[2]);
            end
            6'd5: begin
              if (!nb[2]) begin
                done = 1'b1;
                value_next = 17'd3 + 17'({nb[3], nb[4], nb[5]});
              end else if (nb[3] && nb[4]) begin
                done = 1'b1;
                value_next = nb[5] ? 17'd22 : 17'd11;
              end else if (nb[3] && nb[5]) begin
                phase_next = 2'd1;
                bin_idx_next = 6'd0;
                history_next = 8'd0;
              end
            end
            6'd6: begin
              done = 1'b1;
              value_next = nb[3] ? 17'd20 + 17'(nb[6]) : 17'd12 + 17'({nb[4], nb[5], nb[6]});
            end
            default: done = 1'b0;
          endcase
        end
      end

      E_SUB_P: begin
        case (bin_idx)
          6'd0: begin
            done = bin;
            value_next = 17'd0;
          end
          6'd1: begin
            done = !bin;
            value_next = 17'd1;
          end
          default: begin
            done = 1'b1;
            value_next = bin ? 17'd2 : 17'd3;
          end
        endcase
      end

      E_SUB_B: begin
        case (bin_idx)
          6'd0: begin
            done = !bin;
            value_next = 17'd0;
          end
          6'd2: begin
            done = !nb[1];
            value_next = 17'd1 + 17'(nb[2]);
          end
          6'd4: begin
            if (!nb[2]) begin
              done = 1'b1;
              value_next = 17'd3 + 17'({nb[3], nb[4]});
            end else if (nb[3]) begin
              done = 1'b1;
              value_next = 17'd11 + 17'(nb[4]);
            end
          end
          6'd5: begin
            done = 1'b1;
            value_next = 17'd7 + 17'({nb[4], nb[5]});
          end
          default: done = 1'b0;
        endcase
      end

      // UNARY AND TRUNCATED UNARY
      E_REF: begin
        done = !bin;
        value_next = prefix_value;
        error = bin && (n1 > limit);
      end

      E_QPD: begin
        done = !bin;
        value_next = prefix_value;
        error = bin ? (n1 > QPD_LIMIT) : (bin_idx == 6'd51);
        if (!bin) begin
          value_next = bin_idx[0] ? 17'(bin_idx[5:1]) + 17'd1 : -17'(bin_idx[5:1]);
        end
      end

      E_CHROMA: begin
        done = !bin || bin_idx == 6'd2;
        value_next = bin ? 17'd3 : prefix_value;
      end

      // FIXED LENGTH, LEAST SIGNIFICANT BIN FIRST
      E_REM: begin
        done = bin_idx == 6'd2;
        value_next = 17'(nb[2:0]);
      end

      // CODED BLOCK PATTERN, FOUR LUMA BINS THEN TRUNCATED UNARY CHROMA
      E_CBP: begin
        if (phase == 2'd0) begin
          if (bin_idx == 6'd3) begin
            phase_next = 2'd1;
            bin_idx_next = 6'd0;
          end
          value_next = 17'(nb[3:0]);
          history_next = nb;
        end else begin
          done = !bin || bin_idx == 6'd1;
          value_next = {11'd0, bin ? (bin_idx == 6'd1 ? 2'd2 : 2'd1) : bin_idx[1:0], history[3:0]};
          history_next = history;
        end
      end

      // UEG3 AND UEG0 WITH SIGN
      E_MVD, E_LEVEL: begin
        case (phase)
          2'd0: begin
            if (!bin) begin
              value_next = prefix_value;
              if (elem == E_MVD && bin_idx == 6'd0) begin
                done = 1'b1;
                value_next = 17'd0;
              end else begin
                phase_next = 2'd3;
                kind_next = BIN_BYPASS;
              end
            end else if (n1 == ((elem == E_MVD) ? 6'd9 : 6'd14)) begin
              value_next = 17'(n1);
              phase_next = 2'd1;
              egk_next = (elem == E_MVD) ? 5'd3 : 5'd0;
              kind_next = BIN_BYPASS;
            end
          end
          2'd1: begin
            kind_next = BIN_BYPASS;
            if (bin) begin
              value_next = value + (17'd1 << egk);
              egk_next = egk + 5'd1;
              error = egk == EG_LIMIT;
            end else if (egk == 5'd0) begin
              phase_next = 2'd3;
            end else begin
              phase_next = 2'd2;
              egk_next = egk - 5'd1;
            end
          end
          2'd2: begin
            kind_next = BIN_BYPASS;
            value_next = value + (17'(bin) << egk);
            if (egk == 5'd0) begin
              phase_next = 2'd3;
            end else begin
              egk_next = egk - 5'd1;
            end
          end
          default: begin
            done = 1'b1;
            if (elem == E_LEVEL) begin
              value_next = bin ? -(magnitude + 17'd1) : magnitude + 17'd1;
              error = magnitude > (bin ? 17'd32767 : 17'd32766);
            end else begin
              value_next = bin ? -magnitude : magnitude;
              error = magnitude > (bin ? 17'd32768 : 17'd32767);
            end
          end
        endcase
      end

      // FLAGS
      default: begin
        done = 1'b1;
        value_next = 17'(bin);
      end
    endcase
  end

endmodule
