// Bin decoding pipeline of one engine: context memory, reservoir and arithmetic decoder.
module cabac_bin_pipe
  import cabac_pkg::*;
#(
  parameter int WORDS = 4              // reservoir size in context-memory words
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beats from the input buffer
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_error,
  output logic         beat_ready,

  // slice control
  output logic         slice_start,
  output logic [127:0] descriptor,
  output logic         slice_ready,
  output logic         slice_cut,
  output logic         command_end,
  output logic         data_exhausted,
  input  logic         slice_end,
  input  logic         slice_done,

  // bin requests
  input  logic         req_valid,
  input  logic [1:0]   req_kind,
  input  logic [9:0]   req_addr,
  input  logic         req_pending,      // req_addr holds a request, shown or held for record room
  output logic         bin_valid,
  output logic         bin_value,
  output logic         window_ok,        // the bit window holds the request's bits

  // word fetch hints
  input  logic         fetch_valid,
  input  logic [6:0]   fetch_word,
  input  logic         fetch_alt_valid,
  input  logic [6:0]   fetch_alt_word,

  // I_PCM
  input  logic         pcm_req,
  output logic         pcm_valid,
  output logic [7:0]   pcm_byte,
  input  logic         pcm_done
);

  localparam int PAIRS = WORDS * (WORDS - 1) / 2;

  // Position of the age bit of entries i < j.
  function automatic int pair(input int i, input int j);
    pair = i * (2 * WORDS - i - 1) / 2 + (j - i - 1);
  endfunction

  // ALIGNER
  logic       descriptor_take;
  logic       image_valid;
  logic [5:0] image_index;
  logic       image_ready;
  logic       image_done;
  logic [8:0] window_bits;
  logic [4:0] window_avail;
  logic       data_end;
  logic       consume;
  logic [3:0] consume_bits;

  cabac_aligner u_aligner (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_error      (beat_error),
    .beat_ready      (beat_ready),
    .descriptor_take (descriptor_take),
    .image_valid     (image_valid),
    .image_index     (image_index),
    .image_ready     (image_ready),
    .image_done      (image_done),
    .command_cut     (slice_cut),
    .command_end     (command_end),
    .slice_end       (slice_end),
    .slice_done      (slice_done),
    .window_bits     (window_bits),
    .window_avail    (window_avail),
    .data_end        (data_end),
    .consume         (consume),
    .consume_bits    (consume_bits),
    .exhausted       (data_exhausted),
    .pcm_req         (pcm_req),
    .pcm_valid       (pcm_valid),
    .pcm_byte        (pcm_byte),
    .pcm_done        (pcm_done)
  );

  // DESCRIPTOR
  always_ff @(posedge clk) begin
    if (descriptor_take) begin
      descriptor <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_start <= 1'b0;
    end else begin
      slice_start <= descriptor_take;
    end
  end

  // IMAGE LOAD
  // Each image beat stays at the head of the buffer for two cycles, one per
  // word, because the write port takes one word a cycle.
  logic half_q;
  logic image_last;

  assign image_ready = half_q;
  assign image_last = image_valid && half_q && (image_index == 6'(IMAGE_BEATS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || descriptor_take) begin
      half_q <= 1'b0;
    end else if (image_valid) begin
      half_q <= !half_q;
    end
  end

  // DECODER CONTROL
  logic init_pending_q;
  logic decoder_ready_q;
  logic slice_ready_q;
  logic init_go;

  assign init_go = init_pending_q && (window_avail >= 5'd9 || data_end);
  assign slice_ready = slice_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n || descriptor_take || slice_done) begin
      init_pending_q <= 1'b0;
      decoder_ready_q <= 1'b0;
      slice_ready_q <= 1'b0;
    end else begin
      if (image_last || pcm_done) begin
        init_pending_q <= 1'b1;
      end else if (init_go) begin
        init_pending_q <= 1'b0;
      end
      if (pcm_done) begin
        decoder_ready_q <= 1'b0;
      end else if (init_go) begin
        decoder_ready_q <= 1'b1;
      end
      if (init_go) begin
        slice_ready_q <= 1'b1;
      end
    end
  end

  // RESERVOIR
  logic [WORDS-1:0] entry_valid_q;
  logic [WORDS-1:0] entry_dirty_q;
  logic [6:0]       entry_word_q [WORDS];
  logic [55:0]      entry_data_q [WORDS];   // eight models of seven bits, slot 0 lowest
  logic [PAIRS-1:0] older_q;                // entry i used before entry j

  logic             alt_valid_q;
  logic [6:0]       alt_word_q;
  logic             inflight_q;
  logic [6:0]       inflight_word_q;

  logic [6:0]       req_word;
  logic [2:0]       req_slot;
  logic [WORDS-1:0] req_match;
  logic [WORDS-1:0] fetch_match;
  logic [WORDS-1:0] alt_match;
  logic             req_hit;
  logic             req_kept;
  logic [6:0]       model;

  assign req_word = req_addr[9:3];
  assign req_slot = req_addr[2:0];

  always_comb begin
    model = '0;
    for (int e = 0; e < WORDS; e++) begin
      req_match[e] = entry_valid_q[e] && (entry_word_q[e] == req_word);
      fetch_match[e] = entry_valid_q[e] && (entry_word_q[e] == fetch_word);
      alt_match[e] = entry_valid_q[e] && (entry_word_q[e] == alt_word_q);
      model = model | (entry_data_q[e][7*req_slot +: 7] & {7{req_match[e]}});
    end
  end

  assign req_hit = |req_match;

  // A request that the parser holds while the record buffer is full counts
  // as shown for the read port and the victim choice. Otherwise the fills of
  // its successors' hints can evict its word over the stall, and the word is
  // read again once room returns.
  assign req_kept = req_valid || req_pending;

  // BIN LOOP
  logic       regular;
  logic       bin_go;
  logic [5:0] next_state;
  logic       next_mps;
  logic [3:0] used_bits;

  assign regular = (req_kind == BIN_REGULAR);
  assign window_ok = data_end || (window_avail >= (regular ? 5'd7 : 5'd1));
  assign bin_go = req_valid && decoder_ready_q && !data_exhausted && window_ok
               && (regular ? req_hit : (req_kind != 2'd3));
  assign bin_valid = bin_go;

  cabac_arith_dec u_arith (
    .clk        (clk),
    .init       (init_go),
    .decode     (bin_go),
    .kind       (req_kind),
    .state      (model[5:0]),
    .mps        (model[6]),
    .bits       (window_bits),
    .bin        (bin_value),
    .next_state (next_state),
    .next_mps   (next_mps),
    .used_bits  (used_bits)
  );

  assign consume = init_go || bin_go;
  assign consume_bits = used_bits;

  // READ PORT
  // Priority: the word of a stalled request, the predicted word, then the
  // word of the other branch one cycle later. The other branch goes ahead
  // of the predicted word when no request is shown, as below.
  logic       demand;
  logic       fetch_need;
  logic       alt_need;
  logic       read_go;
  logic       alt_read;
  logic       alt_keep;
  logic       bin_go_q;
  logic       alt_bin_q;     // the second hint came from a cycle that decoded a bin
  logic       alt_first;
  logic       fetch_go;
  logic [6:0] read_word;

  assign demand = req_kept && regular && !req_hit && !(inflight_q && inflight_word_q == req_word);
  assign fetch_need = fetch_valid && !(|fetch_match) && !(inflight_q && inflight_word_q == fetch_word);
  assign alt_need = alt_valid_q && !(|alt_match) && !(inflight_q && inflight_word_q == alt_word_q);
  assign read_go = image_done && (demand || fetch_need || alt_need);
  assign read_word = demand ? req_word : (fetch_go ? fetch_word : alt_word_q);
  assign alt_read = read_go && read_word == alt_word_q;

  // A second hint from a cycle that decoded a bin is read before a first
  // hint from a cycle without one while no request is shown. A full record
  // buffer holds the request of the element after a mispredicted flag, the
  // hints already name that element's successors, and the element's own word
  // is the one that the flag's second hint named.
  assign alt_first = alt_need && alt_bin_q && !bin_go_q && !req_valid;
  assign fetch_go = fetch_need && !alt_first;

  // An unread second hint gives way only to the hints of a cycle that
  // decoded a bin. While a request is held (a full record buffer, for one)
  // the hints come from the waiting element's successors, and the word
  // that the waiting element itself may need would be lost.
  assign alt_keep = alt_valid_q && alt_need && !alt_read && !bin_go_q;

  always_ff @(posedge clk) begin
    if (!rst_n || descriptor_take) begin
      alt_valid_q <= 1'b0;
      inflight_q <= 1'b0;
      bin_go_q <= 1'b0;
    end else begin
      bin_go_q <= bin_go;
      if (fetch_alt_valid && !alt_keep) begin
        alt_valid_q <= 1'b1;
      end else if (!alt_need || (read_go && !demand && !fetch_go)) begin
        alt_valid_q <= 1'b0;
      end
      inflight_q <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_alt_valid && !alt_keep) begin
      alt_word_q <= fetch_alt_word;
      alt_bin_q <= bin_go_q;
    end
    inflight_word_q <= read_word;
  end

  // VICTIM
  // The entry of the current request is never replaced, because its model
  // may be updated in the same cycle. A resident word is never read from the
  // memory, so the write-back of a victim cannot meet a read of its address.
  // The words of both hints are kept as well, because a late fill for the
  // element before would otherwise evict the word that the next element
  // needs. At most three entries are kept, so WORDS must be at least 4.
  logic [WORDS-1:0] candidate;
  logic [WORDS-1:0] free;
  logic [WORDS-1:0] oldest;
  logic [WORDS-1:0] victim;
  logic [WORDS-1:0] fill;
  logic [WORDS-1:0] update;
  logic             writeback;
  logic [6:0]       victim_word;
  logic [55:0]      victim_data;

  logic [WORDS-1:0] older [WORDS];       // older[i][j]: entry i used before entry j

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      for (int j = 0; j < WORDS; j++) begin
        if (i < j) begin
          older[i][j] = older_q[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = !older_q[pair(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    candidate = ~((req_match & {WORDS{req_kept}}) | (fetch_match & {WORDS{fetch_valid}})
                  | (alt_match & {WORDS{alt_valid_q}}));
    free = candidate & ~entry_valid_q;
    for (int i = 0; i < WORDS; i++) begin
      oldest[i] = candidate[i];
      for (int j = 0; j < WORDS; j++) begin
        if (j != i && candidate[j] && !older[i][j]) begin
          oldest[i] = 1'b0;
        end
      end
    end
    victim = (free != '0) ? (free & (~free + 1'b1)) : oldest;
    fill = victim & {WORDS{inflight_q && !descriptor_take}};
    update = req_match & {WORDS{bin_go && regular}};
    victim_word = '0;
    victim_data = '0;
    for (int e = 0; e < WORDS; e++) begin
      victim_word = victim_word | (entry_word_q[e] & {7{victim[e]}});
      victim_data = victim_data | (entry_data_q[e] & {56{victim[e]}});
    end
    writeback = |(fill & entry_valid_q & entry_dirty_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || descriptor_take) begin
      entry_valid_q <= '0;
      entry_dirty_q <= '0;
    end else begin
      for (int e = 0; e < WORDS; e++) begin
        if (fill[e]) begin
          entry_valid_q[e] <= 1'b1;
          entry_dirty_q[e] <= 1'b0;
        end else if (update[e]) begin
          entry_dirty_q[e] <= 1'b1;
        end
      end
    end
  end

  // AGE
  // An entry becomes the newest when a bin uses it, when a hint names it or
  // when it is filled, in that order of precedence within one cycle.
  logic [1:0] recency [WORDS];

  always_comb begin
    for (int e = 0; e < WORDS; e++) begin
      if (update[e]) begin
        recency[e] = 2'd3;
      end else if ((fetch_valid && fetch_match[e]) || (alt_valid_q && alt_match[e])) begin
        recency[e] = 2'd2;
      end else if (fill[e]) begin
        recency[e] = 2'd1;
      end else begin
        recency[e] = 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q <= '0;
    end else begin
      for (int i = 0; i < WORDS; i++) begin
        for (int j = i + 1; j < WORDS; j++) begin
          if (recency[i] > recency[j]) begin
            older_q[pair(i, j)] <= 1'b0;
          end else if (recency[j] > recency[i]) begin
            older_q[pair(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  // ENTRY DATA
  logic [63:0] read_data;
  logic [55:0] read_models;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      read_models[7*s +: 7] = read_data[8*s +: 7];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WORDS; e++) begin
      if (fill[e]) begin
        entry_word_q[e] <= inflight_word_q;
        entry_data_q[e] <= read_models;
      end else if (update[e]) begin
        // The slot is decoded with constant selects. A variable part-select
        // here becomes a negative-offset select in the netlist, which some
        // netlist simulators misread.
        for (int s = 0; s < 8; s++) begin
          if (req_slot == 3'(s)) begin
            entry_data_q[e][7*s +: 7] <= {next_mps, next_state};
          end
        end
      end
    end
  end

  // CONTEXT MEMORY
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  always_comb begin
    write_enable = image_valid || writeback;
    write_address = victim_word;
    for (int s = 0; s < 8; s++) begin
      write_data[8*s +: 8] = {1'b0, victim_data[7*s +: 7]};
    end
    if (image_valid) begin
      write_address = {image_index, half_q};
      write_data = half_q ? beat_data[127:64] : beat_data[63:0];
    end
  end

  cabac_ctx_ram u_ctx_ram (
    .clk           (clk),
    .read_enable   (read_go),
    .read_address  (read_word),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // CHECKS
  // The checks wait until the domain has been reset, since gate-level runs start from any
  // state. The flag starts at 0 in simulation and feeds nothing in the netlist.
  logic reset_seen = 1'b0;
  logic checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = rst_n && reset_seen;

  same_word: assert property (@(posedge clk) disable iff (!checking) !(read_go && write_enable && read_word == write_address));
  image_owns_port: assert property (@(posedge clk) disable iff (!checking) !(image_valid && writeback));
  known_kind: assert property (@(posedge clk) disable iff (!checking) !(req_valid && req_kind == 2'd3));

endmodule
