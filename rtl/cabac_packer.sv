// Output packer: collects the engines' records and sends them four to a beat.
module cabac_packer
  import cabac_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // records from the engines
  input  logic [ENGINES-1:0]          rec_valid,
  input  logic [ENGINES-1:0][31:0]    rec_data,
  input  logic [ENGINES-1:0]          rec_last,
  output logic [ENGINES-1:0]          rec_credit,

  // slice commands from the dispatcher
  input  logic [ENGINES-1:0]          cmd_push,
  input  logic [ENGINES-1:0]          cmd_forwarded,
  input  logic [ENGINES-1:0][3:0]     cmd_code,
  input  logic [ENGINES-1:0][7:0]     cmd_slice_id,
  output logic [ENGINES-1:0]          cmd_retire,

  // enhancement domain
  input  logic                        enh_run,
  output logic [ENGINES-1:0]          rec_clear,

  // END records with a nonzero status
  output logic [ENGINES-1:0]          error_valid,
  output logic [ENGINES-1:0][3:0]     error_code,
  output logic [ENGINES-1:0][7:0]     error_slice_id,

  // syntax-out port
  output logic                        se_valid,
  output logic [2:0]                  se_engine,
  output logic                        se_last,
  output logic [127:0]                se_data,
  input  logic                        se_ready
);

  localparam int REC_DEPTH = REC_CREDITS;
  localparam int RP = $clog2(REC_DEPTH);
  localparam int CP = $clog2(CMD_DEPTH);

  logic [ENGINES-1:0]        complete;
  logic [ENGINES-1:0]        staged_end;
  logic [ENGINES-1:0][127:0] staged_data;
  logic [ENGINES-1:0]        taken;

  // CHECKS
  // The checks wait until the domain has been reset, as in the dispatcher.
  logic reset_seen = 1'b0;
  logic checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = rst_n && reset_seen;

  // The abort lasts one cycle past the domain reset, to cover a command
  // that the dispatcher forwarded just before it and that is still on its
  // way into the command queue.
  logic enh_run_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enh_run_q <= 1'b0;
    end else begin
      enh_run_q <= enh_run;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    localparam bit ENH = e >= BASE_ENGINES;

    logic abort;

    assign abort = ENH && !(enh_run && enh_run_q);

    // RECORD BUFFER
    logic [RP:0] wptr;
    logic [RP:0] rptr;
    logic [RP:0] keep_ptr;     // just past the last END record
    logic [RP:0] end_count;    // END records in the buffer
    logic        push;
    logic        pop;
    logic        empty;
    logic [32:0] head_record;
    logic [32:0] entry [REC_DEPTH];

    assign push = rec_valid[e] && !abort;
    assign empty = wptr == rptr;

    for (genvar i = 0; i < REC_DEPTH; i++) begin : g_entry
      logic entry_clk;
      logic [32:0] entry_q;

      cabac_clock_gate u_gate (
        .clk          (clk),
        .enable       (push && wptr[RP-1:0] == RP'(i)),
        .reset_active (1'b0),
        .test_enable  (scan_en),
        .gated_clk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= {rec_last[e], rec_data[e]};
      end

      assign entry[i] = entry_q;
    end

    assign head_record = entry[rptr[RP-1:0]];

    // COMMAND QUEUE
    logic [CP:0] cmd_head;
    logic [CP:0] cmd_tail;
    logic [CMD_DEPTH-1:0]      queue_forwarded;
    logic [CMD_DEPTH-1:0][3:0] queue_code;
    logic [CMD_DEPTH-1:0][7:0] queue_slice_id;
    logic        head_valid;
    logic        head_forwarded;
    logic [CP-1:0] head_index;
    logic [CMD_DEPTH-1:0] mark_abort;

    assign head_index = cmd_head[CP-1:0];
    assign head_valid = cmd_head != cmd_tail;

    // On an abort, every forwarded command after the ones whose END record
    // is already in the buffer becomes an aborted slice.
    logic [CP:0] queued;

    assign queued = cmd_tail - cmd_head;

    always_comb begin
      logic [RP:0] ends_left;
      logic [CP-1:0] index;
      ends_left = end_count;
      mark_abort = '0;
      for (int i = 0; i < CMD_DEPTH; i++) begin
        index = head_index + CP'(i);
        if ((CP+1)'(i) < queued && queue_forwarded[index]) begin
          if (ends_left == '0) begin
            mark_abort[index] = abort;
          end else begin
            ends_left = ends_left - 1'b1;
          end
        end
      end
    end

    assign head_forwarded = queue_forwarded[head_index] && !mark_abort[head_index];

    // ASSEMBLY
    logic        clear_stage;
    logic        write_end;
    logic        write_record;
    logic [31:0] end_record;
    logic [3:0]  end_code;
    logic [31:0] slot_record;
    logic [2:0]  fill;
    logic        has_end;
    logic        full;

    assign clear_stage = ENH && abort && head_valid && queue_forwarded[head_index]
                         && mark_abort[head_index] && !has_end;
    assign end_code = queue_forwarded[head_index] ? ERR_ABORT : queue_code[head_index];
    assign end_record = {REC_END, 10'd0, queue_slice_id[head_index], 4'd0, end_code};
    assign write_end = !full && !clear_stage && head_valid && !head_forwarded;
    assign write_record = !full && !clear_stage && head_valid && head_forwarded && !empty;
    assign pop = write_record;
    assign slot_record = write_end ? end_record : head_record[31:0];

    logic retire;
    logic retire_error;
    logic [3:0] retire_code;
    logic [7:0] retire_slice_id;

    assign retire = write_end || (write_record && head_record[32]);
    assign retire_code = write_end ? end_code : head_record[3:0];
    assign retire_slice_id = write_end ? queue_slice_id[head_index] : head_record[15:8];
    assign retire_error = retire && retire_code != ERR_NONE;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wptr <= '0;
        rptr <= '0;
        keep_ptr <= '0;
        end_count <= '0;
        cmd_head <= '0;
        cmd_tail <= '0;
        queue_forwarded <= '0;
        fill <= '0;
        has_end <= 1'b0;
        full <= 1'b0;
      end else begin
        // An abort cuts the buffer back to the last END record
        if (abort) begin
          wptr <= end_count == '0 ? rptr + (RP+1)'(pop) : keep_ptr;
        end else if (push) begin
          wptr <= wptr + 1'b1;
          if (rec_last[e]) begin
            keep_ptr <= wptr + 1'b1;
          end
        end
        if (pop) begin
          rptr <= rptr + 1'b1;
        end
        end_count <= end_count + (RP+1)'(push && rec_last[e]) - (RP+1)'(pop && head_record[32]);

        // command queue
        for (int i = 0; i < CMD_DEPTH; i++) begin
          if (mark_abort[i]) begin
            queue_forwarded[i] <= 1'b0;
          end
        end
        if (cmd_push[e]) begin
          queue_forwarded[cmd_tail[CP-1:0]] <= cmd_forwarded[e];
          cmd_tail <= cmd_tail + 1'b1;
        end
        if (retire) begin
          cmd_head <= cmd_head + 1'b1;
        end

        // stage
        if (taken[e] || clear_stage) begin
          fill <= '0;
          has_end <= 1'b0;
          full <= 1'b0;
        end else if (write_end || write_record) begin
          fill <= fill + 1'b1;
          has_end <= retire;
          full <= retire || fill == 3'd3;
        end
      end
    end

    // Code and slice_id need no reset because the queue pointers guard them
    always_ff @(posedge clk) begin
      for (int i = 0; i < CMD_DEPTH; i++) begin
        if (mark_abort[i]) begin
          queue_code[i] <= ERR_ABORT;
        end
      end
      if (cmd_push[e]) begin
        queue_code[cmd_tail[CP-1:0]] <= cmd_code[e];
        queue_slice_id[cmd_tail[CP-1:0]] <= cmd_slice_id[e];
      end
    end

    // STAGE SLOTS
    for (genvar r = 0; r < 4; r++) begin : g_slot
      logic slot_clk;
      logic [31:0] slot_q;

      cabac_clock_gate u_gate (
        .clk          (clk),
        .enable       ((write_end || write_record) && fill == 3'(r)),
        .reset_active (1'b0),
        .test_enable  (scan_en),
        .gated_clk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= slot_record;
      end

      // Slots after an END record go out empty
      assign staged_data[e][32*r +: 32] = fill > 3'(r) ? slot_q : 32'd0;
    end

    assign complete[e] = full;
    assign staged_end[e] = has_end;

    // CREDITS AND STATUS
    // Records kept over an abort go out without returning their credit,
    // because the engine restarts from reset with all of its credits.
    logic credit_mask;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_mask <= 1'b0;
        rec_credit[e] <= 1'b0;
        cmd_retire[e] <= 1'b0;
        error_valid[e] <= 1'b0;
        error_code[e] <= '0;
        error_slice_id[e] <= '0;
      end else begin
        if (abort) begin
          credit_mask <= 1'b1;
        end else if (empty) begin
          credit_mask <= 1'b0;
        end
        rec_credit[e] <= pop && !credit_mask && !abort;
        cmd_retire[e] <= retire;
        error_valid[e] <= retire_error;
        error_code[e] <= retire_code;
        error_slice_id[e] <= retire_slice_id;
      end
    end

    assign rec_clear[e] = !credit_mask;

    assert property (@(posedge clk) disable iff (!checking) !(push && wptr - rptr == (RP+1)'(REC_DEPTH)));
    assert property (@(posedge clk) disable iff (!checking) !(cmd_push[e] && cmd_tail - cmd_head == (CP+1)'(CMD_DEPTH)));
  end

  // ROUND-ROBIN OUTPUT
  logic [2:0]         next_engine;
  logic [2:0]         grant;
  logic [ENGINES-1:0] grant_hot;
  logic               any_complete;
  logic               load;
  logic               grant_end;
  logic [127:0]       grant_data;

  always_comb begin
    int candidate;
    grant = '0;
    grant_hot = '0;
    any_complete = 1'b0;
    for (int i = ENGINES - 1; i >= 0; i--) begin
      candidate = (int'(next_engine) + i) % ENGINES;
      if (complete[candidate]) begin
        grant = 3'(candidate);
        grant_hot = '0;
        grant_hot[candidate] = 1'b1;
        any_complete = 1'b1;
      end
    end
  end

  always_comb begin
    grant_end = 1'b0;
    grant_data = '0;
    for (int i = 0; i < ENGINES; i++) begin
      grant_end = grant_end | (grant_hot[i] & staged_end[i]);
      grant_data = grant_data | ({128{grant_hot[i]}} & staged_data[i]);
    end
  end

  // se_ready goes straight to the load enable of the output register
  assign load = !se_valid || se_ready;
  assign taken = load ? grant_hot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      se_valid <= 1'b0;
      se_engine <= '0;
      se_last <= 1'b0;
      next_engine <= '0;
    end else if (load) begin
      se_valid <= any_complete;
      if (any_complete) begin
        se_engine <= grant;
        se_last <= grant_end;
        next_engine <= grant == 3'(ENGINES - 1) ? 3'd0 : grant + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && any_complete) begin
      se_data <= grant_data;
    end
  end

endmodule
