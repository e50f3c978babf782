// Context model address of the next regular bin.
module cabac_ctx_select (
  input  logic [4:0]   elem,
  input  logic [1:0]   phase,
  input  logic [5:0]   bin_idx,
  input  logic [7:0]   history,
  input  logic         slice_b,
  // residual block
  input  logic [2:0]   cat,
  input  logic [3:0]   blk,          // luma4x4BlkIdx, or chroma block in bits 1:0
  input  logic         icbcr,
  input  logic [5:0]   pos,
  input  logic [2:0]   gt1,
  input  logic [2:0]   eq1,
  // motion
  input  logic         list,
  input  logic         comp,
  input  logic [3:0]   part_r,       // raster 4x4 index of the partition's corner
  // neighbours
  input  logic         avail_a,
  input  logic         avail_b,
  input  logic         cur_intra,
  input  logic         prev_qpd_nz,
  input  logic         base_residual,
  input  logic [27:0]  left_flags,
  input  logic [27:0]  top_flags,
  input  logic [95:0]  left_mvd,
  input  logic [95:0]  top_mvd,
  input  logic [15:0]  cur_cbf_luma,
  input  logic [7:0]   cur_cbf_chroma,
  input  logic [7:0]   cur_ref,
  input  logic [383:0] cur_mvd,
  // coded_block_flag and ref_idx decoded in this cycle
  input  logic         fwd_cbf_we,
  input  logic         fwd_cbf_chroma,
  input  logic [15:0]  fwd_cbf_mask,
  input  logic         fwd_ref_valid,
  input  logic         fwd_ref_list,
  input  logic [3:0]   fwd_ref_mask,
  input  logic         fwd_ref_gt0,
  output logic [9:0]   addr
);

  // ELEMENT CODES
  localparam logic [4:0] E_SKIP = 5'd1;
  localparam logic [4:0] E_MBT_I = 5'd2;
  localparam logic [4:0] E_MBT_P = 5'd3;
  localparam logic [4:0] E_MBT_B = 5'd4;
  localparam logic [4:0] E_SUB_P = 5'd6;
  localparam logic [4:0] E_SUB_B = 5'd7;
  localparam logic [4:0] E_REF = 5'd8;
  localparam logic [4:0] E_MVD = 5'd9;
  localparam logic [4:0] E_QPD = 5'd10;
  localparam logic [4:0] E_CHROMA = 5'd11;
  localparam logic [4:0] E_PREV = 5'd12;
  localparam logic [4:0] E_REM = 5'd13;
  localparam logic [4:0] E_T8 = 5'd14;
  localparam logic [4:0] E_CBP = 5'd15;
  localparam logic [4:0] E_CBF = 5'd17;
  localparam logic [4:0] E_SIG = 5'd18;
  localparam logic [4:0] E_LAST = 5'd19;
  localparam logic [4:0] E_LEVEL = 5'd20;
  localparam logic [4:0] E_BASE_MODE = 5'd22;
  localparam logic [4:0] E_MOTION_PRED = 5'd23;
  localparam logic [4:0] E_RES_PRED = 5'd24;

  // NEIGHBOUR FLAG FIELDS
  localparam int F_SKIP = 0;
  localparam int F_NOT_INXN = 2;
  localparam int F_DIRECT = 4;
  localparam int F_CHROMA_NZ = 5;
  localparam int F_T8X8 = 6;
  localparam int F_BASE_MODE = 7;
  localparam int F_CBP_LUMA = 9;
  localparam int F_CBP_CHROMA = 11;
  localparam int F_CBF_DC = 13;
  localparam int F_CBF_LUMA = 14;
  localparam int F_CBF_CB_DC = 18;
  localparam int F_CBF_CB = 20;
  localparam int F_CBF_CR = 22;
  localparam int F_REF = 24;

  // Frame-coded 8x8 blocks, ITU-T H.264 Table 9-43: ctxIdxInc of
  // significant_coeff_flag and last_significant_coeff_flag by levelListIdx.
  localparam logic [3:0] SIG8X8 [64] = '{
    4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd5, 4'd4, 4'd4, 4'd3, 4'd3, 4'd4, 4'd4, 4'd4, 4'd5, 4'd5,
    4'd4, 4'd4, 4'd4, 4'd4, 4'd3, 4'd3, 4'd6, 4'd7, 4'd7, 4'd7, 4'd8, 4'd9, 4'd10, 4'd9, 4'd8, 4'd7,
    4'd7, 4'd6, 4'd11, 4'd12, 4'd13, 4'd11, 4'd6, 4'd7, 4'd8, 4'd9, 4'd14, 4'd10, 4'd9, 4'd8, 4'd6, 4'd11,
    4'd12, 4'd13, 4'd11, 4'd6, 4'd9, 4'd14, 4'd10, 4'd9, 4'd11, 4'd12, 4'd13, 4'd11, 4'd14, 4'd10, 4'd12, 4'd0
  };
  localparam logic [3:0] LAST8X8 [64] = '{
    4'd0, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1,
    4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2,
    4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd4, 4'd4, 4'd4, 4'd4, 4'd4, 4'd4, 4'd4, 4'd4,
    4'd5, 4'd5, 4'd5, 4'd5, 4'd6, 4'd6, 4'd6, 4'd6, 4'd7, 4'd7, 4'd7, 4'd7, 4'd8, 4'd8, 4'd8, 4'd8
  };

  logic [15:0] cbf_luma;
  logic [7:0]  cbf_chroma;
  logic       cond_a;
  logic       cond_b;
  logic [1:0] inc_ab;
  logic [1:0] inc_a2b;
  logic [1:0] x4;
  logic [1:0] y4;
  logic       x8;
  logic       y8;
  logic [6:0] sig_word;
  logic [3:0] level_inc;
  logic [2:0] gt1_cap;
  logic [6:0] mvd_a;
  logic [6:0] mvd_b;
  logic [7:0] mvd_sum;

  assign cbf_luma = cur_cbf_luma | ((fwd_cbf_we && !fwd_cbf_chroma) ? fwd_cbf_mask : 16'd0);
  assign cbf_chroma = cur_cbf_chroma | ((fwd_cbf_we && fwd_cbf_chroma) ? fwd_cbf_mask[7:0] : 8'd0);

  // BLOCK POSITION
  always_comb begin
    x4 = {blk[2], blk[0]};
    y4 = {blk[3], blk[1]};
    if (elem == E_MVD || elem == E_REF) begin
      x4 = part_r[1:0];
      y4 = part_r[3:2];
    end
    x8 = x4[1];
    y8 = y4[1];
  end

  // NEIGHBOUR CONDITION TERMS
  always_comb begin
    cond_a = 1'b0;
    cond_b = 1'b0;
    mvd_a = 7'd0;
    mvd_b = 7'd0;
    case (elem)
      E_SKIP: begin
        cond_a = avail_a && !left_flags[F_SKIP];
        cond_b = avail_b && !top_flags[F_SKIP];
      end
      E_MBT_I: begin
        cond_a = avail_a && left_flags[F_NOT_INXN];
        cond_b = avail_b && top_flags[F_NOT_INXN];
      end
      E_MBT_B: begin
        cond_a = avail_a && !left_flags[F_DIRECT];
        cond_b = avail_b && !top_flags[F_DIRECT];
      end
      E_CHROMA: begin
        cond_a = avail_a && left_flags[F_CHROMA_NZ];
        cond_b = avail_b && top_flags[F_CHROMA_NZ];
      end
      E_T8: begin
        cond_a = avail_a && left_flags[F_T8X8];
        cond_b = avail_b && top_flags[F_T8X8];
      end
      E_BASE_MODE: begin
        cond_a = avail_a && left_flags[F_BASE_MODE];
        cond_b = avail_b && top_flags[F_BASE_MODE];
      end

      E_CBP: begin
        if (phase == 2'd0) begin
          if (bin_idx[0]) begin
            cond_a = !history[3'(bin_idx[1:0] - 2'd1)];
          end else begin
            cond_a = avail_a && !left_flags[F_CBP_LUMA + 32'(bin_idx[1])];
          end
          if (bin_idx[1]) begin
            cond_b = !history[3'(bin_idx[1:0] - 2'd2)];
          end else begin
            cond_b = avail_b && !top_flags[F_CBP_LUMA + 32'(bin_idx[0])];
          end
        end else if (bin_idx == 6'd0) begin
          cond_a = avail_a && left_flags[F_CBP_CHROMA +: 2] != 2'd0;
          cond_b = avail_b && top_flags[F_CBP_CHROMA +: 2] != 2'd0;
        end else begin
          cond_a = avail_a && left_flags[F_CBP_CHROMA +: 2] == 2'd2;
          cond_b = avail_b && top_flags[F_CBP_CHROMA +: 2] == 2'd2;
        end
      end

      E_CBF: begin
        case (cat)
          3'd0: begin
            cond_a = avail_a ? left_flags[F_CBF_DC] : cur_intra;
            cond_b = avail_b ? top_flags[F_CBF_DC] : cur_intra;
          end
          3'd3: begin
            cond_a = avail_a ? left_flags[F_CBF_CB_DC + 32'(icbcr)] : cur_intra;
            cond_b = avail_b ? top_flags[F_CBF_CB_DC + 32'(icbcr)] : cur_intra;
          end
          3'd4: begin
            if (blk[0]) begin
              cond_a = cbf_chroma[{icbcr, blk[1:0] - 2'd1}];
            end else if (avail_a) begin
              cond_a = left_flags[(icbcr ? F_CBF_CR : F_CBF_CB) + 32'(blk[1])];
            end else begin
              cond_a = cur_intra;
            end
            if (blk[1]) begin
              cond_b = cbf_chroma[{icbcr, blk[1:0] - 2'd2}];
            end else if (avail_b) begin
              cond_b = top_flags[(icbcr ? F_CBF_CR : F_CBF_CB) + 32'(blk[0])];
            end else begin
              cond_b = cur_intra;
            end
          end
          default: begin
            if (x4 != 2'd0) begin
              cond_a = cbf_luma[{y4, x4 - 2'd1}];
            end else if (avail_a) begin
              cond_a = left_flags[F_CBF_LUMA + 32'(y4)];
            end else begin
              cond_a = cur_intra;
            end
            if (y4 != 2'd0) begin
              cond_b = cbf_luma[{y4 - 2'd1, x4}];
            end else if (avail_b) begin
              cond_b = top_flags[F_CBF_LUMA + 32'(x4)];
            end else begin
              cond_b = cur_intra;
            end
          end
        endcase
      end

      E_REF: begin
        if (x8) begin
          cond_a = cur_ref[{list, y8, 1'b0}];
          if (fwd_ref_valid && fwd_ref_list == list && fwd_ref_mask[{y8, 1'b0}]) begin
            cond_a = fwd_ref_gt0;
          end
        end else begin
          cond_a = avail_a && left_flags[F_REF + 2 * 32'(list) + 32'(y8)];
        end
        if (y8) begin
          cond_b = cur_ref[{list, 1'b0, x8}];
          if (fwd_ref_valid && fwd_ref_list == list && fwd_ref_mask[{1'b0, x8}]) begin
            cond_b = fwd_ref_gt0;
          end
        end else begin
          cond_b = avail_b && top_flags[F_REF + 2 * 32'(list) + 32'(x8)];
        end
      end

      E_MVD: begin
        if (x4 != 2'd0) begin
          mvd_a = {1'b0, cur_mvd[6 * {list, comp, y4, x4 - 2'd1} +: 6]};
        end else if (avail_a) begin
          mvd_a = {1'b0, left_mvd[6 * {list, comp, y4} +: 6]};
        end
        if (y4 != 2'd0) begin
          mvd_b = {1'b0, cur_mvd[6 * {list, comp, y4 - 2'd1, x4} +: 6]};
        end else if (avail_b) begin
          mvd_b = {1'b0, top_mvd[6 * {list, comp, x4} +: 6]};
        end
      end

      default: begin
        cond_a = 1'b0;
        cond_b = 1'b0;
      end
    endcase
  end

  assign inc_ab = 2'(cond_a) + 2'(cond_b);
  assign inc_a2b = {cond_b, cond_a};
  assign mvd_sum = 8'(mvd_a) + 8'(mvd_b);
  assign gt1_cap = (gt1 > 3'd4) ? 3'd4 : gt1;

  // COEFFICIENT LEVEL INCREMENT
  always_comb begin
    if (phase != 2'd0 || bin_idx != 6'd0) begin
      level_inc = 4'd5 + 4'(gt1_cap);
      if (cat == 3'd3 && gt1_cap == 3'd4) begin
        level_inc = 4'd8;
      end
    end else if (gt1 != 3'd0) begin
      level_inc = 4'd0;
    end else begin
      level_inc = (eq1 > 3'd2) ? 4'd4 : 4'd1 + 4'(eq1);
    end
  end

  // SIGNIFICANCE MAP WORD
  always_comb begin
    case (cat)
      3'd0: sig_word = 7'd19;
      3'd1: sig_word = 7'd23;
      3'd2: sig_word = 7'd27;
      3'd3: sig_word = 7'd31;
      default: sig_word = 7'd32;
    endcase
    sig_word = sig_word + 7'(pos[5:2]);
  end

  // ADDRESS
  always_comb begin
    addr = 10'd0;
    case (elem)
      E_SKIP: addr = (slice_b ? 10'd32 : 10'd8) + 10'(inc_ab);
      E_MBT_I: begin
        case (bin_idx)
          6'd0: addr = 10'(inc_ab);
          6'd2: addr = 10'd3;
          6'd3: addr = 10'd4;
          6'd4: addr = history[3] ? 10'd5 : 10'd6;
          6'd5: addr = history[3] ? 10'd6 : 10'd7;
          default: addr = 10'd7;
        endcase
      end
      E_MBT_P: begin
        if (phase == 2'd1) begin
          case (bin_idx)
            6'd0: addr = 10'd19;
            6'd2: addr = 10'd20;
            6'd3: addr = 10'd21;
            6'd4: addr = history[3] ? 10'd21 : 10'd22;
            default: addr = 10'd22;
          endcase
        end else begin
          case (bin_idx)
            6'd0: addr = 10'd16;
            6'd1: addr = 10'd17;
            default: addr = history[1] ? 10'd19 : 10'd18;
          endcase
        end
      end
      E_MBT_B: begin
        if (phase == 2'd1) begin
          case (bin_idx)
            6'd0: addr = 10'd45;
            6'd2: addr = 10'd46;
            6'd3: addr = 10'd47;
            6'd4: addr = history[3] ? 10'd47 : 10'd48;
            default: addr = 10'd48;
          endcase
        end else begin
          case (bin_idx)
            6'd0: addr = 10'd40 + 10'(inc_ab);
            6'd1: addr = 10'd43;
            6'd2: addr = history[1] ? 10'd44 : 10'd45;
            default: addr = 10'd45;
          endcase
        end
      end
      E_SUB_P: addr = 10'd24 + ((bin_idx > 6'd2) ? 10'd2 : 10'(bin_idx));
      E_SUB_B: begin
        case (bin_idx)
          6'd0: addr = 10'd56;
          6'd1: addr = 10'd57;
          6'd2: addr = history[1] ? 10'd58 : 10'd59;
          default: addr = 10'd59;
        endcase
      end
      E_MVD: begin
        addr = comp ? 10'd72 : 10'd64;
        case (bin_idx)
          6'd0: addr = addr + ((mvd_sum < 8'd3) ? 10'd0 : (mvd_sum > 8'd32) ? 10'd2 : 10'd1);
          6'd1: addr = addr + 10'd3;
          6'd2: addr = addr + 10'd4;
          6'd3: addr = addr + 10'd5;
          default: addr = addr + 10'd6;
        endcase
      end
      E_REF: addr = 10'd80 + ((bin_idx == 6'd0) ? 10'(inc_a2b) : (bin_idx == 6'd1) ? 10'd4 : 10'd5);
      E_QPD: addr = 10'd88 + ((bin_idx == 6'd0) ? 10'(prev_qpd_nz) : (bin_idx == 6'd1) ? 10'd2 : 10'd3);
      E_CHROMA: addr = 10'd96 + ((bin_idx == 6'd0) ? 10'(inc_ab) : 10'd3);
      E_PREV: addr = 10'd104;
      E_REM: addr = 10'd105;
      E_T8: addr = 10'd108 + 10'(inc_ab);
      E_CBP: addr = (phase == 2'd0) ? 10'd112 + 10'(inc_a2b) : 10'd120 + 10'(inc_a2b) + ((bin_idx != 6'd0) ? 10'd4 : 10'd0);
      E_CBF: addr = 10'd128 + {5'd0, cat, 2'd0} + 10'(inc_a2b);
      E_SIG: begin
        if (cat == 3'd5) begin
          addr = 10'd368 + 10'(SIG8X8[pos]);
        end else if (cat == 3'd3) begin
          addr = {sig_word[6:0], 3'd0} + ((pos > 6'd2) ? 10'd2 : 10'(pos[1:0]));
        end else begin
          addr = {sig_word[6:0], 1'b0, pos[1:0]};
        end
      end
      E_LAST: begin
        if (cat == 3'd5) begin
          addr = 10'd384 + 10'(LAST8X8[pos]);
        end else if (cat == 3'd3) begin
          addr = {sig_word[6:0], 3'd4} + ((pos > 6'd2) ? 10'd2 : 10'(pos[1:0]));
        end else begin
          addr = {sig_word[6:0], 1'b1, pos[1:0]};
        end
      end
      E_LEVEL: begin
        if (cat == 3'd5) begin
          addr = (level_inc < 4'd5) ? 10'd400 + 10'(level_inc) : 10'd408 + 10'(level_inc - 4'd5);
        end else if (level_inc < 4'd5) begin
          addr = {7'd36 + {3'd0, cat, 1'b0}, 3'd0} + 10'(level_inc);
        end else begin
          addr = {7'd37 + {3'd0, cat, 1'b0}, 3'd0} + 10'(level_inc - 4'd5);
        end
      end
      E_BASE_MODE: addr = 10'd416 + 10'(inc_ab);
      E_MOTION_PRED: addr = list ? 10'd420 : 10'd419;
      E_RES_PRED: addr = base_residual ? 10'd421 : 10'd422;
      default: addr = 10'd0;
    endcase
  end

endmodule
