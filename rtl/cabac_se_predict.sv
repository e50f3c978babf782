// Syntax element type predictor that steers context word fetches ahead of decoding.
module cabac_se_predict (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic [2:0]  slice_type,
  input  logic        layer_svc,
  input  logic        refs_l0,        // ref_idx_l0 is present
  input  logic        refs_any,       // ref_idx of either list is present
  input  logic        adaptive_base,
  input  logic        default_base,
  input  logic        adaptive_residual,
  input  logic [24:0] view_current,   // element being decoded and its block
  input  logic        bin_step,
  input  logic        bin_valid,
  input  logic        bin_value,
  input  logic [4:0]  elem,           // element being decoded
  output logic        fetch_valid,
  output logic [6:0]  fetch_word,
  output logic        fetch_alt_valid,
  output logic [6:0]  fetch_alt_word
);

  import cabac_pkg::*;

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
  localparam logic [4:0] E_EOS = 5'd21;
  localparam logic [4:0] E_BASE_MODE = 5'd22;
  localparam logic [4:0] E_MOTION_PRED = 5'd23;
  localparam logic [4:0] E_RES_PRED = 5'd24;

  localparam logic [5:0] BSEQ_END = 6'd27;

  // Frame-coded 8x8 blocks, ITU-T H.264 Table 9-43: ctxIdxInc of
  // significant_coeff_flag by levelListIdx.
  localparam logic [3:0] SIG8X8 [64] = '{
    4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd5, 4'd4, 4'd4, 4'd3, 4'd3, 4'd4, 4'd4, 4'd4, 4'd5, 4'd5,
    4'd4, 4'd4, 4'd4, 4'd4, 4'd3, 4'd3, 4'd6, 4'd7, 4'd7, 4'd7, 4'd8, 4'd9, 4'd10, 4'd9, 4'd8, 4'd7,
    4'd7, 4'd6, 4'd11, 4'd12, 4'd13, 4'd11, 4'd6, 4'd7, 4'd8, 4'd9, 4'd14, 4'd10, 4'd9, 4'd8, 4'd6, 4'd11,
    4'd12, 4'd13, 4'd11, 4'd6, 4'd9, 4'd14, 4'd10, 4'd9, 4'd11, 4'd12, 4'd13, 4'd11, 4'd14, 4'd10, 4'd12, 4'd0
  };

  typedef struct packed {
    logic [4:0] elem;
    logic [1:0] phase;
    logic [2:0] cat;
    logic [5:0] pos;
    logic       comp;
    logic [5:0] bseq_next;
    logic       t8x8;
    logic       i16;
  } view_t;

  logic [1:0]  counter [3];
  logic [1:0]  flag_class;
  logic        flag;
  logic [14:0] chosen;
  logic [6:0]  skip_word;
  logic [6:0]  mb_type_word;
  logic [6:0]  layer_word;
  logic        layer_both;      // the inferred base_mode_flag leads to either word, as the base record says
  logic [6:0]  first_word;
  logic        type_later_q;    // a bin of the B mb_type in view was decoded, so it is not direct

  // WORDS OF THE SLICE
  always_comb begin
    case (slice_type)
      SLICE_P: begin
        skip_word = 7'd1;
        mb_type_word = 7'd2;
      end
      SLICE_B: begin
        skip_word = 7'd4;
        mb_type_word = 7'd5;
      end
      default: begin
        skip_word = 7'd0;
        mb_type_word = 7'd0;
      end
    endcase
    // First word of a layer 1 macroblock after mb_skip_flag. An inferred
    // base_mode_flag of 1 leads to residual_prediction_flag or, when that is
    // inferred too, to coded_block_pattern.
    if (adaptive_base || (default_base && adaptive_residual)) begin
      layer_word = 7'd52;
    end else if (default_base) begin
      layer_word = 7'd14;
    end else begin
      layer_word = mb_type_word;
    end
    layer_both = layer_svc && !adaptive_base && default_base && adaptive_residual;
    first_word = (slice_type == SLICE_I) ? (layer_svc ? layer_word : 7'd0) : skip_word;
  end

  function automatic logic [6:0] cbf_word(input logic [2:0] cat);
    cbf_word = 7'd16 + 7'(cat >> 1);
  endfunction

  function automatic logic [6:0] sig_word(input logic [2:0] cat);
    case (cat)
      3'd0: sig_word = 7'd19;
      3'd1: sig_word = 7'd23;
      3'd2: sig_word = 7'd27;
      3'd3: sig_word = 7'd31;
      3'd4: sig_word = 7'd32;
      default: sig_word = 7'd46;
    endcase
  endfunction

  function automatic logic [6:0] level_word(input logic [2:0] cat);
    level_word = (cat == 3'd5) ? 7'd50 : 7'd36 + {3'd0, cat, 1'b0};
  endfunction

  function automatic logic [2:0] block_cat(input logic [5:0] bseq, input logic t8x8, input logic i16);
    if (bseq == 6'd0) begin
      block_cat = 3'd0;
    end else if (bseq <= 6'd16) begin
      block_cat = t8x8 ? 3'd5 : i16 ? 3'd1 : 3'd2;
    end else if (bseq <= 6'd18) begin
      block_cat = 3'd3;
    end else begin
      block_cat = 3'd4;
    end
  endfunction

  // First word of the next residual block, or of the next macroblock.
  function automatic logic [6:0] block_word(input view_t v);
    logic [2:0] next_cat;
    next_cat = block_cat(v.bseq_next, v.t8x8, v.i16);
    if (v.bseq_next == BSEQ_END) begin
      block_word = first_word;
    end else if (next_cat == 3'd5) begin
      // Name the last-flag word ahead of an 8x8 block, because a last flag can
      // follow the first significant flag one cycle later. The significant word
      // can still be read on demand within the switch.
      block_word = 7'd48;
    end else begin
      block_word = cbf_word(next_cat);
    end
  endfunction

  // SUCCESSOR TABLE
  // The words that the element after the one in view will need, the likely
  // one first. Flag outcomes are picked by the counter of the flag's class.
  function automatic logic [14:0] successors(input view_t v, input logic predict_one);
    logic [6:0] first;
    logic [6:0] second;
    logic       known;
    logic [5:0] ahead;
    logic [6:0] sig_ahead;
    logic [6:0] last_ahead;
    logic [6:0] motion_first;
    logic [6:0] motion_second;
    first = 7'd0;
    second = 7'd0;
    known = 1'b1;

    // First motion word after a type
    motion_first = (layer_svc && !v.pos[1]) ? 7'd52 : (refs_l0 && !(v.pos[1] && v.pos[2])) ? 7'd10 : 7'd8;
    motion_second = (motion_first == 7'd10) ? 7'd8 : 7'd10;

    case (v.elem)
      // The word of mb_skip_flag is resident, since its bin was just
      // decoded, so both hints can go to the words after a 0 when an intra
      // base record turns residual_prediction_flag into its default.
      E_SKIP: begin
        if (layer_both) begin
          first = 7'd52;
          second = 7'd14;
        end else begin
          first = predict_one ? skip_word : (layer_svc ? layer_word : mb_type_word);
          second = predict_one ? (layer_svc ? layer_word : mb_type_word) : skip_word;
        end
      end
      E_BASE_MODE: begin
        first = predict_one ? 7'd14 : mb_type_word;
        second = predict_one ? mb_type_word : 7'd14;
      end
      E_MBT_I: begin
        first = 7'd13;
        second = 7'd12;
      end
      E_MBT_P, E_MBT_B: begin
        if (v.phase == 2'd1) begin
          first = 7'd13;
          second = 7'd12;
        end else begin
          // Only a first bin of 0 makes B_Direct_16x16, which goes straight
          // to residual_prediction_flag, or to coded_block_pattern when that
          // flag is inferred.
          first = motion_first;
          second = (v.elem == E_MBT_B && layer_svc && !type_later_q) ? (v.pos[3] ? 7'd52 : 7'd14) : motion_second;
        end
      end
      E_SUB_P, E_SUB_B: begin
        first = motion_first;
        second = v.pos[0] ? ((layer_svc && v.pos[3]) ? 7'd52 : 7'd14) : motion_second;
      end
      E_MOTION_PRED: begin
        first = refs_any ? 7'd10 : 7'd8;
        second = 7'd8;
      end
      E_REF: begin
        first = 7'd8;
        second = 7'd9;
      end
      // The last motion item names the words of residual_prediction_flag and
      // coded_block_pattern. A one-bin element is decoded before a word named
      // in its own view arrives, so its successor is named one element early.
      E_MVD: begin
        first = v.comp ? 7'd8 : 7'd9;
        second = (layer_svc && adaptive_residual) ? 7'd52 : 7'd14;
        if (v.pos[0] && v.comp) begin
          first = (layer_svc && adaptive_residual) ? 7'd52 : 7'd14;
          second = (layer_svc && adaptive_residual) ? 7'd14 : 7'd15;
        end
      end
      E_PREV, E_REM: begin
        first = 7'd12;
        second = 7'd14;
      end
      E_T8: begin
        first = 7'd11;
        second = 7'd12;
      end
      E_CHROMA: begin
        first = v.i16 ? 7'd11 : 7'd14;
        second = v.i16 ? 7'd16 : 7'd15;
      end
      E_CBP: begin
        first = (v.phase == 2'd0) ? 7'd15 : 7'd11;
        second = (v.phase == 2'd0) ? 7'd11 : 7'd17;
      end
      E_RES_PRED: begin
        first = 7'd14;
        second = 7'd11;
      end
      E_QPD: begin
        first = block_word(v);
        second = sig_word(block_cat(v.bseq_next, v.t8x8, v.i16));
      end
      E_CBF: begin
        first = predict_one ? sig_word(v.cat) : block_word(v);
        second = predict_one ? level_word(v.cat) : sig_word(v.cat);
      end
      E_SIG, E_LAST: begin
        // 8x8 blocks name the words of the position four ahead, because a word
        // named by the second hint is usable only four cycles later.
        ahead = (v.pos > 6'd58) ? 6'd62 : v.pos + 6'd4;
        sig_ahead = 7'd46 + 7'(SIG8X8[ahead] >= 4'd8);
        last_ahead = 7'd48 + 7'(ahead >= 6'd60);
        if (v.cat == 3'd5) begin
          first = (v.elem == E_SIG) ? last_ahead : sig_ahead;
        end else if (v.pos[5:2] == 4'd3 || (v.cat == 3'd3)) begin
          first = level_word(v.cat);
        end else begin
          first = sig_word(v.cat) + 7'(v.pos[5:2]) + 7'd1;
        end
        second = (v.cat == 3'd5 && v.elem == E_SIG) ? sig_ahead : level_word(v.cat);
      end
      // The last level of a block names the next block's flag and
      // significance words, for the same reason.
      E_LEVEL: begin
        first = level_word(v.cat) + 7'd1;
        second = block_word(v);
        if (v.comp && v.bseq_next != BSEQ_END) begin
          first = block_word(v);
          second = sig_word(block_cat(v.bseq_next, v.t8x8, v.i16));
        end
      end
      E_EOS: begin
        first = first_word;
        second = (slice_type == SLICE_I) ? (layer_both ? 7'd14 : 7'd0) : mb_type_word;
      end
      default: begin
        known = 1'b0;
      end
    endcase
    successors = {known, first, second};
  endfunction

  // FLAG COUNTERS
  // The contract gives no valMPS of the context in use, so each class keeps
  // its two-bit counter on the decoded flag value, which follows valMPS as
  // long as the context keeps its MPS.
  always_comb begin
    flag = 1'b1;
    case (elem)
      E_SKIP: flag_class = 2'd0;
      E_CBF: flag_class = 2'd1;
      E_BASE_MODE: flag_class = 2'd2;
      default: begin
        flag = 1'b0;
        flag_class = 2'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        counter[i] <= 2'b01;
      end
    end else if (bin_step && bin_valid && flag) begin
      if (bin_value && counter[flag_class] != 2'b11) begin
        counter[flag_class] <= counter[flag_class] + 2'd1;
      end else if (!bin_value && counter[flag_class] != 2'b00) begin
        counter[flag_class] <= counter[flag_class] - 2'd1;
      end
    end
  end

  // B TYPE PAST ITS FIRST BIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      type_later_q <= 1'b0;
    end else if (elem != E_MBT_B) begin
      type_later_q <= 1'b0;
    end else if (bin_step && bin_valid) begin
      type_later_q <= 1'b1;
    end
  end

  function automatic logic predict(input view_t v);
    case (v.elem)
      E_SKIP: predict = counter[0][1];
      E_CBF: predict = counter[1][1];
      E_BASE_MODE: predict = counter[2][1];
      default: predict = 1'b0;
    endcase
  endfunction

  // FETCH HINTS
  assign chosen = successors(view_current, predict(view_current));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_alt_valid <= 1'b0;
      fetch_word <= '0;
      fetch_alt_word <= '0;
    end else begin
      fetch_valid <= active && chosen[14];
      fetch_alt_valid <= active && chosen[14];
      fetch_word <= chosen[13:7];
      fetch_alt_word <= chosen[6:0];
    end
  end

endmodule
