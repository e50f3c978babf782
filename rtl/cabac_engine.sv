// One CABAC decoding engine: input buffer, bin pipeline and syntax units.
module cabac_engine #(
  parameter bit ENHANCED = 0,
  parameter int ENGINE_ID = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  // beats from the dispatcher
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic         in_error,
  output logic         in_credit,
  // records to the packer
  output logic         rec_valid,
  output logic [31:0]  rec_data,
  output logic         rec_last,
  input  logic         rec_credit,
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
  input  logic [63:0]  il_rd_data,
  // status
  output logic         busy,
  output logic         bin_pulse,
  output logic         error_valid,
  output logic [3:0]   error_code,
  output logic [7:0]   error_slice_id
);

  import cabac_pkg::*;

  localparam int IN_DEPTH = ENHANCED ? ENH_IN_DEPTH : BASE_IN_DEPTH;

  // INPUT BUFFER
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_error;
  logic         beat_ready;
  logic         fifo_valid;
  logic         command_open;

  cabac_in_fifo #(
    .DEPTH (IN_DEPTH)
  ) u_in_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_last   (in_last),
    .in_error  (in_error),
    .in_credit (in_credit),
    .out_valid (fifo_valid),
    .out_data  (beat_data),
    .out_last  (beat_last),
    .out_error (beat_error),
    .out_ready (beat_ready)
  );

  // A disabled engine finishes the command it holds and takes no new
  // descriptor until it is enabled again.
  logic enabled;

  assign beat_valid = fifo_valid && (enabled || command_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_open <= 1'b0;
      enabled <= 1'b0;
    end else begin
      enabled <= enable;
      if (beat_valid && beat_ready) begin
        command_open <= !beat_last;
      end
    end
  end

  // BIN PIPELINE
  logic         slice_start;
  logic [127:0] descriptor;
  logic         slice_ready;
  logic         slice_cut;
  logic         command_end;
  logic         data_exhausted;
  logic         slice_end;
  logic         slice_done;
  logic         req_valid;
  logic [1:0]   req_kind;
  logic [9:0]   req_addr;
  logic         req_pending;
  logic         bin_valid;
  logic         bin_value;
  logic         window_ok;
  logic         fetch_valid;
  logic [6:0]   fetch_word;
  logic         fetch_alt_valid;
  logic [6:0]   fetch_alt_word;
  logic         pcm_req;
  logic         pcm_valid;
  logic [7:0]   pcm_byte;
  logic         pcm_done;

  cabac_bin_pipe u_bin_pipe (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_error      (beat_error),
    .beat_ready      (beat_ready),
    .slice_start     (slice_start),
    .descriptor      (descriptor),
    .slice_ready     (slice_ready),
    .slice_cut       (slice_cut),
    .command_end     (command_end),
    .data_exhausted  (data_exhausted),
    .slice_end       (slice_end),
    .slice_done      (slice_done),
    .req_valid       (req_valid),
    .req_kind        (req_kind),
    .req_addr        (req_addr),
    .req_pending     (req_pending),
    .bin_valid       (bin_valid),
    .bin_value       (bin_value),
    .window_ok       (window_ok),
    .fetch_valid     (fetch_valid),
    .fetch_word      (fetch_word),
    .fetch_alt_valid (fetch_alt_valid),
    .fetch_alt_word  (fetch_alt_word),
    .pcm_req         (pcm_req),
    .pcm_valid       (pcm_valid),
    .pcm_byte        (pcm_byte),
    .pcm_done        (pcm_done)
  );

  // SYNTAX
  logic         active;
  logic [3:0]   end_status;
  logic [24:0]  pred_view;
  logic         pred_bin_step;
  logic [4:0]   pred_elem;
  logic         nb_seek;
  logic [6:0]   nb_seek_col;
  logic         nb_need_motion;
  logic         nb_mb_end;
  logic [13:0]  nb_mb_flags;
  logic [2:0]   nb_mb_cbf_dc;
  logic         nb_top_ready;
  logic         nb_motion_ready;
  logic         nb_commit_ready;
  logic [49:0]  nb_write_zero;
  logic [49:0]  nb_write_one;
  logic         nb_bin_step;
  logic [27:0]  left_flags;
  logic [27:0]  top_flags;
  logic [27:0]  next_flags;
  logic [95:0]  left_mvd;
  logic [95:0]  top_mvd;
  logic [15:0]  cur_cbf_luma;
  logic [7:0]   cur_cbf_chroma;
  logic [7:0]   cur_ref;
  logic [383:0] cur_mvd;
  logic         rec_push;
  logic [5:0]   rec_kind;
  logic [9:0]   rec_index;
  logic [15:0]  rec_value;
  logic         rec_room;
  logic         rec_empty;
  logic         end_sent;
  logic         il_wr_valid_int;
  logic [12:0]  il_wr_mb_int;
  logic [63:0]  il_wr_data_int;
  logic         il_start_int;
  logic         il_au_start_int;
  logic [7:0]   il_width_int;
  logic         il_rd_req_int;
  logic [13:0]  il_rd_mb_int;
  logic [13:0]  il_rd_release_int;
  logic         il_rd_coupled_int;
  logic         il_rd_ratio_int;

  cabac_mb_parser #(
    .ENHANCED (ENHANCED)
  ) u_parser (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_start     (slice_start),
    .descriptor      (descriptor),
    .slice_ready     (slice_ready),
    .slice_cut       (slice_cut),
    .command_end     (command_end),
    .data_exhausted  (data_exhausted),
    .slice_end       (slice_end),
    .slice_done      (slice_done),
    .active          (active),
    .end_status      (end_status),
    .req_valid       (req_valid),
    .req_kind        (req_kind),
    .req_addr        (req_addr),
    .req_pending     (req_pending),
    .bin_valid       (bin_valid),
    .bin_value       (bin_value),
    .pcm_req         (pcm_req),
    .pcm_valid       (pcm_valid),
    .pcm_byte        (pcm_byte),
    .pcm_done        (pcm_done),
    .pred_view       (pred_view),
    .pred_bin_step   (pred_bin_step),
    .pred_elem       (pred_elem),
    .nb_seek         (nb_seek),
    .nb_seek_col     (nb_seek_col),
    .nb_need_motion  (nb_need_motion),
    .nb_mb_end       (nb_mb_end),
    .nb_mb_flags     (nb_mb_flags),
    .nb_mb_cbf_dc    (nb_mb_cbf_dc),
    .nb_top_ready    (nb_top_ready),
    .nb_motion_ready (nb_motion_ready),
    .nb_commit_ready (nb_commit_ready),
    .nb_write_zero   (nb_write_zero),
    .nb_write_one    (nb_write_one),
    .nb_bin_step     (nb_bin_step),
    .left_flags      (left_flags),
    .top_flags       (top_flags),
    .next_flags      (next_flags),
    .left_mvd        (left_mvd),
    .top_mvd         (top_mvd),
    .cur_cbf_luma    (cur_cbf_luma),
    .cur_cbf_chroma  (cur_cbf_chroma),
    .cur_ref         (cur_ref),
    .cur_mvd         (cur_mvd),
    .rec_push        (rec_push),
    .rec_kind        (rec_kind),
    .rec_index       (rec_index),
    .rec_value       (rec_value),
    .rec_room        (rec_room),
    .il_wr_valid     (il_wr_valid_int),
    .il_wr_mb        (il_wr_mb_int),
    .il_wr_data      (il_wr_data_int),
    .il_start        (il_start_int),
    .il_au_start     (il_au_start_int),
    .il_width        (il_width_int),
    .il_hold         (il_hold),
    .il_rd_req       (il_rd_req_int),
    .il_rd_mb        (il_rd_mb_int),
    .il_rd_release   (il_rd_release_int),
    .il_rd_coupled   (il_rd_coupled_int),
    .il_rd_ratio     (il_rd_ratio_int),
    .il_rd_valid     (il_rd_valid),
    .il_rd_data      (il_rd_data)
  );

  cabac_se_predict u_predict (
    .clk             (clk),
    .rst_n           (rst_n),
    .active          (active),
    .slice_type      (descriptor[D_SLICE_TYPE +: 3]),
    .layer_svc       (ENHANCED && descriptor[D_LAYER +: 2] == LAYER_SVC),
    .refs_l0         (descriptor[D_REFS_L0 +: 5] != 5'd0),
    .refs_any        (descriptor[D_REFS_L0 +: 5] != 5'd0 || descriptor[D_REFS_L1 +: 5] != 5'd0),
    .adaptive_base   (descriptor[D_ADAPT_BASE]),
    .default_base    (descriptor[D_DEFAULT_BASE]),
    .adaptive_residual (descriptor[D_ADAPT_RESIDUAL]),
    .view_current    (pred_view),
    .bin_step        (pred_bin_step),
    .bin_valid       (bin_valid),
    .bin_value       (bin_value),
    .elem            (pred_elem),
    .fetch_valid     (fetch_valid),
    .fetch_word      (fetch_word),
    .fetch_alt_valid (fetch_alt_valid),
    .fetch_alt_word  (fetch_alt_word)
  );

  cabac_neighbor u_neighbor (
    .clk            (clk),
    .rst_n          (rst_n),
    .width          (descriptor[D_WIDTH +: 8]),
    .seek           (nb_seek),
    .seek_col       (nb_seek_col),
    .need_motion    (nb_need_motion),
    .mb_end         (nb_mb_end),
    .mb_flags       (nb_mb_flags),
    .mb_cbf_dc      (nb_mb_cbf_dc),
    .top_ready      (nb_top_ready),
    .motion_ready   (nb_motion_ready),
    .commit_ready   (nb_commit_ready),
    .write_zero     (nb_write_zero),
    .write_one      (nb_write_one),
    .bin_step       (nb_bin_step),
    .bin_valid      (bin_valid),
    .bin_value      (bin_value),
    .left_flags     (left_flags),
    .top_flags      (top_flags),
    .next_flags     (next_flags),
    .left_mvd       (left_mvd),
    .top_mvd        (top_mvd),
    .cur_cbf_luma   (cur_cbf_luma),
    .cur_cbf_chroma (cur_cbf_chroma),
    .cur_ref        (cur_ref),
    .cur_mvd        (cur_mvd)
  );

  cabac_se_format u_format (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (rec_push),
    .kind       (rec_kind),
    .index      (rec_index),
    .value      (rec_value),
    .room       (rec_room),
    .empty      (rec_empty),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_last   (rec_last),
    .rec_credit (rec_credit),
    .end_sent   (end_sent)
  );

  // INTER-LAYER PORTS
  // Each engine drives only its own side of the store, and the other
  // side's outputs are held at 0.
  if (ENHANCED) begin : g_enhanced
    assign il_wr_valid = 1'b0;
    assign il_wr_mb = '0;
    assign il_wr_data = '0;
    assign il_start = 1'b0;
    assign il_au_start = 1'b0;
    assign il_width = '0;
    assign il_rd_req = il_rd_req_int;
    assign il_rd_mb = il_rd_mb_int;
    assign il_rd_release = il_rd_release_int;
    assign il_rd_coupled = il_rd_coupled_int;
    assign il_rd_ratio = il_rd_ratio_int;
  end else begin : g_base
    assign il_wr_valid = il_wr_valid_int;
    assign il_wr_mb = il_wr_mb_int;
    assign il_wr_data = il_wr_data_int;
    assign il_start = il_start_int;
    assign il_au_start = il_au_start_int;
    assign il_width = il_width_int;
    assign il_rd_req = 1'b0;
    assign il_rd_mb = '0;
    assign il_rd_release = '0;
    assign il_rd_coupled = 1'b0;
    assign il_rd_ratio = 1'b0;
  end

  // STATUS
  logic [3:0] error_code_reg;
  logic [7:0] error_slice_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bin_pulse <= 1'b0;
      error_valid <= 1'b0;
      error_code_reg <= '0;
      error_slice_reg <= '0;
    end else begin
      bin_pulse <= bin_valid;
      if (slice_start) begin
        busy <= 1'b1;
      end else if (end_sent && !active && rec_empty) begin
        busy <= 1'b0;
      end
      if (slice_done) begin
        error_code_reg <= end_status;
        error_slice_reg <= descriptor[D_SLICE_ID +: 8];
      end
      error_valid <= end_sent && error_code_reg != ERR_NONE;
    end
  end

  assign error_code = error_code_reg;
  assign error_slice_id = error_slice_reg;

  // CHECKS
  cabac_engine_monitor #(
    .ENHANCED  (ENHANCED),
    .ENGINE_ID (ENGINE_ID)
  ) u_monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .slice_start    (slice_start),
    .slice_done     (slice_done),
    .pcm_req        (pcm_req),
    .req_valid      (req_valid),
    .req_kind       (req_kind),
    .req_addr       (req_addr),
    .bin_valid      (bin_valid),
    .view           (pred_view),
    .fetch_word     (fetch_word),
    .fetch_alt_word (fetch_alt_word),
    .rec_push       (rec_push),
    .rec_room       (rec_room),
    .window_ok      (window_ok),
    .mb_end         (nb_mb_end),
    .coupled        (descriptor[D_COUPLED]),
    .il_hold        (il_hold),
    .il_rd_req      (il_rd_req_int),
    .il_rd_valid    (il_rd_valid)
  );

endmodule
