// Left-neighbour registers, current macroblock arrays and the top-neighbour store.
module cabac_neighbor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   width,
  // macroblock sequencing
  input  logic         seek,           // slice start: the first macroblock is in column seek_col
  input  logic [6:0]   seek_col,
  input  logic         need_motion,    // the current macroblock decodes motion vector differences
  input  logic         mb_end,         // commit the current macroblock
  input  logic [13:0]  mb_flags,       // skip, intra, not_inxn, pcm, direct, chroma_nz, t8x8, base_mode, cbp
  input  logic [2:0]   mb_cbf_dc,      // luma, Cb, Cr DC coded_block_flag
  output logic         top_ready,
  output logic         motion_ready,
  output logic         commit_ready,
  // array writes after a bin of value 0 (or a step without a bin) and of value 1
  input  logic [49:0]  write_zero,
  input  logic [49:0]  write_one,
  input  logic         bin_step,       // the parser waits for a bin
  input  logic         bin_valid,
  input  logic         bin_value,
  // neighbour data
  output logic [27:0]  left_flags,
  output logic [27:0]  top_flags,
  output logic [27:0]  next_flags,     // top of the next macroblock, valid while commit_ready
  output logic [95:0]  left_mvd,
  output logic [95:0]  top_mvd,
  output logic [15:0]  cur_cbf_luma,
  output logic [7:0]   cur_cbf_chroma,
  output logic [7:0]   cur_ref,
  output logic [383:0] cur_mvd
);

  // RECORD FIELDS
  localparam int F_MOTION = 8;

  logic [6:0]   cur_col;
  logic [6:0]   col_a;            // column of the next macroblock
  logic [6:0]   col_b;            // the column after that
  logic         single_column;
  logic [6:0]   last_column;
  logic         two_ahead;

  logic [63:0]  top_word0;
  logic [63:0]  top_word1;
  logic         top0_valid;
  logic         top1_valid;
  logic         need1;
  logic [63:0]  next_word0;
  logic         next0_valid;
  logic [63:0]  ahead_word0;
  logic         ahead_valid;
  logic [63:0]  a_word;
  logic         a_valid;
  logic [63:0]  b_word;
  logic         b_valid;

  logic [63:0]  buf_word0;
  logic [63:0]  buf_word1;
  logic [6:0]   buf_col;
  logic         buf0_valid;
  logic         buf1_valid;

  logic         read_busy;        // a read result is on rd_out this cycle
  logic         read_word1;       // it is word 1, else word 0
  logic [6:0]   read_col;

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [63:0]  ram_wd;
  logic [63:0]  ram_rd;

  logic         want_read1;
  logic         want_a;
  logic         want_b;
  logic         issue_read1;
  logic         issue_a;
  logic         issue_b;
  logic         issue_write;
  logic         forward_read1;
  logic         forward_a;
  logic         forward_b;

  logic [127:0] record;
  logic [27:0]  right_flags;
  logic [95:0]  right_mvd;
  logic [95:0]  bottom_mvd;
  logic [5:0]   cbp_eff;
  logic         pcm;
  logic         skip;
  logic         motion;

  // CURRENT MACROBLOCK ARRAYS
  // Both candidate writes are applied ahead of the bin, and the bin value
  // only picks one of the two results.
  typedef struct packed {
    logic        cbf_we;
    logic        cbf_chroma;
    logic [15:0] cbf_mask;        // raster luma blocks, or {Cr, Cb} chroma blocks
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

  write_t       writes [2];
  logic [15:0]  cbf_luma_after [2];
  logic [7:0]   cbf_chroma_after [2];
  logic [7:0]   ref_after [2];
  logic [383:0] mvd_after [2];

  assign writes[0] = write_zero;
  assign writes[1] = write_one;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      cbf_luma_after[g] = cur_cbf_luma;
      cbf_chroma_after[g] = cur_cbf_chroma;
      ref_after[g] = cur_ref;
      mvd_after[g] = cur_mvd;
      if (writes[g].cbf_we && !writes[g].cbf_chroma) begin
        cbf_luma_after[g] = cur_cbf_luma | writes[g].cbf_mask;
      end
      if (writes[g].cbf_we && writes[g].cbf_chroma) begin
        cbf_chroma_after[g] = cur_cbf_chroma | writes[g].cbf_mask[7:0];
      end
      if (writes[g].ref_we) begin
        for (int i = 0; i < 4; i++) begin
          if (writes[g].ref_mask[i]) begin
            ref_after[g][4 * int'(writes[g].ref_list) + i] = writes[g].ref_gt0;
          end
        end
      end
      // List and component are compared rather than added to the offset,
      // because a variable select on the left becomes a negative-offset
      // select in the netlist.
      if (writes[g].mvd_we) begin
        for (int l = 0; l < 2; l++) begin
          for (int c = 0; c < 2; c++) begin
            for (int i = 0; i < 16; i++) begin
              if (writes[g].mvd_mask[i] && writes[g].mvd_list == 1'(l) && writes[g].mvd_comp == 1'(c)) begin
                mvd_after[g][6 * (32 * l + 16 * c + i) +: 6] = writes[g].mvd_abs;
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mb_end || seek) begin
      cur_cbf_luma <= '0;
      cur_cbf_chroma <= '0;
      cur_ref <= '0;
      cur_mvd <= '0;
    end else if (bin_step && bin_valid) begin
      cur_cbf_luma <= cbf_luma_after[bin_value];
      cur_cbf_chroma <= cbf_chroma_after[bin_value];
      cur_ref <= ref_after[bin_value];
      cur_mvd <= mvd_after[bin_value];
    end else if (!bin_step) begin
      cur_cbf_luma <= cbf_luma_after[0];
      cur_cbf_chroma <= cbf_chroma_after[0];
      cur_ref <= ref_after[0];
      cur_mvd <= mvd_after[0];
    end
  end

  // RECORD OF THE CURRENT MACROBLOCK
  assign skip = mb_flags[0];
  assign pcm = mb_flags[3];
  assign motion = !mb_flags[0] && !mb_flags[1];

  always_comb begin
    cbp_eff = mb_flags[13:8];
    if (pcm) begin
      cbp_eff = 6'h2F;
    end else if (skip) begin
      cbp_eff = 6'h00;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        bottom_mvd[6 * (4 * j + i) +: 6] = cur_mvd[6 * (16 * j + 12 + i) +: 6];
        right_mvd[6 * (4 * j + i) +: 6] = cur_mvd[6 * (16 * j + 4 * i + 3) +: 6];
      end
    end
  end

  always_comb begin
    record = '0;
    record[7:0] = mb_flags[7:0];
    record[F_MOTION] = motion;
    record[10:9] = {cbp_eff[3], cbp_eff[2]};
    record[12:11] = cbp_eff[5:4];
    record[13] = mb_cbf_dc[0] || pcm;
    record[17:14] = pcm ? 4'hF : cur_cbf_luma[15:12];
    record[18] = mb_cbf_dc[1] || pcm;
    record[19] = mb_cbf_dc[2] || pcm;
    record[21:20] = pcm ? 2'b11 : cur_cbf_chroma[3:2];
    record[23:22] = pcm ? 2'b11 : cur_cbf_chroma[7:6];
    record[25:24] = cur_ref[3:2];
    record[27:26] = cur_ref[7:6];
    record[127:28] = {4'd0, bottom_mvd};

    right_flags = record[27:0];
    right_flags[10:9] = {cbp_eff[3], cbp_eff[1]};
    right_flags[17:14] = pcm ? 4'hF : {cur_cbf_luma[15], cur_cbf_luma[11], cur_cbf_luma[7], cur_cbf_luma[3]};
    right_flags[21:20] = pcm ? 2'b11 : {cur_cbf_chroma[3], cur_cbf_chroma[1]};
    right_flags[23:22] = pcm ? 2'b11 : {cur_cbf_chroma[7], cur_cbf_chroma[5]};
    right_flags[25:24] = {cur_ref[3], cur_ref[1]};
    right_flags[27:26] = {cur_ref[7], cur_ref[5]};
  end

  // LEFT NEIGHBOUR
  always_ff @(posedge clk) begin
    if (mb_end) begin
      left_flags <= right_flags;
      left_mvd <= right_mvd;
    end
  end

  // TOP NEIGHBOUR
  assign single_column = width == 8'd1;
  assign two_ahead = width >= 8'd3;
  assign top_flags = top_word0[27:0];
  assign next_flags = single_column ? record[27:0] : next_word0[27:0];
  assign top_mvd = top_word0[F_MOTION] ? {top_word1[59:0], top_word0[63:28]} : 96'd0;
  assign top_ready = top0_valid;
  // Word 1 counts as ready while its read result is on the port, because
  // the motion loops reach the first motion vector difference two steps later.
  assign motion_ready = top1_valid || (read_busy && read_word1) || !need1 || !top_word0[F_MOTION];
  assign commit_ready = (a_valid || single_column)
                        && ((!buf0_valid && !buf1_valid) || (issue_write && !(buf0_valid && buf1_valid)));

  function automatic logic [6:0] next_column(input logic [6:0] col);
    next_column = (col == last_column) ? 7'd0 : col + 7'd1;
  endfunction

  // STORE PORT
  // Word 0 is read two columns ahead, so that a run of skipped macroblocks
  // never waits for the store. The write buffer drains ahead of the second
  // read-ahead slot, so a skipped macroblock can commit right after the one
  // before it. That slot may also be read in the commit cycle, since its
  // result is routed to the first slot once the columns have moved on. A read of the column held in the write buffer takes the
  // buffer's data, because the store returns the old record until the
  // buffer has drained.
  assign want_read1 = (need1 || need_motion) && !top1_valid && top_word0[F_MOTION] && top0_valid
                      && !(read_busy && read_word1 && read_col == cur_col);
  assign want_a = !next0_valid && !single_column && !(read_busy && !read_word1 && read_col == col_a);
  assign want_b = two_ahead && !ahead_valid && !(read_busy && !read_word1 && read_col == col_b);
  assign forward_read1 = want_read1 && buf1_valid && buf_col == cur_col;
  assign forward_a = want_a && buf0_valid && buf_col == col_a && !mb_end && !seek;
  assign forward_b = want_b && buf0_valid && buf_col == col_b && !seek;
  assign issue_read1 = want_read1 && !forward_read1 && !mb_end && !seek;
  assign issue_a = !issue_read1 && want_a && !forward_a && !mb_end && !seek;
  assign issue_write = !issue_read1 && !issue_a && (buf0_valid || buf1_valid);
  assign issue_b = !issue_read1 && !issue_a && !issue_write && want_b && !forward_b && !seek;

  always_comb begin
    ram_ce = issue_read1 || issue_a || issue_b || issue_write;
    ram_we = issue_write;
    ram_addr = {issue_b ? col_b : col_a, 1'b0};
    ram_wd = buf_word0;
    if (issue_read1) begin
      ram_addr = {cur_col, 1'b1};
    end else if (issue_write) begin
      ram_addr = {buf_col, !buf0_valid};
      ram_wd = buf0_valid ? buf_word0 : buf_word1;
    end
  end

  cabac_nb_ram u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wd),
    .rd_out  (ram_rd)
  );

  // READ-AHEAD SLOTS
  // A read result is routed by its column, so a result that lands after the
  // columns have moved on still finds its slot.
  always_comb begin
    a_word = next_word0;
    a_valid = next0_valid;
    b_word = ahead_word0;
    b_valid = ahead_valid;
    if (forward_a) begin
      a_word = buf_word0;
      a_valid = 1'b1;
    end
    if (forward_b) begin
      b_word = buf_word0;
      b_valid = 1'b1;
    end
    if (read_busy && !read_word1 && read_col == col_a && !next0_valid) begin
      a_word = ram_rd;
      a_valid = 1'b1;
    end
    if (read_busy && !read_word1 && read_col == col_b && !ahead_valid) begin
      b_word = ram_rd;
      b_valid = 1'b1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_word1 <= 1'b0;
      top0_valid <= 1'b0;
      top1_valid <= 1'b0;
      next0_valid <= 1'b0;
      ahead_valid <= 1'b0;
      need1 <= 1'b0;
      buf0_valid <= 1'b0;
      buf1_valid <= 1'b0;
      cur_col <= '0;
      col_a <= '0;
      col_b <= '0;
    end else begin
      read_busy <= issue_read1 || issue_a || issue_b;
      read_word1 <= issue_read1;

      if (issue_write) begin
        if (buf0_valid) begin
          buf0_valid <= 1'b0;
        end else begin
          buf1_valid <= 1'b0;
        end
      end

      if (need_motion) begin
        need1 <= 1'b1;
      end
      if (forward_read1 || (read_busy && read_word1 && read_col == cur_col && need1)) begin
        top1_valid <= 1'b1;
      end
      next0_valid <= a_valid;
      ahead_valid <= b_valid;

      if (seek) begin
        cur_col <= seek_col;
        col_a <= next_column(seek_col);
        col_b <= next_column(next_column(seek_col));
        top0_valid <= 1'b1;
        top1_valid <= 1'b0;
        next0_valid <= 1'b0;
        ahead_valid <= 1'b0;
        need1 <= 1'b0;
      end else if (mb_end) begin
        cur_col <= col_a;
        col_a <= col_b;
        col_b <= next_column(col_b);
        top0_valid <= 1'b1;
        top1_valid <= single_column;
        next0_valid <= b_valid;
        ahead_valid <= 1'b0;
        need1 <= 1'b0;
        buf0_valid <= 1'b1;
        buf1_valid <= motion;
      end
    end
  end

  // Datapath registers carry no reset.
  always_ff @(posedge clk) begin
    last_column <= 7'(width - 8'd1);
    read_col <= issue_read1 ? cur_col : issue_b ? col_b : col_a;
    if (mb_end) begin
      buf_word0 <= record[63:0];
      buf_word1 <= record[127:64];
      buf_col <= cur_col;
    end
    if (seek) begin
      top_word0 <= '0;
    end else if (mb_end) begin
      top_word0 <= single_column ? record[63:0] : a_word;
      top_word1 <= record[127:64];
    end else if (forward_read1) begin
      top_word1 <= buf_word1;
    end else if (read_busy && read_word1 && read_col == cur_col) begin
      top_word1 <= ram_rd;
    end
    next_word0 <= mb_end ? b_word : a_word;
    ahead_word0 <= b_word;
  end

endmodule
