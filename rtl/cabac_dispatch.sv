// Slice dispatcher: routes bitstream beats to the engines and checks every slice command.
module cabac_dispatch
  import cabac_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // bitstream port
  input  logic                                bs_valid,
  input  logic [2:0]                          bs_engine,
  input  logic                                bs_last,
  input  logic [127:0]                        bs_data,
  output logic [ENGINES-1:0]                  bs_ready,

  // register state
  input  logic [ENGINES-1:0]                  engine_enable,
  input  logic [ENH_ENGINES-1:0]              coupling_enable,

  // enhancement domain
  input  logic                                enh_stop,       // enh_rst_n low or enh_iso_en high at the ports
  input  logic                                enh_run,        // the domain is out of reset and not isolated
  input  logic [ENGINES-1:0]                  rec_clear,      // the packer can take a new slice of engine e

  // beats to the base engines
  output logic [BASE_ENGINES-1:0]             beat_valid,
  output logic [BASE_ENGINES-1:0][127:0]      beat_data,
  output logic [BASE_ENGINES-1:0]             beat_last,
  output logic [BASE_ENGINES-1:0]             beat_error,

  // beats to the enhancement engines, one shared stage towards the north
  output logic [ENH_ENGINES-1:0]              north_valid,
  output logic [127:0]                        north_data,
  output logic                                north_last,
  output logic                                north_error,

  input  logic [ENGINES-1:0]                  in_credit,

  // slice commands to the packer
  output logic [ENGINES-1:0]                  cmd_push,
  output logic [ENGINES-1:0]                  cmd_forwarded,  // the engine will send the END record
  output logic [ENGINES-1:0]                  cmd_held,       // a taken command is not yet retired
  output logic [ENGINES-1:0][3:0]             cmd_code,
  output logic [ENGINES-1:0][7:0]             cmd_slice_id,
  input  logic [ENGINES-1:0]                  cmd_retire,

  // coupling
  input  logic [ENH_ENGINES-1:0]              base_au_begin,  // base engine k started a coupled access unit
  output logic [ENH_ENGINES-1:0]              suspended,
  output logic [ENH_ENGINES-1:0]              coupling_on
);

  localparam int PAIRS = ENH_ENGINES;
  localparam int CMD_BITS = $clog2(CMD_DEPTH + 1);

  typedef enum logic [1:0] {
    MODE_DESC,
    MODE_FORWARD,
    MODE_DROP
  } mode_t;

  // Base side of a pair's open access unit. In AU_OPEN a coupled base slice
  // with au_start has been forwarded but its engine has not started it.
  // AU_LOST is a unit decoded uncoupled because its enhancement start was refused.
  typedef enum logic [1:0] {
    AU_NONE,
    AU_OPEN,
    AU_STARTED,
    AU_LOST
  } phase_t;

  typedef enum logic [1:0] {
    ACT_FORWARD,
    ACT_UNCOUPLE,
    ACT_HOLD,
    ACT_REJECT
  } action_t;

  // STAGE 0: PORT REGISTER
  logic               s0_valid;
  logic [2:0]         s0_engine;
  logic               s0_last;
  logic               s0_desc;
  logic [127:0]       s0_data;
  logic               take;
  logic               engine_ready;
  logic               engine_open;
  logic [ENGINES-1:0] port_open;

  always_comb begin
    engine_ready = 1'b0;
    engine_open = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (bs_engine == 3'(e)) begin
        engine_ready = bs_ready[e];
        engine_open = port_open[e];
      end
    end
  end

  assign take = bs_valid && engine_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_engine <= '0;
      s0_last <= 1'b0;
      s0_desc <= 1'b0;
    end else begin
      s0_valid <= take;
      s0_engine <= bs_engine;
      s0_last <= bs_last;
      s0_desc <= !engine_open;
    end
  end

  logic s0_clk;

  cabac_clock_gate u_s0_gate (
    .clk          (clk),
    .enable       (bs_valid),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gated_clk    (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_data <= bs_data;
  end

  // PER-ENGINE STATE
  logic [ENGINES-1:0]        s1_valid;
  logic [ENGINES-1:0]        s1_held;
  logic [ENGINES-1:0]        s1_last;
  logic [ENGINES-1:0]        s1_error;
  logic [127:0]              s1_data [ENGINES];

  // pair state
  phase_t [PAIRS-1:0]        phase;
  logic [PAIRS-1:0]          enh_begun;     // a coupled enhancement slice of the open access unit was forwarded
  logic [PAIRS-1:0]          start_lost;    // an enhancement start was refused while the pair was suspended

  // events from the engines to their pairs
  logic [ENGINES-1:0]        ev_base_begin; // coupled base slice opens an access unit
  logic [ENGINES-1:0]        ev_uncouple;   // coupled base slice forwarded uncoupled closes the unit
  logic [ENGINES-1:0]        ev_base_lost;  // coupled base slice opens a unit after a refused start
  logic [ENGINES-1:0]        ev_base_start; // coupled base slice with au_start forwarded, coupled or not
  logic [ENGINES-1:0]        ev_enh_begin;  // coupled enhancement slice with au_start forwarded
  logic [ENGINES-1:0]        ev_enh_join;   // coupled enhancement slice without au_start forwarded
  logic [ENGINES-1:0]        ev_suspend;    // coupled enhancement slice rejected
  logic [ENGINES-1:0]        ev_start_lost; // enhancement start rejected because the pair is suspended
  logic [ENGINES-1:0]        release_now;   // a held descriptor leaves stage 1 this cycle
  logic [PAIRS-1:0]          enh_done;
  logic [PAIRS-1:0]          enh_idle;
  logic [PAIRS-1:0]          base_held;

  // CHECKS
  // The checks wait until the domain has been reset, since gate-level runs start from any
  // state, and a reset port that is low from the start reaches the logic only at the first
  // clock edge. The flag starts at 0 in simulation and feeds nothing in the netlist.
  logic reset_seen = 1'b0;
  logic checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = rst_n && reset_seen;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    localparam bit ENH = e >= BASE_ENGINES;
    localparam int PAIR = ENH ? e - BASE_ENGINES : e;
    localparam bit HAS_PAIR = PAIR < PAIRS;
    localparam int DEPTH = ENH ? ENH_IN_DEPTH : BASE_IN_DEPTH;

    mode_t               mode;
    logic [16:0]         remaining;
    logic [3:0]          credit;
    logic [CMD_BITS-1:0] cmd_credit;
    logic                hit;
    logic                taking;
    logic                down;

    assign hit = s0_valid && s0_engine == 3'(e);
    assign taking = take && bs_engine == 3'(e);
    assign down = ENH && !enh_run;

    // DESCRIPTOR CHECKS
    // One checker serves the new descriptor in stage 0 and the held one in
    // stage 1, which never occur together for one engine.
    logic [127:0] desc;
    logic [3:0]   field_code;
    logic         bad_field;
    logic         coupled;
    logic         au_start;
    logic         pair_bit;
    logic [1:0]   layer;
    logic [7:0]   width;

    assign desc = s1_held[e] ? s1_data[e] : s0_data;
    assign coupled = desc[D_COUPLED];
    assign au_start = desc[D_AU_START];
    assign pair_bit = desc[D_PAIR];
    assign layer = desc[D_LAYER +: 2];
    assign width = desc[D_WIDTH +: 8];

    // first_mb is below pic_width_mbs times 256 exactly when its bits 12:8 are below the width
    assign bad_field = desc[D_SLICE_TYPE +: 3] > SLICE_I
                       || desc[D_SLICE_QP +: 6] > 6'd51
                       || layer == 2'd3
                       || width == 8'd0
                       || width > 8'd128
                       || {3'd0, desc[D_FIRST_MB + 8 +: 5]} >= width
                       || desc[D_MB_COUNT +: 13] == 13'd0
                       || desc[D_DATA_BYTES +: 20] == 20'd0
                       || (coupled && layer == LAYER_MVC)
                       || (desc[D_RATIO] && layer == LAYER_SVC && width[0])
                       || (layer != LAYER_SVC && desc[D_ADAPT_BASE +: 6] != 6'd0)
                       || desc[D_SCAN_START +: 4] != 4'd0
                       || desc[D_SCAN_END +: 4] != 4'd15
                       || desc[D_FIELD_PIC]
                       || desc[D_MBAFF]
                       || desc[D_CHROMA_FORMAT +: 2] != 2'd1
                       || desc[D_DEPTH_LUMA +: 3] != 3'd0
                       || desc[D_DEPTH_CHROMA +: 3] != 3'd0
                       || desc[111:105] != 7'd0;

    always_comb begin
      if (desc[D_COMMAND +: 8] != SLICE_COMMAND) begin
        field_code = ERR_COMMAND;
      end else if (bad_field) begin
        field_code = ERR_FIELD;
      end else if (ENH ? layer == LAYER_BASE : layer != LAYER_BASE) begin
        field_code = ERR_LAYER;
      end else if (coupled && (!HAS_PAIR || pair_bit != PAIR[0])) begin
        field_code = ERR_COUPLING;
      end else begin
        field_code = ERR_NONE;
      end
    end

    // COUPLING DECISION
    logic   pair_enabled;
    logic   pair_suspended;
    phase_t pair_phase;
    logic   pair_begun;
    logic   pair_lost;
    logic   pair_done;
    logic   pair_idle;
    logic   pair_base_held;

    if (HAS_PAIR) begin : g_paired
      assign pair_enabled = coupling_enable[PAIR];
      assign pair_suspended = suspended[PAIR];
      assign pair_phase = phase[PAIR];
      assign pair_begun = enh_begun[PAIR];
      assign pair_lost = start_lost[PAIR];
      assign pair_done = enh_done[PAIR];
      assign pair_idle = enh_idle[PAIR];
      assign pair_base_held = base_held[PAIR];
    end else begin : g_unpaired
      assign pair_enabled = 1'b0;
      assign pair_suspended = 1'b0;
      assign pair_phase = AU_NONE;
      assign pair_begun = 1'b0;
      assign pair_lost = 1'b0;
      assign pair_done = 1'b0;
      assign pair_idle = 1'b1;
      assign pair_base_held = 1'b0;
    end

    action_t  action;
    logic     lost_begin;
    logic [3:0] reject_code;
    logic     releasing;
    logic     north_blocked;

    always_comb begin
      action = ACT_FORWARD;
      lost_begin = 1'b0;
      reject_code = field_code;
      if (field_code != ERR_NONE) begin
        action = ACT_REJECT;
      end else if (down) begin
        action = ACT_REJECT;
        reject_code = ERR_ABORT;
      end else if (coupled && HAS_PAIR) begin
        if (!ENH) begin
          if (!pair_enabled || !enh_run || (pair_suspended && !au_start)) begin
            action = ACT_UNCOUPLE;
          end else if (au_start) begin
            // A slice that ends a suspension waits until the enhancement engine has retired the
            // slice it was decoding, which would otherwise read the new access unit's store.
            if (pair_phase == AU_OPEN
                || (pair_phase == AU_STARTED && (!pair_begun || !pair_done))
                || (pair_suspended && !pair_idle && !pair_done)) begin
              action = ACT_HOLD;
            end else if (pair_suspended && pair_lost) begin
              action = ACT_UNCOUPLE;
              lost_begin = 1'b1;
            end
          end else if (pair_phase == AU_NONE || pair_phase == AU_LOST) begin
            action = ACT_UNCOUPLE;
          end
        end else begin
          reject_code = ERR_COUPLING;
          // A held base slice with au_start ends the suspension once it leaves, so the first
          // enhancement slice of its access unit waits for it, unless that unit's start was
          // already refused.
          if (!pair_enabled || (pair_suspended && !(au_start && pair_base_held && !pair_lost))) begin
            action = ACT_REJECT;
          end else if (au_start) begin
            if (pair_phase != AU_STARTED || pair_begun) begin
              action = ACT_HOLD;
            end
          end else if (pair_phase == AU_NONE || pair_phase == AU_LOST) begin
            action = ACT_REJECT;
          end else if (pair_phase == AU_OPEN) begin
            // the store reads as zeros until the base engine has started the unit
            action = ACT_HOLD;
          end
        end
      end
    end

    // A held enhancement descriptor leaves only when the shared north stage
    // is free in the cycle after, so it never meets a beat of another
    // enhancement engine.
    always_comb begin
      north_blocked = 1'b0;
      for (int j = BASE_ENGINES; j < ENGINES; j++) begin
        if (ENH && j != e && ((s0_valid && s0_engine == 3'(j)) || (j < e && release_now[j]))) begin
          north_blocked = 1'b1;
        end
      end
    end

    logic s0_eval;
    logic s1_eval;
    logic forwarding;
    logic rejecting;

    assign s0_eval = hit && s0_desc;
    assign s1_eval = s1_held[e];
    assign releasing = s1_eval && (action == ACT_FORWARD || action == ACT_UNCOUPLE) && !north_blocked;
    assign release_now[e] = releasing;
    assign forwarding = (s0_eval && (action == ACT_FORWARD || action == ACT_UNCOUPLE)) || releasing;
    assign rejecting = (s0_eval || s1_eval) && action == ACT_REJECT;

    assign ev_base_begin[e] = !ENH && forwarding && coupled && action == ACT_FORWARD && au_start;
    assign ev_uncouple[e] = !ENH && forwarding && coupled && action == ACT_UNCOUPLE && !lost_begin
                            && (au_start || pair_phase != AU_LOST);
    assign ev_base_lost[e] = !ENH && forwarding && coupled && lost_begin;
    assign ev_base_start[e] = !ENH && forwarding && coupled && au_start;
    assign ev_enh_begin[e] = ENH && forwarding && coupled && au_start;
    assign ev_enh_join[e] = ENH && forwarding && coupled && !au_start;
    // a unit decoded uncoupled refuses its own enhancement slices without a suspension
    assign ev_suspend[e] = ENH && rejecting && coupled && (au_start || pair_phase != AU_LOST);
    assign ev_start_lost[e] = ev_suspend[e] && au_start && field_code == ERR_NONE && !down
                              && pair_enabled && pair_suspended;

    // BEAT HANDLING
    logic beat_forward;
    logic beat_drop;
    logic expected_last;
    logic [16:0] command_beats;

    assign expected_last = remaining == 17'd1;
    assign beat_forward = hit && !s0_desc && mode == MODE_FORWARD && !down;
    assign beat_drop = hit && !s0_desc && !beat_forward;
    assign command_beats = 17'(IMAGE_BEATS) + 17'((desc[D_DATA_BYTES +: 20] + 20'd15) >> 4);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mode <= MODE_DESC;
        remaining <= '0;
      end else begin
        if (s0_eval) begin
          if (action == ACT_REJECT) begin
            mode <= s0_last ? MODE_DESC : MODE_DROP;
          end else if (action == ACT_HOLD) begin
            mode <= MODE_DESC;
          end else begin
            mode <= s0_last ? MODE_DESC : MODE_FORWARD;
          end
          remaining <= command_beats;
        end else if (s1_eval && action == ACT_REJECT) begin
          mode <= s1_last[e] ? MODE_DESC : MODE_DROP;
        end else if (releasing) begin
          mode <= s1_last[e] ? MODE_DESC : MODE_FORWARD;
        end else if (beat_forward) begin
          remaining <= remaining - 17'd1;
          if (s0_last) begin
            mode <= MODE_DESC;
          end else if (expected_last) begin
            mode <= MODE_DROP;
          end
        end else if (beat_drop) begin
          if (s0_last) begin
            mode <= MODE_DESC;
          end else if (mode == MODE_FORWARD) begin
            mode <= MODE_DROP;
          end
        end else if (down && mode == MODE_FORWARD) begin
          mode <= MODE_DROP;
        end
      end
    end

    // STAGE 1
    logic s1_load;
    logic s1_clk;

    assign s1_load = (s0_eval && action != ACT_REJECT) || beat_forward;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s1_valid[e] <= 1'b0;
        s1_held[e] <= 1'b0;
        s1_last[e] <= 1'b0;
        s1_error[e] <= 1'b0;
      end else if (s1_load) begin
        s1_valid[e] <= 1'b1;
        s1_held[e] <= s0_desc && action == ACT_HOLD;
        // A descriptor with bs_last is a command cut short
        s1_last[e] <= s0_last || (!s0_desc && expected_last);
        s1_error[e] <= s0_desc ? s0_last : s0_last != expected_last;
      end else if (s1_held[e]) begin
        if (rejecting) begin
          s1_valid[e] <= 1'b0;
          s1_held[e] <= 1'b0;
        end else if (releasing) begin
          s1_held[e] <= 1'b0;
        end
      end else begin
        s1_valid[e] <= 1'b0;
      end
    end

    cabac_clock_gate u_s1_gate (
      .clk          (clk),
      .enable       (s1_load || (releasing && action == ACT_UNCOUPLE)),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (s1_clk)
    );

    logic [127:0] data_q;

    // The coupled bit is cleared when a coupled base slice is decoded uncoupled
    always_ff @(posedge s1_clk) begin
      if (s1_load) begin
        data_q <= s0_data;
        if (s0_eval && action == ACT_UNCOUPLE) begin
          data_q[D_COUPLED] <= 1'b0;
        end
      end else begin
        data_q[D_COUPLED] <= 1'b0;
      end
    end

    assign s1_data[e] = data_q;

    // COMMANDS TO THE PACKER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cmd_push[e] <= 1'b0;
        cmd_forwarded[e] <= 1'b0;
        cmd_code[e] <= '0;
        cmd_slice_id[e] <= '0;
      end else begin
        cmd_push[e] <= forwarding || rejecting;
        cmd_forwarded[e] <= forwarding;
        cmd_code[e] <= rejecting ? reject_code : ERR_NONE;
        cmd_slice_id[e] <= desc[D_SLICE_ID +: 8];
      end
    end

    // CREDITS
    logic                returned;
    logic [3:0]          credit_next;
    logic [CMD_BITS-1:0] cmd_credit_next;
    logic                open_next;
    logic                desc_pending;
    logic                ready_next;

    assign returned = beat_drop || (s0_eval && action == ACT_REJECT) || (s1_eval && rejecting);
    assign credit_next = down ? 4'(DEPTH)
                              : credit + 4'(in_credit[e]) + 4'(returned) - 4'(taking);
    assign cmd_credit_next = cmd_credit + CMD_BITS'(cmd_retire[e]) - CMD_BITS'(taking && !port_open[e]);
    assign cmd_held[e] = cmd_credit != CMD_BITS'(CMD_DEPTH);
    assign open_next = taking ? !bs_last : port_open[e];
    assign desc_pending = (taking && !port_open[e]) || s0_eval || s1_held[e];

    always_comb begin
      ready_next = credit_next != 4'd0 && !desc_pending
                   && (open_next || (engine_enable[e] && cmd_credit_next != '0));
      if (ENH) begin
        ready_next = ready_next && !enh_stop && enh_run && rec_clear[e];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= 4'(DEPTH);
        cmd_credit <= CMD_BITS'(CMD_DEPTH);
        port_open[e] <= 1'b0;
        bs_ready[e] <= 1'b0;
      end else begin
        credit <= credit_next;
        cmd_credit <= cmd_credit_next;
        port_open[e] <= open_next;
        bs_ready[e] <= ready_next;
      end
    end

    if (ENH && HAS_PAIR) begin : g_done
      // The enhancement engine has retired every earlier command and holds
      // the first slice of the next access unit.
      assign enh_done[PAIR] = s1_held[e] && s1_data[e][D_AU_START] && cmd_credit == CMD_BITS'(CMD_DEPTH - 1);
      assign enh_idle[PAIR] = cmd_credit == CMD_BITS'(CMD_DEPTH);
    end

    // The engine never holds more beats than its buffer
    logic credit_overflow;

    assign credit_overflow = credit > 4'(DEPTH);

    assert property (@(posedge clk) disable iff (!checking) !credit_overflow);
  end

  // BEATS TO THE BASE ENGINES
  for (genvar e = 0; e < BASE_ENGINES; e++) begin : g_base_out
    assign beat_valid[e] = s1_valid[e] && !s1_held[e];
    assign beat_data[e] = s1_data[e];
    assign beat_last[e] = s1_last[e];
    assign beat_error[e] = s1_error[e];
  end

  // NORTH STAGE
  logic [ENH_ENGINES-1:0] north_pick;
  logic                   north_load;
  logic                   north_clk;

  always_comb begin
    north_pick = '0;
    for (int j = 0; j < ENH_ENGINES; j++) begin
      if (north_pick == '0 && s1_valid[BASE_ENGINES + j] && !s1_held[BASE_ENGINES + j]) begin
        north_pick[j] = enh_run;
      end
    end
  end

  assign north_load = north_pick != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= '0;
      north_last <= 1'b0;
      north_error <= 1'b0;
    end else begin
      north_valid <= north_pick;
      for (int j = 0; j < ENH_ENGINES; j++) begin
        if (north_pick[j]) begin
          north_last <= s1_last[BASE_ENGINES + j];
          north_error <= s1_error[BASE_ENGINES + j];
        end
      end
    end
  end

  cabac_clock_gate u_north_gate (
    .clk          (clk),
    .enable       (north_load),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gated_clk    (north_clk)
  );

  always_ff @(posedge north_clk) begin
    for (int j = 0; j < ENH_ENGINES; j++) begin
      if (north_pick[j]) begin
        north_data <= s1_data[BASE_ENGINES + j];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!checking)
                   $countones({s1_valid[ENGINES-1:BASE_ENGINES] & ~s1_held[ENGINES-1:BASE_ENGINES]}) <= 1);

  // PAIR STATE
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    localparam int BASE_E = k;
    localparam int ENH_E = BASE_ENGINES + k;

    // Only a coupled base slice with au_start is ever held
    assign base_held[k] = s1_held[BASE_E];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase[k] <= AU_NONE;
        enh_begun[k] <= 1'b0;
        start_lost[k] <= 1'b0;
        suspended[k] <= 1'b0;
        coupling_on[k] <= 1'b0;
      end else begin
        // A core reset leaves the pairs unsuspended, so a coupled
        // enhancement slice can wait for its base slice from the start
        if (enh_stop || ev_suspend[ENH_E]) begin
          suspended[k] <= 1'b1;
        end else if (ev_base_begin[BASE_E] || ev_base_lost[BASE_E]) begin
          suspended[k] <= 1'b0;
        end

        // The start of a base slice forwarded before an enhancement reset
        // comes after the phase was cleared and opens nothing.
        if (enh_stop || ev_suspend[ENH_E] || ev_uncouple[BASE_E]) begin
          phase[k] <= AU_NONE;
          enh_begun[k] <= 1'b0;
        end else if (ev_base_begin[BASE_E]) begin
          phase[k] <= AU_OPEN;
          enh_begun[k] <= 1'b0;
        end else if (ev_base_lost[BASE_E]) begin
          phase[k] <= AU_LOST;
        end else begin
          if (base_au_begin[k] && phase[k] == AU_OPEN) begin
            phase[k] <= AU_STARTED;
          end
          if (ev_enh_begin[ENH_E] || ev_enh_join[ENH_E]) begin
            enh_begun[k] <= 1'b1;
          end
        end

        // A refused start belongs to the next coupled base slice with au_start, which ends the
        // suspension or, taken while the enhancement domain is still reset or isolated, leaves it.
        if (ev_base_start[BASE_E]) begin
          start_lost[k] <= 1'b0;
        end else if (ev_start_lost[ENH_E]) begin
          start_lost[k] <= 1'b1;
        end

        coupling_on[k] <= phase[k] == AU_STARTED && !suspended[k];
      end
    end

    assert property (@(posedge clk) disable iff (!checking) !start_lost[k] || suspended[k]);
  end

endmodule
