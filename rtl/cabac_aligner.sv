// Slice command framing, emulation prevention removal and the bit window.
module cabac_aligner
  import cabac_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // beats from the input buffer
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_error,
  output logic         beat_ready,

  // command framing
  output logic         descriptor_take,  // the descriptor beat is taken in this cycle
  output logic         image_valid,      // an image beat is at the head of the buffer
  output logic [5:0]   image_index,
  input  logic         image_ready,      // take the image beat (both words written)
  output logic         image_done,       // all image beats taken
  output logic         command_cut,      // pulse: last beat with error taken
  output logic         command_end,      // the command's last beat has been taken
  input  logic         slice_end,        // the decoder takes no more bits
  input  logic         slice_done,

  // bit window
  output logic [8:0]   window_bits,      // next nine bits, bit 8 first
  output logic [4:0]   window_avail,     // bits held for the decoder
  output logic         data_end,         // no more slice-data bits will arrive
  input  logic         consume,
  input  logic [3:0]   consume_bits,     // arrives late in the cycle
  output logic         exhausted,

  // raw bytes for I_PCM
  input  logic         pcm_req,
  output logic         pcm_valid,
  output logic [7:0]   pcm_byte,
  input  logic         pcm_done
);

  typedef enum logic [2:0] {
    IDLE,
    IMAGE,
    DATA,
    TAIL,
    DRAIN
  } phase_t;

  localparam int WINDOW = 24;

  phase_t       phase_q;
  logic [5:0]   image_count_q;
  logic         image_done_q;
  logic         take;
  logic         cut;
  logic         pop;
  logic         head_done;

  // FRAMING
  // The flags are qualified with beat_valid because an empty buffer shows
  // unknown slot contents in four-state simulation.
  logic last;
  logic cut_beat;

  assign last = beat_valid && beat_last;
  assign cut_beat = last && beat_error;

  // beat_ready is qualified with beat_valid, so a buffer whose valid is
  // gated outside this module never pops a beat that was not seen here.
  always_comb begin
    beat_ready = 1'b0;
    case (phase_q)
      IDLE: beat_ready = beat_valid;
      IMAGE: beat_ready = last || (beat_valid && image_ready);
      DATA: beat_ready = cut_beat || (beat_valid && head_done);
      TAIL: beat_ready = 1'b0;
      DRAIN: beat_ready = beat_valid;
      default: beat_ready = 1'b0;
    endcase
  end

  assign take = beat_ready;
  assign descriptor_take = take && (phase_q == IDLE);
  assign image_valid = beat_valid && !beat_last && (phase_q == IMAGE);
  assign image_index = image_count_q;
  assign image_done = image_done_q;

  assign cut = take && cut_beat;
  assign command_end = phase_q == TAIL;
  assign pop = take && (phase_q == DATA) && !cut_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      image_count_q <= '0;
      image_done_q <= 1'b0;
      command_cut <= 1'b0;
    end else begin
      command_cut <= cut;
      if (descriptor_take) begin
        image_count_q <= '0;
        image_done_q <= 1'b0;
      end else if (take && phase_q == IMAGE && !beat_last) begin
        image_count_q <= image_count_q + 6'd1;
        if (image_count_q == 6'(IMAGE_BEATS - 1)) begin
          image_done_q <= 1'b1;
        end
      end

      case (phase_q)
        IDLE: begin
          if (take) begin
            phase_q <= beat_last ? TAIL : IMAGE;
          end
        end
        IMAGE: begin
          if (take && beat_last) begin
            phase_q <= TAIL;
          end else if (take && image_count_q == 6'(IMAGE_BEATS - 1)) begin
            phase_q <= DATA;
          end
        end
        // A slice can end before its last beat, so the rest of the command is
        // dropped. The last beat is still awaited because a late bs_last must
        // turn the slice's END into a length error.
        DATA: begin
          if (take && beat_last) begin
            phase_q <= TAIL;
          end else if (slice_end) begin
            phase_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (take && beat_last) begin
            phase_q <= TAIL;
          end
        end
        TAIL: begin
          if (slice_done) begin
            phase_q <= IDLE;
          end
        end
        default: ;
      endcase
    end
  end

  // EMULATION PREVENTION
  // Bytes are taken straight from the head of the input buffer, and the beat
  // is popped with its last byte, so no copy of the beat is kept here.
  logic [7:0]   beat_byte [16];
  logic [17:0]  zero;                  // zero[k+2]: byte k is 0x00, zero[1:0] from the previous beat
  logic [15:0]  keep_new;
  logic [20:0]  bytes_left_q;          // carried bytes not yet popped
  logic [1:0]   prev_zero_q;

  always_comb begin
    zero[0] = prev_zero_q[0];
    zero[1] = prev_zero_q[1];
    for (int k = 0; k < 16; k++) begin
      beat_byte[k] = beat_data[8*k +: 8];
      zero[k+2] = (beat_byte[k] == 8'h00);
    end
    for (int k = 0; k < 16; k++) begin
      keep_new[k] = !(beat_byte[k] == 8'h03 && zero[k+1] && zero[k]) && (bytes_left_q > 21'(k));
    end
  end

  // BYTE PICKER
  logic         fresh_q;               // the head beat has given no byte yet
  logic [15:0]  keep_q;
  logic         data_end_q;
  logic         head_data;
  logic [15:0]  keep;
  logic [15:0]  first;
  logic [7:0]   next_byte;
  logic         byte_take;

  assign head_data = beat_valid && (phase_q == DATA) && !cut_beat;
  assign keep = head_data ? (fresh_q ? keep_new : keep_q) : 16'd0;
  assign first = keep & (~keep + 16'd1);
  assign head_done = ((keep & ~(byte_take ? first : 16'd0)) == 16'd0);
  assign data_end = data_end_q;

  always_comb begin
    next_byte = '0;
    for (int k = 0; k < 16; k++) begin
      next_byte = next_byte | (beat_byte[k] & {8{first[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || descriptor_take) begin
      fresh_q <= 1'b1;
      keep_q <= '0;
      data_end_q <= 1'b0;
      prev_zero_q <= '0;
      bytes_left_q <= descriptor_take ? {1'b0, beat_data[D_DATA_BYTES +: 20]} : '0;
    end else begin
      if (pop) begin
        fresh_q <= 1'b1;
        prev_zero_q <= {zero[17], zero[16]};
        bytes_left_q <= (bytes_left_q > 21'd16) ? bytes_left_q - 21'd16 : '0;
        if (beat_last || bytes_left_q <= 21'd16) begin
          data_end_q <= 1'b1;
        end
      end else if (head_data) begin
        fresh_q <= 1'b0;
        keep_q <= keep & ~(byte_take ? first : 16'd0);
      end
      if (cut || phase_q == TAIL) begin
        data_end_q <= 1'b1;
      end
    end
  end

  // BIT WINDOW
  logic [WINDOW-1:0] window_q;         // oldest bit at the top
  logic [4:0]        count_q;          // bits held, skip_q included
  logic [3:0]        skip_q;           // bits consumed in the last cycle, still to be shifted out
  logic [WINDOW-1:0] view;
  logic [4:0]        avail;
  logic [3:0]        skip_d;
  logic              pcm_mode_q;
  logic              pcm_align;
  logic              pcm_take;
  logic              exhausted_q;

  assign avail = (count_q > {1'b0, skip_q}) ? count_q - {1'b0, skip_q} : 5'd0;
  assign view = window_q << skip_q;
  assign byte_take = (keep != 16'd0) && (avail <= 5'(WINDOW - 8));

  assign window_bits = view[WINDOW-1 -: 9];
  assign window_avail = avail;

  // PCM
  assign pcm_align = pcm_req && !pcm_mode_q;
  assign pcm_take = pcm_req && pcm_mode_q && (avail >= 5'd8);
  assign pcm_valid = pcm_take;
  assign pcm_byte = view[WINDOW-1 -: 8];

  always_comb begin
    skip_d = 4'd0;
    if (consume) begin
      skip_d = consume_bits;
    end else if (pcm_align) begin
      skip_d = {1'b0, avail[2:0]};
    end else if (pcm_take) begin
      skip_d = 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || descriptor_take) begin
      window_q <= '0;
      count_q <= '0;
      skip_q <= '0;
      pcm_mode_q <= 1'b0;
      exhausted_q <= 1'b0;
    end else begin
      window_q <= view | (byte_take ? ({next_byte, (WINDOW-8)'(0)} >> avail) : '0);
      count_q <= avail + (byte_take ? 5'd8 : 5'd0);
      skip_q <= skip_d;
      if (pcm_done) begin
        pcm_mode_q <= 1'b0;
      end else if (pcm_req) begin
        pcm_mode_q <= 1'b1;
      end
      if (exhausted || (data_end && pcm_req && pcm_mode_q && avail < 5'd8)) begin
        exhausted_q <= 1'b1;
      end
    end
  end

  // Bits taken past the end show up as skip_q above count_q one cycle later,
  // which keeps the late consume_bits off this flop.
  assign exhausted = exhausted_q || (data_end && ({1'b0, skip_q} > count_q));

  // CHECKS
  // The check waits until the domain has been reset, since gate-level runs start from any
  // state. The flag starts at 0 in simulation and feeds nothing in the netlist.
  logic reset_seen = 1'b0;
  logic checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = rst_n && reset_seen;

  // The decoder and the PCM path never take bits in the same cycle.
  shared_window: assert property (@(posedge clk) disable iff (!checking) !(consume && pcm_req));

endmodule
