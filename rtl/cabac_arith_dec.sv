// Binary arithmetic decoding engine with codIRange and codIOffset.
module cabac_arith_dec
  import cabac_pkg::*;
(
  input  logic       clk,

  input  logic       init,         // codIRange = 510, codIOffset = next nine bits
  input  logic       decode,
  input  logic [1:0] kind,
  input  logic [5:0] state,        // pStateIdx of the selected model
  input  logic       mps,          // valMPS of the selected model
  input  logic [8:0] bits,         // next bits of the window, bit 8 first

  output logic       bin,
  output logic [5:0] next_state,
  output logic       next_mps,
  output logic [3:0] used_bits     // bits shifted into codIOffset this cycle
);

  // ITU-T H.264, Table 9-44, specification of rangeTabLPS depending on
  // pStateIdx and qCodIRangeIdx. One row per pStateIdx, qCodIRangeIdx 0 first.
  function automatic logic [31:0] lps_row(input logic [5:0] p);
    case (p)
      6'd0: lps_row = {8'd128, 8'd176, 8'd208, 8'd240};
      6'd1: lps_row = {8'd128, 8'd167, 8'd197, 8'd227};
      6'd2: lps_row = {8'd128, 8'd158, 8'd187, 8'd216};
      6'd3: lps_row = {8'd123, 8'd150, 8'd178, 8'd205};
      6'd4: lps_row = {8'd116, 8'd142, 8'd169, 8'd195};
      6'd5: lps_row = {8'd111, 8'd135, 8'd160, 8'd185};
      6'd6: lps_row = {8'd105, 8'd128, 8'd152, 8'd175};
      6'd7: lps_row = {8'd100, 8'd122, 8'd144, 8'd166};
      6'd8: lps_row = {8'd95, 8'd116, 8'd137, 8'd158};
      6'd9: lps_row = {8'd90, 8'd110, 8'd130, 8'd150};
      6'd10: lps_row = {8'd85, 8'd104, 8'd123, 8'd142};
      6'd11: lps_row = {8'd81, 8'd99, 8'd117, 8'd135};
      6'd12: lps_row = {8'd77, 8'd94, 8'd111, 8'd128};
      6'd13: lps_row = {8'd73, 8'd89, 8'd105, 8'd122};
      6'd14: lps_row = {8'd69, 8'd85, 8'd100, 8'd116};
      6'd15: lps_row = {8'd66, 8'd80, 8'd95, 8'd110};
      6'd16: lps_row = {8'd62, 8'd76, 8'd90, 8'd104};
      6'd17: lps_row = {8'd59, 8'd72, 8'd86, 8'd99};
      6'd18: lps_row = {8'd56, 8'd69, 8'd81, 8'd94};
      6'd19: lps_row = {8'd53, 8'd65, 8'd77, 8'd89};
      6'd20: lps_row = {8'd51, 8'd62, 8'd73, 8'd85};
      6'd21: lps_row = {8'd48, 8'd59, 8'd69, 8'd80};
      6'd22: lps_row = {8'd46, 8'd56, 8'd66, 8'd76};
      6'd23: lps_row = {8'd43, 8'd53, 8'd63, 8'd72};
      6'd24: lps_row = {8'd41, 8'd50, 8'd59, 8'd69};
      6'd25: lps_row = {8'd39, 8'd48, 8'd56, 8'd65};
      6'd26: lps_row = {8'd37, 8'd45, 8'd54, 8'd62};
      6'd27: lps_row = {8'd35, 8'd43, 8'd51, 8'd59};
      6'd28: lps_row = {8'd33, 8'd41, 8'd48, 8'd56};
      6'd29: lps_row = {8'd32, 8'd39, 8'd46, 8'd53};
      6'd30: lps_row = {8'd30, 8'd37, 8'd43, 8'd50};
      6'd31: lps_row = {8'd29, 8'd35, 8'd41, 8'd48};
      6'd32: lps_row = {8'd27, 8'd33, 8'd39, 8'd45};
      6'd33: lps_row = {8'd26, 8'd31, 8'd37, 8'd43};
      6'd34: lps_row = {8'd24, 8'd30, 8'd35, 8'd41};
      6'd35: lps_row = {8'd23, 8'd28, 8'd33, 8'd39};
      6'd36: lps_row = {8'd22, 8'd27, 8'd32, 8'd37};
      6'd37: lps_row = {8'd21, 8'd26, 8'd30, 8'd35};
      6'd38: lps_row = {8'd20, 8'd24, 8'd29, 8'd33};
      6'd39: lps_row = {8'd19, 8'd23, 8'd27, 8'd31};
      6'd40: lps_row = {8'd18, 8'd22, 8'd26, 8'd30};
      6'd41: lps_row = {8'd17, 8'd21, 8'd25, 8'd28};
      6'd42: lps_row = {8'd16, 8'd20, 8'd23, 8'd27};
      6'd43: lps_row = {8'd15, 8'd19, 8'd22, 8'd25};
      6'd44: lps_row = {8'd14, 8'd18, 8'd21, 8'd24};
      6'd45: lps_row = {8'd14, 8'd17, 8'd20, 8'd23};
      6'd46: lps_row = {8'd13, 8'd16, 8'd19, 8'd22};
      6'd47: lps_row = {8'd12, 8'd15, 8'd18, 8'd21};
      6'd48: lps_row = {8'd12, 8'd14, 8'd17, 8'd20};
      6'd49: lps_row = {8'd11, 8'd14, 8'd16, 8'd19};
      6'd50: lps_row = {8'd11, 8'd13, 8'd15, 8'd18};
      6'd51: lps_row = {8'd10, 8'd12, 8'd15, 8'd17};
      6'd52: lps_row = {8'd10, 8'd12, 8'd14, 8'd16};
      6'd53: lps_row = {8'd9, 8'd11, 8'd13, 8'd15};
      6'd54: lps_row = {8'd9, 8'd11, 8'd12, 8'd14};
      6'd55: lps_row = {8'd8, 8'd10, 8'd12, 8'd14};
      6'd56: lps_row = {8'd8, 8'd9, 8'd11, 8'd13};
      6'd57: lps_row = {8'd7, 8'd9, 8'd11, 8'd12};
      6'd58: lps_row = {8'd7, 8'd9, 8'd10, 8'd12};
      6'd59: lps_row = {8'd7, 8'd8, 8'd10, 8'd11};
      6'd60: lps_row = {8'd6, 8'd8, 8'd9, 8'd11};
      6'd61: lps_row = {8'd6, 8'd7, 8'd9, 8'd10};
      6'd62: lps_row = {8'd6, 8'd7, 8'd8, 8'd9};
      default: lps_row = {8'd2, 8'd2, 8'd2, 8'd2};
    endcase
  endfunction

  // ITU-T H.264, Table 9-45, state transition table (transIdxLPS)
  function automatic logic [5:0] lps_next(input logic [5:0] p);
    case (p)
      6'd0, 6'd1: lps_next = 6'd0;
      6'd2: lps_next = 6'd1;
      6'd3, 6'd4: lps_next = 6'd2;
      6'd5, 6'd6: lps_next = 6'd4;
      6'd7: lps_next = 6'd5;
      6'd8: lps_next = 6'd6;
      6'd9: lps_next = 6'd7;
      6'd10: lps_next = 6'd8;
      6'd11, 6'd12: lps_next = 6'd9;
      6'd13, 6'd14: lps_next = 6'd11;
      6'd15: lps_next = 6'd12;
      6'd16, 6'd17: lps_next = 6'd13;
      6'd18, 6'd19: lps_next = 6'd15;
      6'd20, 6'd21: lps_next = 6'd16;
      6'd22, 6'd23: lps_next = 6'd18;
      6'd24, 6'd25: lps_next = 6'd19;
      6'd26, 6'd27: lps_next = 6'd21;
      6'd28, 6'd29: lps_next = 6'd22;
      6'd30: lps_next = 6'd23;
      6'd31, 6'd32: lps_next = 6'd24;
      6'd33: lps_next = 6'd25;
      6'd34, 6'd35: lps_next = 6'd26;
      6'd36, 6'd37: lps_next = 6'd27;
      6'd38: lps_next = 6'd28;
      6'd39, 6'd40: lps_next = 6'd29;
      6'd41, 6'd42, 6'd43: lps_next = 6'd30;
      6'd44: lps_next = 6'd31;
      6'd45, 6'd46: lps_next = 6'd32;
      6'd47, 6'd48, 6'd49: lps_next = 6'd33;
      6'd50, 6'd51: lps_next = 6'd34;
      6'd52, 6'd53, 6'd54: lps_next = 6'd35;
      6'd55, 6'd56, 6'd57: lps_next = 6'd36;
      6'd58, 6'd59, 6'd60: lps_next = 6'd37;
      6'd61, 6'd62: lps_next = 6'd38;
      default: lps_next = 6'd63;
    endcase
  endfunction

  // Table 9-45, transIdxMPS
  function automatic logic [5:0] mps_next(input logic [5:0] p);
    mps_next = (p >= 6'd62) ? p : p + 6'd1;
  endfunction

  function automatic logic [2:0] leading_zeros(input logic [8:0] value);
    leading_zeros = 3'd7;
    for (int i = 2; i <= 8; i++) begin
      if (value[i]) begin
        leading_zeros = 3'(8 - i);
      end
    end
  endfunction

  // Shift codIOffset left and fill from the window.
  function automatic logic [8:0] refill(input logic [8:0] offset, input logic [8:0] fresh, input logic [2:0] shift);
    logic [17:0] joined;
    joined = {offset, fresh} << shift;
    refill = joined[17:9];
  endfunction

  // The LPS decision rLPS >= codIRange - codIOffset is a threshold on
  // pStateIdx, because every column of rangeTabLPS falls as pStateIdx
  // rises. The number of states with rLPS >= k is tabulated for every
  // qCodIRangeIdx and k, so that only a 6-bit compare follows the model pick.
  typedef logic [6:0] count_table_t [1024];

  function automatic count_table_t lps_counts();
    logic [31:0] r;
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 256; k++) begin
        lps_counts[q * 256 + k] = '0;
        for (int p = 0; p < 64; p++) begin
          r = lps_row(6'(p));
          if (int'(r[31 - 8 * q -: 8]) >= k) begin
            lps_counts[q * 256 + k] = lps_counts[q * 256 + k] + 7'd1;
          end
        end
      end
    end
  endfunction

  localparam count_table_t LPS_COUNT = lps_counts();

  logic [8:0] range_q;
  logic [8:0] offset_q;
  logic [8:0] range_d;
  logic [8:0] offset_d;

  // REGULAR
  logic [31:0] row;
  logic [7:0]  range_lps;
  logic [2:0]  lps_shift;
  logic [8:0]  range_lps_norm;
  logic [8:0]  range_mps;
  logic [8:0]  distance;             // codIRange - codIOffset, at least 1
  logic [6:0]  lps_count;
  logic [8:0]  offset_minus_mps;
  logic        lps;
  logic        mps_shift;
  logic [8:0]  regular_range;
  logic [8:0]  regular_offset;

  assign row = lps_row(state);
  assign range_lps = row[31 - 8 * range_q[7:6] -: 8];
  assign lps_shift = leading_zeros({1'b0, range_lps});
  assign range_lps_norm = {1'b0, range_lps} << lps_shift;
  assign range_mps = range_q - {1'b0, range_lps};

  assign distance = range_q - offset_q;
  assign lps_count = distance[8] ? 7'd0 : LPS_COUNT[{range_q[7:6], distance[7:0]}];
  assign lps = ({1'b0, state} < lps_count);
  assign offset_minus_mps = {1'b0, range_lps} - distance;
  assign mps_shift = !range_mps[8];

  assign regular_range = lps ? range_lps_norm : (mps_shift ? {range_mps[7:0], 1'b0} : range_mps);
  assign regular_offset = lps ? refill(offset_minus_mps, bits, lps_shift) : refill(offset_q, bits, {2'b00, mps_shift});

  // BYPASS
  // Both values of the incoming bit are tried, so that the window bit only
  // drives the last select and not a carry chain.
  logic [10:0] bypass_diff [2];
  logic [8:0]  bypass_offset;
  logic        bypass_bin;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bypass_diff[b] = {1'b0, offset_q, 1'(b)} - {2'b00, range_q};
    end
  end

  assign bypass_bin = !bypass_diff[bits[8]][10];
  assign bypass_offset = bypass_bin ? bypass_diff[bits[8]][8:0] : {offset_q[7:0], bits[8]};

  // TERMINATE
  logic [8:0] term_range;
  logic       term_bin;
  logic       term_shift;

  assign term_range = range_q - 9'd2;
  assign term_bin = (offset_q >= term_range);
  assign term_shift = !term_bin && !term_range[8];

  // RESULT
  always_comb begin
    bin = 1'b0;
    used_bits = 4'd0;
    range_d = range_q;
    offset_d = offset_q;
    next_state = state;
    next_mps = mps;
    if (init) begin
      used_bits = 4'd9;
      range_d = 9'd510;
      offset_d = bits;
    end else begin
      case (kind)
        BIN_REGULAR: begin
          bin = lps ? !mps : mps;
          used_bits = lps ? {1'b0, lps_shift} : {3'b000, mps_shift};
          range_d = regular_range;
          offset_d = regular_offset;
          next_state = lps ? lps_next(state) : mps_next(state);
          next_mps = (lps && state == 6'd0) ? !mps : mps;
        end
        BIN_BYPASS: begin
          bin = bypass_bin;
          used_bits = 4'd1;
          offset_d = bypass_offset;
        end
        default: begin
          bin = term_bin;
          used_bits = {3'b000, term_shift};
          if (!term_bin) begin
            range_d = term_shift ? {term_range[7:0], 1'b0} : term_range;
            offset_d = refill(offset_q, bits, {2'b00, term_shift});
          end
        end
      endcase
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (init || decode) begin
      range_q <= range_d;
      offset_q <= offset_d;
    end
  end

endmodule
