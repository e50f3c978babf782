// Macroblock-layer syntax flow of slice_data(), one bin request at a time.
module cabac_mb_parser #(
  parameter bit ENHANCED = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  // slice control
  input  logic         slice_start,
  input  logic [127:0] descriptor,
  input  logic         slice_ready,
  input  logic         slice_cut,
  input  logic         command_end,
  input  logic         data_exhausted,
  output logic         slice_end,
  output logic         slice_done,
  output logic         active,
  output logic [3:0]   end_status,
  // bins
  output logic         req_valid,
  output logic [1:0]   req_kind,
  output logic [9:0]   req_addr,
  output logic         req_pending,      // req_addr holds a request, shown or held for record room
  input  logic         bin_valid,
  input  logic         bin_value,
  // I_PCM samples
  output logic         pcm_req,
  input  logic         pcm_valid,
  input  logic [7:0]   pcm_byte,
  output logic         pcm_done,
  // predictor
  output logic [24:0]  pred_view,
  output logic         pred_bin_step,
  output logic [4:0]   pred_elem,
  // neighbours
  output logic         nb_seek,
  output logic [6:0]   nb_seek_col,
  output logic         nb_need_motion,
  output logic         nb_mb_end,
  output logic [13:0]  nb_mb_flags,
  output logic [2:0]   nb_mb_cbf_dc,
  input  logic         nb_top_ready,
  input  logic         nb_motion_ready,
  input  logic         nb_commit_ready,
  output logic [49:0]  nb_write_zero,
  output logic [49:0]  nb_write_one,
  output logic         nb_bin_step,
  input  logic [27:0]  left_flags,
  input  logic [27:0]  top_flags,
  input  logic [27:0]  next_flags,
  input  logic [95:0]  left_mvd,
  input  logic [95:0]  top_mvd,
  input  logic [15:0]  cur_cbf_luma,
  input  logic [7:0]   cur_cbf_chroma,
  input  logic [7:0]   cur_ref,
  input  logic [383:0] cur_mvd,
  // records
  output logic         rec_push,
  output logic [5:0]   rec_kind,
  output logic [9:0]   rec_index,
  output logic [15:0]  rec_value,
  input  logic         rec_room,
  // inter-layer store, base side
  output logic         il_wr_valid,
  output logic [12:0]  il_wr_mb,
  output logic [63:0]  il_wr_data,
  output logic         il_start,
  output logic         il_au_start,
  output logic [7:0]   il_width,
  input  logic         il_hold,
  // inter-layer store, enhancement side
  output logic         il_rd_req,
  output logic [13:0]  il_rd_mb,
  output logic [13:0]  il_rd_release,
  output logic         il_rd_coupled,
  output logic         il_rd_ratio,
  input  logic         il_rd_valid,
  input  logic [63:0]  il_rd_data
);

  import cabac_pkg::*;

  // ELEMENT CODES
  localparam logic [4:0] E_NONE = 5'd0;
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

  // STEPS
  localparam logic [4:0] S_IDLE = 5'd0;
  localparam logic [4:0] S_INIT = 5'd1;
  localparam logic [4:0] S_WAIT = 5'd2;
  localparam logic [4:0] S_MB_START = 5'd3;
  localparam logic [4:0] S_BIN = 5'd4;
  localparam logic [4:0] S_MBT_DONE = 5'd5;
  localparam logic [4:0] S_SUB_DONE = 5'd6;
  localparam logic [4:0] S_CBP_DONE = 5'd7;
  localparam logic [4:0] S_PCM = 5'd10;
  localparam logic [4:0] S_IL_WAIT = 5'd11;
  localparam logic [4:0] S_BM_INFER = 5'd13;
  localparam logic [4:0] S_AFTER_PRED = 5'd14;
  localparam logic [4:0] S_END = 5'd15;
  localparam logic [4:0] S_PCM_END = 5'd17;
  localparam logic [4:0] S_MOTION = 5'd18;
  localparam logic [4:0] S_MOTION_ENTER = 5'd19;

  // MOTION LOOP PHASES ({kind, list})
  localparam logic [1:0] M_PRED = 2'd0;
  localparam logic [1:0] M_REF = 2'd1;
  localparam logic [1:0] M_MVD = 2'd2;

  localparam logic [5:0] BSEQ_END = 6'd27;

  typedef struct packed {
    logic [4:0]  step;
    logic [4:0]  ret;          // step after the inter-layer record arrives
    logic [4:0]  elem;
    logic [1:0]  phase;
    logic [5:0]  bin_idx;
    logic [7:0]  history;
    logic [16:0] value;
    logic [4:0]  egk;
    logic        req;
    logic [1:0]  req_kind;
    logic [9:0]  req_addr;
    logic        rec_push;
    logic [5:0]  rec_kind;
    logic [9:0]  rec_index;
    logic [15:0] rec_value;
    logic        seek;
    logic        need_motion;
    logic        mb_end;
    logic        done_pulse;
    logic        il_req;
    logic        il_write;
    logic        commit;       // the macroblock record waits for the neighbour store
    logic        mb_begin;
    logic [13:0] commit_addr;
    logic [3:0]  status;
    // position
    logic [13:0] mb_addr;
    logic [13:0] next_addr;
    logic [6:0]  col;
    logic [7:0]  row;
    logic [12:0] mbs_left;
    logic [12:0] base_row;     // first base macroblock of the co-located base row
    logic        avail_a;
    logic        avail_b;
    logic        avail_b_next;
    logic        last_col;
    logic [6:0]  col_left;     // columns right of the current one
    logic [7:0]  top_wait;     // macroblocks until the top neighbour is in the slice
    // macroblock
    logic        skip;
    logic        intra;
    logic        inxn;
    logic        i16;
    logic        pcm;
    logic        direct16;
    logic        t8x8;
    logic        base_mode;
    logic        res_pred;
    logic        chroma_nz;
    logic        qpd_nz;
    logic        prev_qpd_nz;
    logic        any_coeff;
    logic [2:0]  cbf_dc;
    logic [5:0]  mb_type;
    logic [5:0]  cbp;
    logic [1:0]  shape;
    logic [3:0]  uses_l0;
    logic [3:0]  uses_l1;
    logic [15:0] sub_types;
    logic        small_parts;
    logic [3:0]  mp_l0;
    logic [3:0]  mp_l1;
    logic [23:0] passes;       // partitions of each motion pass, pass {kind, list} in bits 4p+3:4p
    logic        motion_first;
    logic        il_have;
    // loops
    logic [1:0]  mkind;
    logic        list;
    logic [1:0]  part;
    logic [1:0]  sub;
    logic        comp;
    logic [3:0]  corner;       // raster 4x4 index of the partition's corner
    logic [15:0] mvd_mask;     // 4x4 blocks of the partition
    logic        nxt_valid;    // the motion item after the current one
    logic [1:0]  nxt_kind;
    logic        nxt_list;
    logic [1:0]  nxt_part;
    logic [1:0]  nxt_sub;
    logic [3:0]  nxt_corner;
    logic [15:0] nxt_mask;
    logic [4:0]  blk;
    // residual
    logic [5:0]  bseq_next;    // position of the next residual block
    logic [26:0] blocks_left;  // blocks after bseq_next
    logic [2:0]  cat;
    logic [3:0]  rblk;
    logic        icbcr;
    logic [5:0]  pos;
    logic [63:0] sigmap;       // significant positions, less those whose level is decoded
    logic [6:0]  ncoeff;
    logic [2:0]  gt1;
    logic [2:0]  eq1;
  } state_t;

  typedef struct packed {
    logic        cbf_we;
    logic        cbf_chroma;
    logic [15:0] cbf_mask;
    logic        ref_we;
    logic        ref_list;
    logic [3:0]  ref_mask;
    logic        ref_gt0;
    logic        mvd_we;
    logic        mvd_list;
    logic        mvd_comp;
    logic [15:0] mvd_mask;
    logic [5:0]  mvd_abs;
  } write_t;

  state_t      cur;
  state_t      hold;
  state_t      cand [2];
  state_t      flow [2];
  write_t      writes [2];
  logic [9:0]  cand_addr [2];
  state_t      chosen;
  logic        abort;
  logic [3:0]  abort_status;

  // SLICE PARAMETERS
  logic [2:0]  slice_type;
  logic [1:0]  layer;
  logic [12:0] first_mb;
  logic [12:0] mb_count;
  logic [7:0]  width;
  logic        coupled;
  logic        ratio_2to1;
  logic [4:0]  refs_l0;
  logic [4:0]  refs_l1;
  logic        t8x8_mode;
  logic        direct_8x8_inference;
  logic        adaptive_base;
  logic        default_base;
  logic        adaptive_motion;
  logic        default_motion;
  logic        adaptive_residual;
  logic        default_residual;
  logic [7:0]  slice_id;
  logic [5:0]  slice_qp;
  logic        layer_svc;
  logic        slice_b;
  logic        il_coupled;
  logic        inferred_motion;    // motion_prediction_flag takes its default

  assign slice_type = descriptor[D_SLICE_TYPE +: 3];
  assign slice_qp = descriptor[D_SLICE_QP +: 6];
  assign layer = descriptor[D_LAYER +: 2];
  assign first_mb = descriptor[D_FIRST_MB +: 13];
  assign mb_count = descriptor[D_MB_COUNT +: 13];
  assign width = descriptor[D_WIDTH +: 8];
  assign coupled = descriptor[D_COUPLED];
  assign ratio_2to1 = descriptor[D_RATIO];
  assign refs_l0 = descriptor[D_REFS_L0 +: 5];
  assign refs_l1 = descriptor[D_REFS_L1 +: 5];
  assign t8x8_mode = descriptor[D_T8X8_MODE];
  assign direct_8x8_inference = descriptor[D_DIRECT_8X8];
  assign adaptive_base = descriptor[D_ADAPT_BASE];
  assign default_base = descriptor[D_DEFAULT_BASE];
  assign adaptive_motion = descriptor[D_ADAPT_MOTION];
  assign default_motion = descriptor[D_DEFAULT_MOTION];
  assign adaptive_residual = descriptor[D_ADAPT_RESIDUAL];
  assign default_residual = descriptor[D_DEFAULT_RESIDUAL];
  assign slice_id = descriptor[D_SLICE_ID +: 8];
  assign layer_svc = ENHANCED && layer == LAYER_SVC;
  assign slice_b = slice_type == SLICE_B;
  assign il_coupled = layer_svc && coupled;
  assign inferred_motion = layer_svc && !adaptive_motion;

  // INTER-LAYER RECORD AND START-UP REGISTERS
  logic [63:0] il_rec;
  logic [3:0]  div_left;
  logic [12:0] div_rem;
  logic [14:0] div_divisor;
  logic [7:0]  div_quot;
  logic [8:0]  pcm_count;
  logic [7:0]  pcm_low;
  logic        il_pending;
  logic        cut_seen;

  // HELPERS
  function automatic logic [5:0] highest_set(input logic [63:0] map);
    highest_set = 6'd0;
    for (int i = 0; i < 64; i++) begin
      if (map[i]) begin
        highest_set = 6'(i);
      end
    end
  endfunction

  function automatic logic [1:0] sub_shape(input logic bslice, input logic [3:0] sub_type);
    if (!bslice) begin
      sub_shape = sub_type[1:0];
    end else begin
      case (sub_type)
        4'd4, 4'd6, 4'd8: sub_shape = 2'd1;
        4'd5, 4'd7, 4'd9: sub_shape = 2'd2;
        4'd10, 4'd11, 4'd12: sub_shape = 2'd3;
        default: sub_shape = 2'd0;
      endcase
    end
  endfunction

  function automatic logic [1:0] sub_lists(input logic bslice, input logic [3:0] sub_type);
    if (!bslice) begin
      sub_lists = 2'b01;
    end else begin
      case (sub_type)
        4'd0: sub_lists = 2'b00;
        4'd1, 4'd4, 4'd5, 4'd10: sub_lists = 2'b01;
        4'd2, 4'd6, 4'd7, 4'd11: sub_lists = 2'b10;
        default: sub_lists = 2'b11;
      endcase
    end
  endfunction

  // Prediction lists of the two partitions of B types 4 to 21.
  function automatic logic [3:0] pair_lists(input logic [5:0] mb_type);
    case ((mb_type - 6'd4) >> 1)
      6'd0: pair_lists = {2'b01, 2'b01};
      6'd1: pair_lists = {2'b10, 2'b10};
      6'd2: pair_lists = {2'b10, 2'b01};
      6'd3: pair_lists = {2'b01, 2'b10};
      6'd4: pair_lists = {2'b11, 2'b01};
      6'd5: pair_lists = {2'b11, 2'b10};
      6'd6: pair_lists = {2'b01, 2'b11};
      6'd7: pair_lists = {2'b10, 2'b11};
      default: pair_lists = {2'b11, 2'b11};
    endcase
  endfunction

  // Corner (raster 4x4 index) and 4x4 coverage of a motion partition.
  function automatic logic [19:0] part_geometry(input logic [1:0] shape, input logic [1:0] part,
                                                input logic [1:0] sshape, input logic [1:0] sub);
    logic [3:0]  corner;
    logic [15:0] mask;
    logic [3:0]  base;
    case (shape)
      2'd0: begin
        corner = 4'd0;
        mask = 16'hFFFF;
      end
      2'd1: begin
        corner = {part[0], 3'd0};
        mask = part[0] ? 16'hFF00 : 16'h00FF;
      end
      2'd2: begin
        corner = {2'd0, part[0], 1'b0};
        mask = part[0] ? 16'hCCCC : 16'h3333;
      end
      default: begin
        base = {part[1], 1'b0, part[0], 1'b0};
        case (sshape)
          2'd0: begin
            corner = base;
            mask = 16'h0033 << base;
          end
          2'd1: begin
            corner = base + {1'b0, sub[0], 2'd0};
            mask = 16'h0003 << corner;
          end
          2'd2: begin
            corner = base + {3'd0, sub[0]};
            mask = 16'h0011 << corner;
          end
          default: begin
            corner = base + {1'b0, sub[1], 1'b0, sub[0]};
            mask = 16'h0001 << corner;
          end
        endcase
      end
    endcase
    part_geometry = {corner, mask};
  endfunction

  function automatic logic [3:0] part_ref_mask(input logic [1:0] shape, input logic [1:0] part);
    case (shape)
      2'd0: part_ref_mask = 4'b1111;
      2'd1: part_ref_mask = part[0] ? 4'b1100 : 4'b0011;
      2'd2: part_ref_mask = part[0] ? 4'b1010 : 4'b0101;
      default: part_ref_mask = 4'b0001 << part;
    endcase
  endfunction

  function automatic logic [2:0] sub_count(input logic [1:0] sshape);
    case (sshape)
      2'd0: sub_count = 3'd1;
      2'd3: sub_count = 3'd4;
      default: sub_count = 3'd2;
    endcase
  endfunction

  // Partitions visited by one pass of the motion loops.
  function automatic logic [3:0] motion_mask(input state_t s, input logic [1:0] kind, input logic list);
    logic [3:0] uses;
    uses = list ? s.uses_l1 : s.uses_l0;
    case (kind)
      M_PRED: motion_mask = (layer_svc && !inferred_motion) ? uses : 4'd0;
      M_REF: motion_mask = uses & ~(inferred_motion ? {4{default_motion}} : list ? s.mp_l1 : s.mp_l0)
                           & {4{(list ? refs_l1 : refs_l0) != 5'd0}};
      default: motion_mask = uses;
    endcase
  endfunction

  // Partitions of all six passes of the motion loops.
  function automatic logic [23:0] motion_passes(input state_t s);
    for (int p = 0; p < 6; p++) begin
      motion_passes[4 * p +: 4] = motion_mask(s, 2'(p >> 1), p[0]);
    end
  endfunction

  // Next pass and partition of the motion loops after (kind, list, part), or
  // the first one when first is set.
  function automatic logic [5:0] motion_next(input logic [23:0] passes, input logic [1:0] kind, input logic list,
                                             input logic [1:0] part, input logic first);
    logic [4:0]  from;
    logic [23:0] later;
    from = {kind, list, part};
    motion_next = 6'd0;
    for (int k = 0; k < 24; k++) begin
      later[k] = passes[k] && (first || 5'(k) > from);
    end
    for (int k = 23; k >= 0; k--) begin
      if (later[k]) begin
        motion_next = {1'b1, 5'(k)};
      end
    end
  endfunction

  // Residual blocks of the macroblock as a mask of positions: 0 luma DC, 1
  // to 16 luma 4x4 blocks (the first of each four for 8x8 transform blocks),
  // 17 and 18 chroma DC, 19 to 26 chroma AC.
  function automatic logic [26:0] blocks_present(input logic [5:0] cbp, input logic t8x8, input logic i16);
    blocks_present[0] = i16;
    for (int k = 0; k < 16; k++) begin
      blocks_present[1 + k] = cbp[k >> 2] && (!t8x8 || (k & 3) == 0);
    end
    blocks_present[17] = cbp[5:4] != 2'd0;
    blocks_present[18] = cbp[5:4] != 2'd0;
    for (int k = 19; k < 27; k++) begin
      blocks_present[k] = cbp[5];
    end
  endfunction

  // First position in a block mask, BSEQ_END when it is empty.
  function automatic logic [5:0] first_block(input logic [26:0] blocks);
    first_block = BSEQ_END;
    for (int k = 26; k >= 0; k--) begin
      if (blocks[k]) begin
        first_block = 6'(k);
      end
    end
  endfunction

  function automatic logic [5:0] last_position(input logic [2:0] cat);
    case (cat)
      3'd1, 3'd4: last_position = 6'd14;
      3'd3: last_position = 6'd3;
      3'd5: last_position = 6'd63;
      default: last_position = 6'd15;
    endcase
  endfunction

  function automatic state_t start_elem(input state_t s, input logic [4:0] elem);
    state_t n;
    n = s;
    n.step = S_BIN;
    n.elem = elem;
    n.phase = 2'd0;
    n.bin_idx = 6'd0;
    n.history = 8'd0;
    n.value = 17'd0;
    n.egk = 5'd0;
    n.req = 1'b1;
    n.req_kind = (elem == E_EOS) ? BIN_TERMINATE : BIN_REGULAR;
    start_elem = n;
  endfunction

  // Motion item after (kind, list, part, sub): the next sub-macroblock
  // partition, else the next partition or pass of the motion loops.
  function automatic logic [7:0] item_after(input state_t s, input logic [1:0] kind, input logic list,
                                            input logic [1:0] part, input logic [1:0] sub);
    logic [5:0] item;
    if (kind == M_MVD && s.shape == 2'd3
        && 3'(sub) + 3'd1 < sub_count(sub_shape(slice_b, s.sub_types[4 * part +: 4]))) begin
      item_after = {1'b1, kind, list, part, sub + 2'd1};
    end else begin
      item = motion_next(s.passes, kind, list, part, 1'b0);
      item_after = {item, 2'd0};
    end
  endfunction

  function automatic state_t set_next(input state_t s, input logic [7:0] item);
    state_t      n;
    logic [19:0] geometry;
    n = s;
    geometry = part_geometry(s.shape, item[3:2], sub_shape(slice_b, s.sub_types[4 * item[3:2] +: 4]), item[1:0]);
    n.nxt_valid = item[7];
    n.nxt_kind = item[6:5];
    n.nxt_list = item[4];
    n.nxt_part = item[3:2];
    n.nxt_sub = item[1:0];
    n.nxt_corner = geometry[19:16];
    n.nxt_mask = geometry[15:0];
    set_next = n;
  endfunction

  // The read of the base record for residual_prediction_flag starts here
  // and not in S_AFTER_PRED, to keep that step off the switch.
  function automatic state_t leave_motion(input state_t s);
    state_t n;
    n = start_elem(s, E_CBP);
    if (layer_svc) begin
      n.step = S_AFTER_PRED;
      n.req = 1'b0;
      if (adaptive_residual && !s.intra && il_coupled && !s.il_have) begin
        n.step = S_IL_WAIT;
        n.ret = S_AFTER_PRED;
        n.il_req = 1'b1;
      end
    end
    leave_motion = n;
  endfunction

  // Enter the motion item held in the nxt fields, or leave the motion loops,
  // and look up the item after it.
  function automatic state_t enter_next(input state_t s);
    state_t n;
    if (!s.nxt_valid) begin
      n = leave_motion(s);
    end else begin
      n = start_elem(s, (s.nxt_kind == M_PRED) ? E_MOTION_PRED : (s.nxt_kind == M_REF) ? E_REF : E_MVD);
      n.mkind = s.nxt_kind;
      n.list = s.nxt_list;
      n.part = s.nxt_part;
      n.sub = s.nxt_sub;
      n.comp = 1'b0;
      n.corner = s.nxt_corner;
      n.mvd_mask = s.nxt_mask;
      n = set_next(n, item_after(s, s.nxt_kind, s.nxt_list, s.nxt_part, s.nxt_sub));
    end
    enter_next = n;
  endfunction

  function automatic state_t record(input state_t s, input logic [5:0] kind, input logic [9:0] index,
                                    input logic [15:0] value);
    state_t n;
    n = s;
    n.rec_push = 1'b1;
    n.rec_kind = kind;
    n.rec_index = index;
    n.rec_value = value;
    record = n;
  endfunction

  // Inferred motion_prediction_flags go out as one set record, which the
  // record buffer sends as one MOTION_PRED record a partition.
  function automatic state_t infer_motion(input state_t s);
    state_t n;
    n = s;
    if ({s.uses_l1, s.uses_l0} != 8'd0) begin
      n = record(n, REC_MOTION_SET, {2'd0, s.uses_l1, s.uses_l0}, 16'(default_motion));
    end
    n.mp_l0 = s.uses_l0 & {4{default_motion}};
    n.mp_l1 = s.uses_l1 & {4{default_motion}};
    infer_motion = n;
  endfunction

  // Macroblock record and the first element of the macroblock.
  function automatic state_t begin_mb(input state_t s);
    state_t n;
    n = record(s, REC_MB, 10'd0, 16'(s.mb_addr));
    n.mb_begin = 1'b1;
    n.next_addr = s.mb_addr + 14'd1;
    n.last_col = s.col_left == 7'd0;
    n.avail_b_next = s.top_wait <= 8'd1;
    n.skip = 1'b0;
    n.intra = slice_type == SLICE_I;
    n.inxn = 1'b0;
    n.i16 = 1'b0;
    n.pcm = 1'b0;
    n.direct16 = 1'b0;
    n.t8x8 = 1'b0;
    n.base_mode = 1'b0;
    n.res_pred = 1'b0;
    n.chroma_nz = 1'b0;
    n.qpd_nz = 1'b0;
    n.any_coeff = 1'b0;
    n.cbf_dc = 3'd0;
    n.mb_type = 6'd0;
    n.cbp = 6'd0;
    n.shape = 2'd0;
    n.uses_l0 = 4'd0;
    n.uses_l1 = 4'd0;
    n.sub_types = 16'd0;
    n.small_parts = 1'b0;
    n.mp_l0 = 4'd0;
    n.mp_l1 = 4'd0;
    n.il_have = 1'b0;
    n.part = 2'd0;
    n.list = 1'b0;
    if (slice_type != SLICE_I) begin
      n = start_elem(n, E_SKIP);
    end else if (layer_svc && !adaptive_base) begin
      n.step = S_BM_INFER;
      n.req = 1'b0;
    end else begin
      n = start_elem(n, layer_svc ? E_BASE_MODE : E_MBT_I);
    end
    begin_mb = n;
  endfunction

  // End of the macroblock: its record is committed in the background while
  // end_of_slice_flag is decoded.
  function automatic state_t end_mb(input state_t s);
    state_t n;
    n = start_elem(s, E_EOS);
    n.commit_addr = s.mb_addr;
    if (nb_commit_ready && !(il_pending && coupled && !ENHANCED)) begin
      n.mb_end = 1'b1;
      n.il_write = !ENHANCED && coupled;
      n.prev_qpd_nz = s.qpd_nz;
    end else begin
      n.commit = 1'b1;
    end
    end_mb = n;
  endfunction

  // Start residual block target, or end the macroblock when none is left.
  // Blocks holds the positions after target.
  function automatic state_t enter_block(input state_t s, input logic [5:0] target, input logic [26:0] blocks);
    state_t n;
    n = s;
    n.bseq_next = first_block(blocks);
    n.blocks_left = blocks & ~(27'd1 << n.bseq_next);
    n.icbcr = 1'b0;
    n.rblk = 4'd0;
    if (target == BSEQ_END) begin
      n = end_mb(n);
    end else begin
      if (target == 6'd0) begin
        n.cat = 3'd0;
      end else if (target <= 6'd16) begin
        n.cat = s.t8x8 ? 3'd5 : s.i16 ? 3'd1 : 3'd2;
        n.rblk = s.t8x8 ? {2'd0, 2'(target - 6'd1 >> 2)} : 4'(target - 6'd1);
      end else if (target <= 6'd18) begin
        n.cat = 3'd3;
        n.icbcr = target[0] == 1'b0;
      end else begin
        n.cat = 3'd4;
        n.icbcr = target >= 6'd23;
        n.rblk = {2'd0, 2'(target - 6'd19)};
      end
      if (n.cat == 3'd5) begin
        n = start_elem(n, E_SIG);
        n.pos = 6'd0;
        n.sigmap = 64'd0;
        n.ncoeff = 7'd0;
      end else begin
        n = start_elem(n, E_CBF);
      end
    end
    enter_block = n;
  endfunction

  // While the record of the last macroblock is being committed, the first
  // element of the next one takes its neighbour flags from that record and
  // from the read-ahead top record, because the neighbour registers change
  // only at the end of the cycle.
  logic [27:0] left_view;
  logic [27:0] top_view;

  assign left_view = cur.mb_end ? {20'd0, nb_mb_flags[7:0]} : left_flags;
  assign top_view = cur.mb_end ? next_flags : top_flags;

  // CANDIDATE NEXT STATES
  // Path 1 is the state after a bin of value 1. Path 0 is the state after a
  // bin of value 0, or after a step that decodes no bin.
  for (genvar g = 0; g < 2; g++) begin : g_path
    logic        done;
    logic [16:0] value_next;
    logic [5:0]  bin_idx_next;
    logic [7:0]  history_next;
    logic [1:0]  phase_next;
    logic [4:0]  egk_next;
    logic [1:0]  kind_next;
    logic        error;
    logic        b;

    assign b = g[0];

    cabac_debin u_debin (
      .elem         (cur.elem),
      .phase        (cur.phase),
      .bin_idx      (cur.bin_idx),
      .history      (cur.history),
      .value        (cur.value),
      .egk          (cur.egk),
      .limit        (6'(cur.list ? refs_l1 : refs_l0)),
      .bin          (b),
      .done         (done),
      .value_next   (value_next),
      .bin_idx_next (bin_idx_next),
      .history_next (history_next),
      .phase_next   (phase_next),
      .egk_next     (egk_next),
      .kind_next    (kind_next),
      .error        (error)
    );

    always_comb begin : flow_logic
      state_t      n;
      write_t      w;
      logic [15:0] v;
      logic [5:0]  next_pos;
      logic [26:0] present;
      logic [16:0] magnitude;
      logic [5:0]  iv;

      n = cur;
      n.rec_push = 1'b0;
      n.seek = 1'b0;
      n.need_motion = 1'b0;
      n.mb_end = 1'b0;
      n.done_pulse = 1'b0;
      n.il_write = 1'b0;
      n.mb_begin = 1'b0;
      w = '0;
      v = value_next[15:0];
      next_pos = 6'd0;
      present = 27'd0;
      magnitude = 17'd0;
      iv = 6'd0;

      if (cur.step == S_BIN) begin
        // BIN OF THE CURRENT ELEMENT
        n.bin_idx = bin_idx_next;
        n.history = history_next;
        n.value = value_next;
        n.phase = phase_next;
        n.egk = egk_next;
        n.req_kind = kind_next;

        if (error) begin
          n.step = S_END;
          n.status = ERR_DECODE;
          n.req = 1'b0;
        end else if (done) begin
          n.req = 1'b0;
          case (cur.elem)
            E_SKIP: begin
              n = record(n, REC_SKIP, 10'd0, v);
              n.skip = b;
              if (b) begin
                n = end_mb(n);
              end else begin
                n.need_motion = cur.avail_b;
                if (layer_svc && adaptive_base) begin
                  n = start_elem(n, E_BASE_MODE);
                end else if (layer_svc) begin
                  n.step = S_BM_INFER;
                end else begin
                  n = start_elem(n, slice_b ? E_MBT_B : E_MBT_P);
                end
              end
            end

            E_BASE_MODE: begin
              n = record(n, REC_BASE_MODE, 10'd0, v);
              n.base_mode = b;
              if (b) begin
                n.step = S_IL_WAIT;
                n.ret = S_AFTER_PRED;
                n.il_req = il_coupled && !cur.il_have;
              end else begin
                n = start_elem(n, (slice_type == SLICE_I) ? E_MBT_I : slice_b ? E_MBT_B : E_MBT_P);
              end
            end

            E_MBT_I, E_MBT_P, E_MBT_B: begin
              n.step = S_MBT_DONE;
              n.mb_type = value_next[5:0];
            end

            E_SUB_P, E_SUB_B: begin
              n = record(n, REC_SUB_MB_TYPE, 10'(cur.part), v);
              // constant selects only, as in the neighbour arrays
              for (int p = 0; p < 4; p++) begin
                if (cur.part == 2'(p)) begin
                  n.sub_types[4 * p +: 4] = value_next[3:0];
                end
              end
              if (cur.part == 2'd3) begin
                n.step = S_SUB_DONE;
              end else begin
                n = start_elem(n, cur.elem);
                n.part = cur.part + 2'd1;
              end
            end

            E_T8: begin
              n = record(n, REC_TRANSFORM_8X8, 10'd0, v);
              n.t8x8 = b;
              if (cur.inxn && !cur.base_mode) begin
                n = start_elem(n, E_PREV);
                n.blk = 5'd0;
              end else begin
                n = start_elem(n, E_QPD);
              end
            end

            E_PREV, E_REM: begin
              n = record(n, (cur.elem == E_PREV) ? REC_PREV_INTRA_FLAG : REC_REM_INTRA_MODE,
                         10'(cur.blk), v);
              if (cur.elem == E_PREV && !b) begin
                n = start_elem(n, E_REM);
              end else if (cur.blk == (cur.t8x8 ? 5'd3 : 5'd15)) begin
                n = start_elem(n, E_CHROMA);
              end else begin
                n = start_elem(n, E_PREV);
                n.blk = cur.blk + 5'd1;
              end
            end

            E_CHROMA: begin
              n = record(n, REC_CHROMA_PRED_MODE, 10'd0, v);
              n.chroma_nz = value_next[1:0] != 2'd0;
              if (layer_svc) begin
                n.step = S_AFTER_PRED;
                n.elem = E_NONE;
              end else begin
                n = start_elem(n, cur.i16 ? E_QPD : E_CBP);
              end
            end

            E_MOTION_PRED: begin
              n = record(n, REC_MOTION_PRED, {7'd0, cur.list, cur.part}, v);
              if (cur.list) begin
                n.mp_l1[cur.part] = b;
              end else begin
                n.mp_l0[cur.part] = b;
              end
              n.motion_first = 1'b0;
              n.step = S_MOTION;
              n.req = 1'b0;
            end

            E_REF: begin
              n = record(n, REC_REF_IDX, {7'd0, cur.list, cur.part}, v);
              w.ref_we = 1'b1;
              w.ref_list = cur.list;
              w.ref_mask = part_ref_mask(cur.shape, cur.part);
              w.ref_gt0 = value_next != 17'd0;
              n = enter_next(n);
            end

            E_MVD: begin
              n = record(n, REC_MVD, {4'd0, cur.list, cur.comp, cur.part, cur.sub}, v);
              magnitude = cur.value;
              w.mvd_we = 1'b1;
              w.mvd_list = cur.list;
              w.mvd_comp = cur.comp;
              w.mvd_mask = cur.mvd_mask;
              w.mvd_abs = (magnitude > 17'd63) ? 6'd63 : magnitude[5:0];
              if (!cur.comp) begin
                n = start_elem(n, E_MVD);
                n.comp = 1'b1;
              end else begin
                n = enter_next(n);
              end
            end

            E_RES_PRED: begin
              n = record(n, REC_RESIDUAL_PRED, 10'd0, v);
              n.res_pred = b;
              n = start_elem(n, (cur.base_mode || !cur.i16) ? E_CBP : E_QPD);
            end

            E_CBP: begin
              n.step = S_CBP_DONE;
              n.cbp = value_next[5:0];
            end

            E_QPD: begin
              n = record(n, REC_QP_DELTA, 10'd0, v);
              n.qpd_nz = value_next != 17'd0;
              present = blocks_present(cur.cbp, cur.t8x8, cur.i16);
              n = enter_block(n, first_block(present), present & ~(27'd1 << first_block(present)));
              if (cur.t8x8 && n.cat == 3'd5) begin
                w.cbf_we = 1'b1;
                w.cbf_mask = 16'h0033 << {n.rblk[1], 1'b0, n.rblk[0], 1'b0};
              end
            end

            E_CBF: begin
              if (b) begin
                w.cbf_we = 1'b1;
                w.cbf_chroma = cur.cat == 3'd4;
                w.cbf_mask = (cur.cat == 3'd4) ? (16'd1 << {cur.icbcr, cur.rblk[1:0]})
                                              : (16'd1 << {cur.rblk[3], cur.rblk[1], cur.rblk[2], cur.rblk[0]});
                if (cur.cat == 3'd0) begin
                  w.cbf_we = 1'b0;
                  n.cbf_dc[0] = 1'b1;
                end
                if (cur.cat == 3'd3) begin
                  w.cbf_we = 1'b0;
                  n.cbf_dc[1 + 32'(cur.icbcr)] = 1'b1;
                end
                n = start_elem(n, E_SIG);
                n.pos = 6'd0;
                n.sigmap = 64'd0;
                n.ncoeff = 7'd0;
              end else begin
                n = record(n, REC_BLOCK, {cur.cat, cur.icbcr, 2'd0, cur.rblk}, 16'd0);
                n = enter_block(n, cur.bseq_next, cur.blocks_left);
              end
            end

            E_SIG, E_LAST: begin
              if (cur.elem == E_SIG && b) begin
                n = start_elem(n, E_LAST);
                n.sigmap[cur.pos] = 1'b1;
                n.ncoeff = cur.ncoeff + 7'd1;
              end else if (cur.elem == E_LAST && b) begin
                n = record(n, REC_BLOCK, {cur.cat, cur.icbcr, 2'd0, cur.rblk}, 16'(cur.ncoeff));
                n = start_elem(n, E_LEVEL);
                n.sigmap[cur.pos] = 1'b0;
                n.gt1 = 3'd0;
                n.eq1 = 3'd0;
                n.any_coeff = 1'b1;
              end else if (cur.pos + 6'd1 == last_position(cur.cat)) begin
                n = record(n, REC_BLOCK, {cur.cat, cur.icbcr, 2'd0, cur.rblk}, 16'(cur.ncoeff + 7'd1));
                n = start_elem(n, E_LEVEL);
                n.pos = cur.pos + 6'd1;
                n.ncoeff = cur.ncoeff + 7'd1;
                n.gt1 = 3'd0;
                n.eq1 = 3'd0;
                n.any_coeff = 1'b1;
              end else begin
                n = start_elem(n, E_SIG);
                n.pos = cur.pos + 6'd1;
              end
            end

            E_LEVEL: begin
              n = record(n, REC_COEFF, 10'(cur.pos), v);
              if (cur.value == 17'd0) begin
                n.eq1 = (cur.eq1 == 3'd7) ? 3'd7 : cur.eq1 + 3'd1;
              end else begin
                n.gt1 = (cur.gt1 == 3'd7) ? 3'd7 : cur.gt1 + 3'd1;
              end
              next_pos = highest_set(cur.sigmap);
              if (cur.sigmap == 64'd0) begin
                n = enter_block(n, cur.bseq_next, cur.blocks_left);
                if (n.cat == 3'd5 && cur.bseq_next != BSEQ_END) begin
                  w.cbf_we = 1'b1;
                  w.cbf_mask = 16'h0033 << {n.rblk[1], 1'b0, n.rblk[0], 1'b0};
                end
              end else begin
                n = start_elem(n, E_LEVEL);
                n.pos = next_pos;
                n.sigmap[next_pos] = 1'b0;
              end
            end

            E_EOS: begin
              if (b) begin
                n.step = S_END;
                n.status = ERR_NONE;
              end else if (cur.mbs_left == 13'd1) begin
                n.step = S_END;
                n.status = ERR_DECODE;
              end else begin
                n.step = S_MB_START;
                n.mb_addr = cur.next_addr;
                n.mbs_left = cur.mbs_left - 13'd1;
                n.avail_b = cur.avail_b_next;
                n.top_wait = (cur.top_wait == 8'd0) ? 8'd0 : cur.top_wait - 8'd1;
                if (cur.last_col) begin
                  n.col = 7'd0;
                  n.col_left = 7'(width - 8'd1);
                  n.row = cur.row + 8'd1;
                  n.avail_a = 1'b0;
                  if (cur.row[0]) begin
                    n.base_row = cur.base_row + 13'(width[7:1]);
                  end
                end else begin
                  n.col = cur.col + 7'd1;
                  n.col_left = cur.col_left - 7'd1;
                  n.avail_a = 1'b1;
                end
                if (!cur.commit && rec_room && (cur.mb_end || nb_top_ready)) begin
                  n = begin_mb(n);
                end
              end
            end

            default: begin
              n.step = S_END;
              n.status = ERR_DECODE;
            end
          endcase
        end
      end else if (g == 0) begin
        // STEPS WITHOUT A BIN
        n.req = 1'b0;
        case (cur.step)
          S_INIT: begin
            if (div_left == 4'd0 && rec_room) begin
              n.step = S_WAIT;
              n.mb_addr = 14'(first_mb);
              n.col = 7'(div_rem);
              n.col_left = 7'(width - 8'd1 - 8'(div_rem));
              n.top_wait = width;
              n.row = div_quot;
              n.base_row = 13'(div_quot[7:1]) * 13'(width[7:1]);
              n.mbs_left = mb_count;
              n.avail_a = 1'b0;
              n.avail_b = 1'b0;
              n.prev_qpd_nz = 1'b0;
              n = record(n, REC_SLICE, {5'd0, layer, slice_type}, {2'd0, slice_qp, slice_id});
            end
          end

          S_WAIT: begin
            if (slice_ready) begin
              n.step = S_MB_START;
              n.seek = 1'b1;
            end
          end

          S_MB_START: begin
            if (!cur.commit && rec_room && (cur.mb_end || nb_top_ready)) begin
              n = begin_mb(n);
            end
          end

          S_BM_INFER: begin
            if (rec_room) begin
              n = record(n, REC_BASE_MODE, 10'd0, 16'(default_base));
              n.base_mode = default_base;
              if (default_base && il_coupled && !cur.il_have) begin
                n.step = S_IL_WAIT;
                n.ret = S_AFTER_PRED;
                n.il_req = 1'b1;
              end else if (ENHANCED && default_base) begin
                // No base record to wait for, so the macroblock counts as
                // inter and residual_prediction_flag starts here unless its
                // record must be sent first.
                n.il_have = 1'b1;
                n.intra = 1'b0;
                n.inxn = 1'b0;
                n.step = S_AFTER_PRED;
                if (adaptive_residual) begin
                  n = start_elem(n, E_RES_PRED);
                end
              end else begin
                n = start_elem(n, (slice_type == SLICE_I) ? E_MBT_I : slice_b ? E_MBT_B : E_MBT_P);
              end
            end
          end

          S_IL_WAIT: begin
            if (!il_coupled || cur.il_have) begin
              n.step = cur.ret;
              n.il_have = 1'b1;
            end else if (il_rd_valid) begin
              n.step = cur.ret;
              n.il_have = 1'b1;
              n.il_req = 1'b0;
            end
          end

          // A base-mode macroblock takes its intra flags from the base
          // record, which is in place by now.
          S_AFTER_PRED: begin
            if (cur.base_mode) begin
              n.intra = il_coupled && il_rec[9];
              n.inxn = il_coupled && il_rec[9];
            end
            if (adaptive_residual && !n.intra) begin
              if (il_coupled && !cur.il_have) begin
                n.step = S_IL_WAIT;
                n.ret = S_AFTER_PRED;
                n.il_req = 1'b1;
              end else begin
                n = start_elem(n, E_RES_PRED);
              end
            end else if (rec_room) begin
              n = record(n, REC_RESIDUAL_PRED, 10'd0, 16'(default_residual));
              n.res_pred = default_residual;
              n = start_elem(n, (cur.base_mode || !cur.i16) ? E_CBP : E_QPD);
            end
          end

          S_MBT_DONE: begin
            n.intra = slice_type == SLICE_I || (slice_type == SLICE_P && cur.mb_type >= 6'd5)
                      || (slice_b && cur.mb_type >= 6'd23);
            if (rec_room && (n.intra || nb_motion_ready)) begin
              n = record(n, REC_MB_TYPE, 10'd0, 16'(cur.mb_type));
              iv = (slice_type == SLICE_I) ? cur.mb_type : (slice_type == SLICE_P) ? cur.mb_type - 6'd5
                                                                                    : cur.mb_type - 6'd23;
              if (n.intra) begin
                if (iv == 6'd0) begin
                  n.inxn = 1'b1;
                  if (t8x8_mode) begin
                    n = start_elem(n, E_T8);
                  end else begin
                    n = start_elem(n, E_PREV);
                    n.blk = 5'd0;
                  end
                end else if (iv == 6'd25) begin
                  n.pcm = 1'b1;
                  n.step = S_PCM;
                end else begin
                  n.i16 = 1'b1;
                  n.cbp[3:0] = (iv >= 6'd13) ? 4'hF : 4'h0;
                  n.cbp[5:4] = 2'(((iv >= 6'd13) ? iv - 6'd13 : iv - 6'd1) >> 2);
                  n = start_elem(n, E_CHROMA);
                end
              end else if (slice_b && cur.mb_type == 6'd0) begin
                n.direct16 = 1'b1;
                n = leave_motion(n);
              end else if ((slice_b && cur.mb_type == 6'd22) || (!slice_b && cur.mb_type == 6'd3)) begin
                n.shape = 2'd3;
                n = start_elem(n, slice_b ? E_SUB_B : E_SUB_P);
                n.part = 2'd0;
              end else begin
                if (!slice_b) begin
                  n.shape = cur.mb_type[1:0];
                  n.uses_l0 = (cur.mb_type == 6'd0) ? 4'b0001 : 4'b0011;
                end else if (cur.mb_type <= 6'd3) begin
                  n.shape = 2'd0;
                  n.uses_l0 = {3'd0, cur.mb_type[0]};
                  n.uses_l1 = {3'd0, cur.mb_type[1]};
                end else begin
                  n.shape = cur.mb_type[0] ? 2'd2 : 2'd1;
                  n.uses_l0 = {2'd0, pair_lists(cur.mb_type)[2], pair_lists(cur.mb_type)[0]};
                  n.uses_l1 = {2'd0, pair_lists(cur.mb_type)[3], pair_lists(cur.mb_type)[1]};
                end
                n.motion_first = 1'b1;
                n.step = S_MOTION;
              end
            end
          end

          S_SUB_DONE: begin
            if (nb_motion_ready) begin
              for (int p = 0; p < 4; p++) begin
                n.uses_l0[p] = sub_lists(slice_b, cur.sub_types[4 * p +: 4])[0];
                n.uses_l1[p] = sub_lists(slice_b, cur.sub_types[4 * p +: 4])[1];
                if (slice_b && cur.sub_types[4 * p +: 4] == 4'd0) begin
                  n.small_parts = n.small_parts || !direct_8x8_inference;
                end else if (sub_shape(slice_b, cur.sub_types[4 * p +: 4]) != 2'd0) begin
                  n.small_parts = 1'b1;
                end
              end
              // The motion loops are left at once after four B_Direct_8x8, which have no
              // motion item, to keep the switch to the next element within its limit.
              if (slice_b && cur.sub_types == 16'd0) begin
                n = leave_motion(n);
              end else begin
                n.motion_first = 1'b1;
                n.step = S_MOTION;
              end
            end
          end

          // The motion loops are entered in two steps. The first looks up
          // the first item, or the item after a motion_prediction_flag,
          // whose value changes the ref_idx passes. The second enters it.
          // Inferred motion_prediction_flags are not items of the loops, and
          // the first step sends their records.
          S_MOTION: begin
            if (rec_room || !inferred_motion || !cur.motion_first) begin
              n.passes = motion_passes(cur);
              n = set_next(n, cur.motion_first ? {motion_next(n.passes, 2'd0, 1'b0, 2'd0, 1'b1), 2'd0}
                                               : item_after(n, cur.mkind, cur.list, cur.part, cur.sub));
              n.step = S_MOTION_ENTER;
              if (inferred_motion && cur.motion_first) begin
                n = infer_motion(n);
              end
            end
          end

          S_MOTION_ENTER: begin
            n = enter_next(n);
          end

          S_CBP_DONE: begin
            if (rec_room) begin
              n = record(n, REC_CBP, 10'd0, 16'(cur.cbp));
              if (cur.cbp[3:0] != 4'd0 && t8x8_mode
                  && (cur.base_mode || (!cur.inxn && !cur.small_parts && (!cur.direct16 || direct_8x8_inference)))) begin
                n = start_elem(n, E_T8);
              end else if (cur.cbp != 6'd0) begin
                n = start_elem(n, E_QPD);
              end else begin
                n = end_mb(n);
              end
            end
          end

          S_PCM: begin
            if (pcm_valid && pcm_count[0]) begin
              n = record(n, REC_PCM, 10'(pcm_count[8:1]), {pcm_byte, pcm_low});
            end
            if (pcm_valid && pcm_count == 9'd383) begin
              n.step = S_PCM_END;
            end
          end

          // The decoder takes pcm_done at the end of this cycle, and a bin
          // requested any earlier would be decoded from the state before the
          // samples.
          S_PCM_END: begin
            n = end_mb(n);
          end

          // The END record waits for the command's last beat, because a late
          // bs_last turns even a slice that decoded into a length error.
          S_END: begin
            if (rec_room && command_end) begin
              if (cut_seen || slice_cut) begin
                n.status = ERR_LENGTH;
              end
              n = record(n, REC_END, 10'd0, {slice_id, 4'd0, n.status});
              n.done_pulse = 1'b1;
              n.step = S_IDLE;
            end
          end

          default: n.step = cur.step;
        endcase
      end

      flow[g] = n;
      writes[g] = w;
    end

    cabac_ctx_select u_ctx (
      .elem           (flow[g].elem),
      .phase          (flow[g].phase),
      .bin_idx        (flow[g].bin_idx),
      .history           (flow[g].history),
      .slice_b        (slice_b),
      .cat            (flow[g].cat),
      .blk            (flow[g].rblk),
      .icbcr          (flow[g].icbcr),
      .pos            (flow[g].pos),
      .gt1            (flow[g].gt1),
      .eq1            (flow[g].eq1),
      .list           (flow[g].list),
      .comp           (flow[g].comp),
      .part_r         (flow[g].corner),
      .avail_a        (flow[g].avail_a),
      .avail_b        (flow[g].avail_b),
      .cur_intra      (flow[g].intra),
      .prev_qpd_nz    (flow[g].prev_qpd_nz),
      // An uncoupled slice takes the base record as zeros here, because il_rec is cleared only at
      // the end of a macroblock's first cycle, in which S_BM_INFER can already start
      // residual_prediction_flag.
      .base_residual  (il_coupled && il_rec[18]),
      .left_flags     (left_view),
      .top_flags      (top_view),
      .left_mvd       (left_mvd),
      .top_mvd        (top_mvd),
      .cur_cbf_luma   (cur_cbf_luma),
      .cur_cbf_chroma (cur_cbf_chroma),
      .cur_ref        (cur_ref),
      .cur_mvd        (cur_mvd),
      .fwd_cbf_we     (writes[g].cbf_we),
      .fwd_cbf_chroma (writes[g].cbf_chroma),
      .fwd_cbf_mask   (writes[g].cbf_mask),
      .fwd_ref_valid  (writes[g].ref_we),
      .fwd_ref_list   (writes[g].ref_list),
      .fwd_ref_mask   (writes[g].ref_mask),
      .fwd_ref_gt0    (writes[g].ref_gt0),
      .addr           (cand_addr[g])
    );

    always_comb begin
      cand[g] = flow[g];
      cand[g].req_addr = cand_addr[g];
    end
  end

  // STATE UPDATE
  // Every option is complete before the bin arrives, so bin_valid and
  // bin_value only steer the last multiplexer in front of the state flops.
  state_t      option [2];
  state_t      idle_option;
  logic        option_req [2];
  logic        idle_req;
  logic        commit_fire;
  logic        bin_taken;    // cur holds the step of a bin
  logic        bin_overrun;

  assign abort = cur.step != S_IDLE && cur.step != S_END && cur.step != S_INIT && (cut_seen || data_exhausted);
  assign abort_status = cut_seen ? ERR_LENGTH : ERR_DECODE;
  assign commit_fire = cur.commit && nb_commit_ready && !(il_pending && coupled && !ENHANCED);

  function automatic state_t finish(input state_t s);
    state_t n;
    n = s;
    if (abort) begin
      n = hold;
      n.step = S_END;
      n.req = 1'b0;
      n.status = abort_status;
    end
    if (commit_fire) begin
      n.commit = 1'b0;
      n.mb_end = 1'b1;
      n.il_write = !ENHANCED && coupled;
      n.prev_qpd_nz = cur.qpd_nz;
    end
    finish = n;
  endfunction

  always_comb begin
    hold = cur;
    hold.rec_push = 1'b0;
    hold.seek = 1'b0;
    hold.need_motion = 1'b0;
    hold.mb_end = 1'b0;
    hold.done_pulse = 1'b0;
    hold.il_write = 1'b0;
    hold.mb_begin = 1'b0;
    for (int g = 0; g < 2; g++) begin
      option[g] = finish(cand[g]);
      option_req[g] = option[g].step == S_BIN && option[g].req && rec_room;
    end
    idle_option = finish((cur.step == S_BIN) ? hold : cand[0]);
    if (cur.step == S_IDLE && slice_start) begin
      idle_option = hold;
      idle_option.step = S_INIT;
      idle_option.req = 1'b0;
      idle_option.status = ERR_NONE;
      idle_option.il_req = 1'b0;
    end
    idle_req = idle_option.step == S_BIN && idle_option.req && rec_room;
    chosen = (cur.step == S_BIN && bin_valid) ? option[bin_value] : idle_option;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur <= '0;
      req_valid <= 1'b0;
      req_pending <= 1'b0;
      bin_taken <= 1'b0;
    end else begin
      cur <= chosen;
      req_valid <= (cur.step == S_BIN && bin_valid) ? option_req[bin_value] : idle_req;
      req_pending <= chosen.step == S_BIN && chosen.req;
      bin_taken <= cur.step == S_BIN && bin_valid;
    end
  end

  // A bin that reads past the last byte shows as exhaustion only in the next
  // cycle, when its element may already be complete. That element's record
  // is dropped, and the abort above ends the slice in the same cycle.
  assign bin_overrun = bin_taken && data_exhausted;

  // START-UP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_left <= '0;
      cut_seen <= 1'b0;
    end else begin
      if (cur.step == S_IDLE && slice_start) begin
        div_left <= 4'd8;
        cut_seen <= 1'b0;
      end else if (cur.step == S_INIT && div_left != 4'd0) begin
        div_left <= div_left - 4'd1;
      end
      if (slice_cut && (cur.step != S_IDLE || slice_start)) begin
        cut_seen <= 1'b1;
      end
    end
  end

  // The first column and row come from a restoring division of first_mb by
  // the picture width, one quotient bit per cycle while the image loads.
  always_ff @(posedge clk) begin
    if (cur.step == S_IDLE && slice_start) begin
      div_rem <= descriptor[D_FIRST_MB +: 13];
      div_divisor <= {descriptor[D_WIDTH +: 8], 7'd0};
      div_quot <= '0;
    end else if (cur.step == S_INIT && div_left != 4'd0) begin
      div_divisor <= div_divisor >> 1;
      div_quot <= {div_quot[6:0], 15'(div_rem) >= div_divisor};
      if (15'(div_rem) >= div_divisor) begin
        div_rem <= div_rem - 13'(div_divisor);
      end
    end
  end

  // I_PCM SAMPLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pcm_count <= '0;
      pcm_req <= 1'b0;
      pcm_done <= 1'b0;
    end else begin
      pcm_done <= 1'b0;
      if (cur.step != S_PCM) begin
        pcm_count <= '0;
        pcm_req <= chosen.step == S_PCM && !abort;
      end else begin
        if (pcm_valid) begin
          pcm_count <= pcm_count + 9'd1;
        end
        pcm_req <= rec_room && !(pcm_valid && pcm_count == 9'd383) && !abort;
        if (pcm_valid && pcm_count == 9'd383) begin
          pcm_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pcm_valid) begin
      pcm_low <= pcm_byte;
    end
  end

  // INTER-LAYER RECORD
  always_ff @(posedge clk) begin
    if (cur.mb_begin) begin
      il_rec <= '0;
    end else if (il_rd_valid && il_rd_req) begin
      il_rec <= il_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      il_pending <= 1'b0;
      il_wr_valid <= 1'b0;
      il_start <= 1'b0;
    end else begin
      il_wr_valid <= 1'b0;
      il_start <= 1'b0;
      if (cur.il_write) begin
        il_pending <= 1'b1;
      end else if (il_pending && !il_hold) begin
        il_pending <= 1'b0;
        il_wr_valid <= 1'b1;
      end
      if (!ENHANCED && cur.step == S_IDLE && slice_start && descriptor[D_COUPLED]) begin
        il_start <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!ENHANCED && cur.step == S_IDLE && slice_start) begin
      il_wr_mb <= descriptor[D_FIRST_MB +: 13];
    end else if (!ENHANCED && cur.mb_end) begin
      il_wr_mb <= cur.commit_addr[12:0];
    end
    if (!ENHANCED && cur.mb_end) begin
      il_wr_data <= '0;
      il_wr_data[5:0] <= cur.mb_type;
      il_wr_data[7:6] <= (slice_type == SLICE_I) ? 2'd2 : slice_b ? 2'd1 : 2'd0;
      il_wr_data[8] <= cur.skip;
      il_wr_data[9] <= cur.intra;
      il_wr_data[10] <= cur.pcm;
      il_wr_data[16:11] <= cur.cbp;
      il_wr_data[17] <= cur.t8x8;
      il_wr_data[18] <= cur.any_coeff || cur.cbp != 6'd0;
      il_wr_data[19] <= cur.base_mode;
      il_wr_data[20] <= cur.res_pred;
      il_wr_data[21] <= cur.mp_l0 != 4'd0;
      il_wr_data[22] <= cur.mp_l1 != 4'd0;
      il_wr_data[35:23] <= cur.commit_addr[12:0];
    end
  end

  assign il_au_start = descriptor[D_AU_START];
  assign il_width = ENHANCED ? 8'd0 : width;

  // Enhancement reads: the co-located base macroblock and the lowest base
  // address still needed, which for 2:1 keeps a base row until the second
  // enhancement row that maps to it has finished.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      il_rd_req <= 1'b0;
      il_rd_coupled <= 1'b0;
      il_rd_ratio <= 1'b0;
      il_rd_mb <= '0;
      il_rd_release <= '0;
    end else begin
      il_rd_req <= ENHANCED && chosen.il_req && !(il_rd_valid && il_rd_req);
      if (ENHANCED && cur.step == S_WAIT) begin
        il_rd_coupled <= il_coupled;
        il_rd_ratio <= ratio_2to1;
        il_rd_release <= '0;
      end else if (ENHANCED && cur.step == S_IDLE && !slice_start) begin
        il_rd_coupled <= 1'b0;
      end
      if (ENHANCED && cur.mb_begin) begin
        if (ratio_2to1) begin
          il_rd_mb <= 14'(cur.base_row + 13'(cur.col[6:1]));
          il_rd_release <= 14'(cur.row[0] ? cur.base_row + 13'(cur.col[6:1]) : cur.base_row);
        end else begin
          il_rd_mb <= cur.mb_addr;
          il_rd_release <= cur.mb_addr;
        end
      end
    end
  end

  // OUTPUTS
  assign req_kind = cur.req_kind;
  assign req_addr = cur.req_addr;
  assign rec_push = cur.rec_push && !bin_overrun;
  assign rec_kind = cur.rec_kind;
  assign rec_index = cur.rec_index;
  assign rec_value = cur.rec_value;
  assign slice_end = cur.step == S_END;
  assign slice_done = cur.done_pulse;
  assign active = cur.step != S_IDLE;
  assign end_status = cur.status;

  // Macroblock and sub-macroblock types have no block position, so the
  // predictor gets in that field what selects the next element. Bit 0 marks
  // the last sub_mb_type after three direct ones, bits 1 and 2 an inferred
  // motion_prediction_flag and its default, bit 3 adaptive residual prediction.
  // Bit 0 of a motion vector difference marks the last motion item, and the
  // component bit of a level marks the last level of its block.
  // The first residual block is entered only when mb_qp_delta ends, so the
  // view of mb_qp_delta names that block in place of the stale next position.
  function automatic logic [24:0] view(input state_t s);
    logic [5:0] pos;
    logic       comp;
    logic [5:0] bseq_next;
    pos = s.pos;
    comp = s.comp;
    bseq_next = s.bseq_next;
    if (s.elem == E_QPD) begin
      bseq_next = first_block(blocks_present(s.cbp, s.t8x8, s.i16));
    end
    if (s.elem == E_MBT_P || s.elem == E_MBT_B || s.elem == E_SUB_P || s.elem == E_SUB_B) begin
      pos = {2'd0, adaptive_residual, default_motion, inferred_motion,
             s.elem == E_SUB_B && s.part == 2'd3 && s.sub_types[11:0] == 12'd0};
    end
    if (s.elem == E_MVD) begin
      pos = {5'd0, !s.nxt_valid};
    end
    if (s.elem == E_LEVEL) begin
      comp = s.sigmap == 64'd0;
    end
    view = {(s.step == S_BIN) ? s.elem : E_NONE, s.phase, s.cat, pos, comp, bseq_next, s.t8x8, s.i16};
  endfunction

  assign pred_view = view(cur);
  assign pred_bin_step = cur.step == S_BIN;
  assign pred_elem = cur.step == S_BIN ? cur.elem : E_NONE;

  assign nb_seek = cur.seek;
  assign nb_seek_col = cur.col;
  assign nb_need_motion = cur.need_motion;
  assign nb_mb_end = cur.mb_end;
  assign nb_mb_flags = {cur.cbp, cur.base_mode, cur.t8x8, cur.chroma_nz, slice_b && (cur.skip || cur.direct16),
                        cur.pcm, !cur.inxn, cur.intra, cur.skip};
  assign nb_mb_cbf_dc = cur.cbf_dc;

  // Writes of an aborted slice are dropped.
  assign nb_write_zero = abort ? '0 : writes[0];
  assign nb_write_one = abort ? '0 : writes[1];
  assign nb_bin_step = cur.step == S_BIN;

endmodule
