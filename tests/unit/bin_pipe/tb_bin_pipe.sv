module tb_bin_pipe;
  import cabac_pkg::*;

  localparam int DEPTH = 4;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_OPS = 65536;
  localparam int MAX_SLICES = 16;
  localparam int TIMEOUT = 2000;

  localparam logic [3:0] OP_BIN = 4'd0;
  localparam logic [3:0] OP_PCM = 4'd1;
  localparam logic [3:0] OP_PCM_DONE = 4'd2;
  localparam logic [3:0] OP_SLICE_DONE = 4'd3;
  localparam logic [3:0] OP_EXHAUST = 4'd4;
  localparam logic [3:0] OP_CUT = 4'd5;
  localparam logic [3:0] OP_END = 4'd15;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // DUT
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_last;
  logic         in_error;
  logic         in_credit;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_error;
  logic         beat_ready;
  logic         slice_start;
  logic [127:0] descriptor;
  logic         slice_ready;
  logic         slice_cut;
  logic         data_exhausted;
  logic         slice_done;
  logic         req_valid;
  logic [1:0]   req_kind;
  logic [9:0]   req_addr;
  logic         bin_valid;
  logic         bin_value;
  logic         fetch_valid;
  logic [6:0]   fetch_word;
  logic         fetch_alt_valid;
  logic [6:0]   fetch_alt_word;
  logic         pcm_req;
  logic         pcm_valid;
  logic [7:0]   pcm_byte;
  logic         pcm_done;

  cabac_in_fifo #(.DEPTH(DEPTH)) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_last   (in_last),
    .in_error  (in_error),
    .in_credit (in_credit),
    .out_valid (beat_valid),
    .out_data  (beat_data),
    .out_last  (beat_last),
    .out_error (beat_error),
    .out_ready (beat_ready)
  );

  cabac_bin_pipe dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_error      (beat_error),
    .beat_ready      (beat_ready),
    .slice_start     (slice_start),
    .descriptor      (descriptor),
    .slice_ready     (slice_ready),
    .slice_cut       (slice_cut),
    .data_exhausted  (data_exhausted),
    .slice_done      (slice_done),
    .req_valid       (req_valid),
    .req_pending     (req_valid),
    .req_kind        (req_kind),
    .req_addr        (req_addr),
    .bin_valid       (bin_valid),
    .bin_value       (bin_value),
    .fetch_valid     (fetch_valid),
    .fetch_word      (fetch_word),
    .fetch_alt_valid (fetch_alt_valid),
    .fetch_alt_word  (fetch_alt_word),
    .pcm_req         (pcm_req),
    .pcm_valid       (pcm_valid),
    .pcm_byte        (pcm_byte),
    .pcm_done        (pcm_done)
  );

  // VECTORS
  logic [131:0] beats [MAX_BEATS];   // bit 131 marks the end
  logic [39:0]  script [MAX_OPS];
  logic [63:0]  images [MAX_SLICES * 128];
  string        vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    $readmemh({vectors, "/beats.hex"}, beats);
    $readmemh({vectors, "/script.hex"}, script);
    $readmemh({vectors, "/images.hex"}, images);
  end

  // BEAT SOURCE
  int beat_index = 0;
  int credits = DEPTH;
  int seed = 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      credits <= DEPTH;
    end else begin
      logic send;
      send = (credits - int'(in_valid) > 0) && !beats[beat_index][131] && ($urandom % 8 != 0);
      credits <= credits - int'(send) + int'(in_credit);
      in_valid <= send;
      if (send) begin
        {in_error, in_last, in_data} <= beats[beat_index][129:0];
        beat_index <= beat_index + 1;
      end
    end
  end

  // SCRIPT
  typedef enum {WAIT_START, WAIT_READY, RUN, SKIP, DONE} mode_t;
  mode_t       mode = WAIT_START;
  int          op_index = 0;
  int          wait_cycles = 0;
  int          slice_number = -1;
  int          errors = 0;
  logic        first_cycle = 1'b1;
  logic        exhaust_slice = 1'b0;
  logic [39:0] op;
  logic [3:0]  code;
  longint      cycle = 0;
  longint      decoded = 0;
  longint      regular_bins = 0;
  longint      request_cycles = 0;
  longint      regular_cycles = 0;
  longint      pcm_bytes = 0;
  longint      exhausted_slices = 0;
  longint      cut_slices = 0;

  assign op = script[op_index];
  assign code = op[39:36];

  task automatic fail(input string message);
    $display("FAIL cycle %0d op %0d: %s", cycle, op_index, message);
    errors++;
  endtask

  task automatic check_image();
    for (int w = 0; w < 128; w++) begin
      if (dut.u_ctx_ram.u_macro.mem[w] !== images[slice_number * 128 + w]) begin
        fail($sformatf("context word %0d is %h, image %h", w, dut.u_ctx_ram.u_macro.mem[w], images[slice_number * 128 + w]));
        break;
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      req_valid <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_alt_valid <= 1'b0;
      pcm_req <= 1'b0;
      pcm_done <= 1'b0;
      slice_done <= 1'b0;
    end else begin
      logic advance;
      advance = 1'b0;
      fetch_valid <= 1'b0;
      fetch_alt_valid <= 1'b0;
      pcm_done <= 1'b0;
      slice_done <= 1'b0;
      wait_cycles <= wait_cycles + 1;
      if (slice_start) begin
        slice_number <= slice_number + 1;
      end
      if ($isunknown({beat_ready, slice_start, slice_ready, slice_cut, data_exhausted, bin_valid, pcm_valid})) begin
        fail($sformatf("unknown control output %b", {beat_ready, slice_start, slice_ready, slice_cut, data_exhausted, bin_valid, pcm_valid}));
      end

      case (mode)
        WAIT_START: begin
          if (code == OP_END) begin
            mode <= DONE;
          end else if (slice_start) begin
            mode <= (code == OP_CUT) ? RUN : WAIT_READY;
            wait_cycles <= 0;
          end
        end
        WAIT_READY: begin
          if (slice_ready) begin
            check_image();
            mode <= RUN;
            wait_cycles <= 0;
            first_cycle <= 1'b1;
          end
        end
        SKIP: begin
          if (code == OP_SLICE_DONE) begin
            slice_done <= 1'b1;
            mode <= RUN;
          end else begin
            op_index <= op_index + 1;
          end
          req_valid <= 1'b0;
        end
        RUN: begin
          case (code)
            OP_BIN, OP_EXHAUST: begin
              if (req_valid) begin
                request_cycles++;
                if (req_kind == BIN_REGULAR) begin
                  regular_cycles++;
                end
              end
              if (code == OP_EXHAUST) begin
                exhaust_slice <= 1'b1;
              end
              if (req_valid && code == OP_EXHAUST && data_exhausted) begin
                exhausted_slices++;
                mode <= SKIP;
                advance = 1'b1;
              end else if (req_valid && bin_valid) begin
                if (code == OP_BIN && bin_value !== op[16]) begin
                  fail($sformatf("bin kind %0d addr %0d is %b, expected %b", req_kind, req_addr, bin_value, op[16]));
                end
                decoded++;
                regular_bins += longint'(req_kind == BIN_REGULAR);
                advance = 1'b1;
              end
            end
            OP_PCM: begin
              if (pcm_req && pcm_valid) begin
                if (pcm_byte !== op[23:16]) begin
                  fail($sformatf("PCM byte %h, expected %h", pcm_byte, op[23:16]));
                end
                pcm_bytes++;
                advance = 1'b1;
              end
            end
            OP_PCM_DONE: begin
              advance = 1'b1;
            end
            OP_SLICE_DONE: begin
              if (data_exhausted && !exhaust_slice) begin
                fail("data exhausted in a slice whose data is complete");
              end
              exhaust_slice <= 1'b0;
              advance = 1'b1;
              mode <= WAIT_START;
            end
            OP_CUT: begin
              if (slice_cut) begin
                cut_slices++;
                advance = 1'b1;
              end
            end
            OP_END: begin
              mode <= DONE;
            end
            default: fail("bad script line");
          endcase
          if (wait_cycles > TIMEOUT) begin
            fail("timeout");
            mode <= DONE;
          end

          // Drive the line that follows, from flops as the syntax side does.
          if (advance) begin
            logic [39:0] next;
            next = script[op_index + 1];
            op_index <= op_index + 1;
            wait_cycles <= 0;
            req_valid <= 1'b0;
            pcm_req <= 1'b0;
            if (next[39:36] == OP_PCM_DONE) begin
              pcm_done <= 1'b1;
            end
            if (next[39:36] == OP_SLICE_DONE) begin
              slice_done <= 1'b1;
            end
            if (code != OP_SLICE_DONE && !(code == OP_EXHAUST && data_exhausted)) begin
              drive(next);
            end
          end else if (first_cycle) begin
            drive(op);
          end
          first_cycle <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  task automatic drive(input logic [39:0] line);
    req_valid <= (line[39:36] == OP_BIN || line[39:36] == OP_EXHAUST);
    req_kind <= line[35:34];
    req_addr <= line[33:24];
    pcm_req <= (line[39:36] == OP_PCM);
    fetch_valid <= line[15];
    fetch_word <= line[14:8];
    fetch_alt_valid <= line[7];
    fetch_alt_word <= line[6:0];
  endtask

  // RESET AND END
  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (mode == DONE);
    @(posedge clk);
    $display("bins %0d (regular %0d), request cycles %0d, regular request cycles %0d, PCM bytes %0d",
             decoded, regular_bins, request_cycles, regular_cycles, pcm_bytes);
    $display("slices %0d, exhausted %0d, cut %0d, beats sent %0d", slice_number + 1, exhausted_slices, cut_slices, beat_index);
    if (exhausted_slices != 1 || cut_slices != 1) begin
      fail("exhausted and cut slices not seen once each");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #10000000;
    $display("FAIL global timeout");
    $fatal(1);
  end

endmodule
