// Latency checks of one engine's bin flow, for simulation only.
module cabac_engine_monitor
  import cabac_pkg::*;
#(
  parameter bit ENHANCED = 0,
  parameter int ENGINE_ID = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slice_start,
  input  logic        slice_done,
  input  logic        pcm_req,
  input  logic        req_valid,
  input  logic [1:0]  req_kind,
  input  logic [9:0]  req_addr,
  input  logic        bin_valid,
  input  logic [24:0] view,           // element being decoded and its block
  input  logic [6:0]  fetch_word,
  input  logic [6:0]  fetch_alt_word,
  input  logic        rec_push,
  input  logic        rec_room,
  input  logic        window_ok,
  input  logic        mb_end,
  input  logic        coupled,
  input  logic        il_hold,
  input  logic        il_rd_req,
  input  logic        il_rd_valid
);

  localparam int SWITCH_LIMIT = 4;
  localparam int SIGMAP_LIMIT = 1;
  localparam int MISS_LIMIT = 1;

  // ELEMENT CODES
  localparam logic [4:0] E_NONE = 5'd0;
  localparam logic [4:0] E_SKIP = 5'd1;
  localparam logic [4:0] E_CBF = 5'd17;
  localparam logic [4:0] E_SIG = 5'd18;
  localparam logic [4:0] E_LAST = 5'd19;
  localparam logic [4:0] E_BASE_MODE = 5'd22;

  // ELEMENT IN VIEW
  // Only the phase changes between two bins of one element, so the view
  // without it names the element.
  logic [4:0]  elem;
  logic [22:0] key;
  logic [22:0] key_q;
  logic [22:0] bin_key_q;
  logic [4:0]  bin_elem_q;
  logic        after_bin_q;
  logic        element_end;
  logic        entered;
  logic [2:0]  view_age;
  logic [2:0]  view_age_q;

  assign elem = view[24:20];
  assign key = {view[24:20], view[17:0]};

  // A bin ends its element when the next cycle shows a record, a step
  // without a bin or another element.
  assign element_end = after_bin_q && (rec_push || elem == E_NONE || key != bin_key_q);
  assign entered = key != key_q || element_end;
  assign view_age = entered ? 3'd0 : view_age_q;

  // WAITS
  logic store_pending_q;
  logic wait_output;
  logic wait_input;
  logic wait_store;
  logic waiting;

  assign wait_output = !rec_room;
  assign wait_input = req_valid && !window_ok;
  assign wait_store = (il_rd_req && !il_rd_valid) || (store_pending_q && il_hold);
  assign waiting = wait_output || wait_input || wait_store;

  // MEASURES
  logic        open_q;            // a bin of the slice has been decoded since the last drop
  logic        switch_q;
  logic [6:0]  predicted_q;
  logic [6:0]  alternate_q;
  logic [15:0] gap_q;
  logic [15:0] wait_q;
  logic [15:0] late_q;
  logic [2:0]  flag_age_q;        // cycles since the last flag came into view, up to 7

  logic        switch_now;
  logic [6:0]  predicted;
  logic [6:0]  alternate;
  logic        measured;
  logic [15:0] switch_cycles;
  logic        sigmap_pair;
  logic        flag_judged;
  logic        mispredicted;

  assign switch_now = after_bin_q ? element_end : switch_q;
  assign predicted = after_bin_q ? fetch_word : predicted_q;
  assign alternate = after_bin_q ? fetch_alt_word : alternate_q;
  assign measured = open_q && bin_valid && switch_now;
  assign switch_cycles = gap_q - wait_q;
  assign sigmap_pair = (bin_elem_q == E_SIG || bin_elem_q == E_LAST) && (elem == E_SIG || elem == E_LAST);
  assign flag_judged = (bin_elem_q == E_SKIP || bin_elem_q == E_CBF || bin_elem_q == E_BASE_MODE)
                       && req_kind == BIN_REGULAR && (req_addr[9:3] == predicted || req_addr[9:3] == alternate);
  assign mispredicted = req_addr[9:3] != predicted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_q <= '0;
      view_age_q <= '0;
      after_bin_q <= 1'b0;
      open_q <= 1'b0;
      store_pending_q <= 1'b0;
    end else begin
      key_q <= key;
      view_age_q <= (view_age == 3'd7) ? 3'd7 : view_age + 3'd1;
      after_bin_q <= bin_valid;
      open_q <= (open_q || bin_valid) && !(slice_start || slice_done || pcm_req);
      if (mb_end && coupled && !ENHANCED) begin
        store_pending_q <= 1'b1;
      end else if (!il_hold) begin
        store_pending_q <= 1'b0;
      end
    end
  end

  // The gap and its waits both stop at the gap's limit, so the difference
  // never wraps after a long wait.
  always_ff @(posedge clk) begin
    if (after_bin_q) begin
      switch_q <= element_end;
      predicted_q <= fetch_word;
      alternate_q <= fetch_alt_word;
    end
    if (bin_valid) begin
      bin_key_q <= key;
      bin_elem_q <= elem;
      gap_q <= 16'd1;
      wait_q <= 16'(waiting);
      late_q <= '0;
      flag_age_q <= (view_age == 3'd7) ? 3'd7 : view_age + 3'd1;
    end else begin
      if (gap_q != '1) begin
        gap_q <= gap_q + 16'd1;
        wait_q <= wait_q + 16'(waiting);
      end
      if (req_valid && !waiting && flag_age_q >= 3'd3 && late_q != '1) begin
        late_q <= late_q + 16'd1;
      end
      flag_age_q <= (flag_age_q == 3'd7) ? 3'd7 : flag_age_q + 3'd1;
    end
  end

  // CHECKS
  // The checks wait until the domain has been reset, since gate-level runs start from any
  // state.
  logic reset_seen = 1'b0;
  logic checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = rst_n && reset_seen;

  int unsigned switches = 0;
  int unsigned waits_left_out = 0;
  int unsigned switch_worst = 0;
  int unsigned sigmap_worst = 0;
  int unsigned flags_judged = 0;
  int unsigned miss_worst = 0;
  int unsigned hit_worst = 0;

  // Tasks may run only as the action of an assertion, so the counts and
  // figures are kept by assertions that always hold.
  always @(posedge clk) begin
    if (checking && measured) begin
      switch_seen: assert (1'b1) begin
        switches++;
        waits_left_out += wait_q;
      end
      switch_limit: assert (switch_cycles <= SWITCH_LIMIT)
        else $error("engine %0d: switch from element %0d (block %0d, position %0d) to %0d (block %0d, position %0d) took %0d cycles, %0d waits left out, the limit is %0d",
                    ENGINE_ID, bin_elem_q, bin_key_q[17:15], bin_key_q[14:9], elem, key[17:15], key[14:9],
                    switch_cycles, wait_q, SWITCH_LIMIT);
      if (sigmap_pair) begin
        sigmap_limit: assert (switch_cycles <= SIGMAP_LIMIT)
          else $error("engine %0d: significance map from element %0d to %0d (block %0d, position %0d to %0d) took %0d cycles, the limit is %0d",
                      ENGINE_ID, bin_elem_q, elem, key[17:15], bin_key_q[14:9], key[14:9], switch_cycles, SIGMAP_LIMIT);
      end
      if (flag_judged) begin
        flag_seen: assert (1'b1) flags_judged++;
        miss_limit: assert (!mispredicted || late_q <= MISS_LIMIT)
          else $error("engine %0d: mispredicted flag %0d costs %0d cycles before element %0d, the limit is %0d",
                      ENGINE_ID, bin_elem_q, late_q, elem, MISS_LIMIT);
      end
    end

    // WORST CASES
    if (checking && measured && switch_cycles > switch_worst) begin
      switch_worst_shown: assert (1'b1)
        $display("MONITOR engine %0d: switch of %0d cycles from element %0d to %0d, %0d wait cycles left out",
                 ENGINE_ID, switch_cycles, bin_elem_q, elem, wait_q);
      switch_worst_kept: assert (1'b1) switch_worst = switch_cycles;
    end
    // The worst over all engines is a package variable that only assertions touch,
    // since the readers of synthesis and equivalence drop assertions and would find
    // it undriven elsewhere. The two assertions hold until a switch exceeds that
    // worst, and their else branches then print and keep the new one.
    if (checking && measured) begin
      figure_shown: assert (switch_cycles <= se_switch_worst)
        else $display("FIGURE se_switch_cycles_max %0d", switch_cycles);
      figure_kept: assert (switch_cycles <= se_switch_worst) else se_switch_worst = switch_cycles;
    end
    if (checking && measured && sigmap_pair && switch_cycles > sigmap_worst) begin
      sigmap_worst_shown: assert (1'b1)
        $display("MONITOR engine %0d: significance map bin after %0d cycles", ENGINE_ID, switch_cycles);
      sigmap_worst_kept: assert (1'b1) sigmap_worst = switch_cycles;
    end
    if (checking && measured && flag_judged && mispredicted && late_q > miss_worst) begin
      miss_worst_shown: assert (1'b1)
        $display("MONITOR engine %0d: mispredicted flag %0d costs %0d cycles", ENGINE_ID, bin_elem_q, late_q);
      miss_worst_kept: assert (1'b1) miss_worst = late_q;
    end
    if (checking && measured && flag_judged && !mispredicted && late_q > hit_worst) begin
      hit_worst_shown: assert (1'b1)
        $display("MONITOR engine %0d: predicted flag %0d costs %0d cycles", ENGINE_ID, bin_elem_q, late_q);
      hit_worst_kept: assert (1'b1) hit_worst = late_q;
    end

    // SLICE SUMMARY
    if (checking && slice_done) begin
      slice_seen: assert (1'b1)
        $display("MONITOR engine %0d: %0d switches, worst %0d, significance map worst %0d, %0d flags judged, misprediction worst %0d, prediction worst %0d, %0d wait cycles left out",
                 ENGINE_ID, switches, switch_worst, sigmap_worst, flags_judged, miss_worst, hit_worst, waits_left_out);
    end
  end

endmodule
