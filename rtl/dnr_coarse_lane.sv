// One coarse lane: slope and offset of a level-1 window for luma and chroma, a new window every eight cycles.
module dnr_coarse_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic [159:0] sums,         // {luma, chroma}, each {SI[14:0], SII[24:0], SP[14:0], SIP[24:0]}
  input  logic [29:0]  centre,
  input  logic [11:0]  tag,
  input  logic [25:0]  eps_term_y,   // 625 * eps1_y
  input  logic [25:0]  eps_term_c,   // 225 * eps1_c

  output logic         result_valid,
  output logic [61:0]  result_coef,  // {aY, bY, aC, bC}
  output logic [29:0]  result_centre,
  output logic [11:0]  result_tag
);

  // A window's steps happen at fixed ages, the number of cycles since its
  // load, except the two offset products:
  //   1..4    den and cov of luma, then of chroma, through the shared MAC
  //   4..7    luma divisor and numerator, then the same for chroma
  //   6..14   seven quotient digits per channel
  //   14, 15  offset product of luma and chroma ready for the MAC
  //   27      result
  // Loads are at least eight cycles apart, and every unit except the MAC
  // serves one window for at most eight cycles. Ages 0 to 3 of a window own
  // the MAC, and an offset product takes the next free cycle, luma first. For
  // any load gaps of eight or more, that loads the luma product by age 18 and
  // the chroma one by age 19, keeps two products of one channel at least
  // eight cycles apart (a division by N takes five) and never has two of one
  // channel waiting. The last offset division ends at age 26.
  localparam int LAST_AGE = 27;

  // CLOCK GATE
  logic              gclk;
  logic [LAST_AGE:1] age;        // age[k]: a window was loaded k cycles ago
  logic              holds_work;

  assign holds_work = load || (|age);

  clock_gate u_gate (
    .clk     (clk),
    .enable  (holds_work || !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      age <= {age[LAST_AGE-1:1], load};
    end
  end

  assign result_valid = age[LAST_AGE];

  // WINDOW
  // The sums are read until age 3. SI and SP move on with centre and tag at
  // ages 8, 16 and 24 for the offset products.
  logic [24:0] sip_luma;
  logic [24:0] sii_chroma;
  logic [24:0] sip_chroma;
  logic [101:0] pass1;       // {centre, tag, SI and SP of luma, SI and SP of chroma}
  logic [101:0] pass2;
  logic [101:0] pass3;
  logic [41:0]  pass4;

  always_ff @(posedge gclk) begin
    if (load) begin
      sip_luma   <= sums[104:80];
      sii_chroma <= sums[64:40];
      sip_chroma <= sums[24:0];
      pass1      <= {centre, tag, sums[159:145], sums[119:105], sums[79:65], sums[39:25]};
    end
    if (age[8]) begin
      pass2 <= pass1;
    end
    if (age[16]) begin
      pass3 <= pass2;
    end
    if (age[24]) begin
      pass4 <= pass3[101:60];
    end
  end

  assign {result_centre, result_tag} = pass4;

  logic [14:0] sp_luma;
  logic [14:0] si_chroma;
  logic [14:0] sp_chroma;

  assign {sp_luma, si_chroma, sp_chroma} = pass1[44:0];

  // MAC SCHEDULE
  // The operands of an operation are registered the cycle before it issues.
  // den and cov of a window load at ages 0 to 3, the first set straight from
  // the input. An offset product loads in another cycle once its slope is
  // known. Its SI and SP are in pass2 up to age 16, then in pass3, and a
  // chroma product at age 15 takes the slope before it is registered.
  localparam logic [1:0] MODE_LUMA   = 2'd0;
  localparam logic [1:0] MODE_CHROMA = 2'd1;
  localparam logic [1:0] MODE_OFFSET = 2'd2;

  logic        front_slot;
  logic        offset_waiting [2];   // index 1 luma, 0 chroma
  logic        offset_load [2];
  logic [2:0]  offset_issue [2];     // offset_issue[c][k]: loaded k+1 cycles ago
  logic        offset_early;
  logic [59:0] offset_operands;
  logic [13:0] slope [2];            // a of the window whose offset waits
  logic [13:0] slope_chroma_now;     // chroma a in the cycle it is formed

  assign front_slot     = load || age[1] || age[2] || age[3];
  assign offset_load[1] = !front_slot && offset_waiting[1];
  assign offset_load[0] = !front_slot && !offset_waiting[1] && offset_waiting[0];
  assign offset_early   = age[14] || age[15] || age[16];
  assign offset_operands = offset_early ? pass2[59:0] : pass3[59:0];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      offset_waiting[1] <= 1'b0;
      offset_waiting[0] <= 1'b0;
      offset_issue[1]   <= '0;
      offset_issue[0]   <= '0;
    end else begin
      if (age[13]) begin
        offset_waiting[1] <= 1'b1;
      end else if (offset_load[1]) begin
        offset_waiting[1] <= 1'b0;
      end
      if (age[14]) begin
        offset_waiting[0] <= 1'b1;
      end else if (offset_load[0]) begin
        offset_waiting[0] <= 1'b0;
      end
      offset_issue[1] <= {offset_issue[1][1:0], offset_load[1]};
      offset_issue[0] <= {offset_issue[0][1:0], offset_load[0]};
    end
  end

  // den = N*SII + N*N*eps - SI*SI, cov = N*SIP - SI*SP, and the offset
  // numerator SP*2048 + N*128 + N*2^23 - a*SI. The offset carries N * 2^23 to
  // keep it positive, which comes back out as 2^15 after the division.
  localparam logic [28:0] OFFSET_BIAS_LUMA   = 29'(25 * 128 + 25 * (1 << 23));
  localparam logic [28:0] OFFSET_BIAS_CHROMA = 29'(15 * 128 + 15 * (1 << 23));

  logic [14:0] mac_multiplicand;
  logic [15:0] mac_multiplier;     // signed
  logic [24:0] mac_addend;
  logic [28:0] mac_constant;
  logic [1:0]  mac_mode;
  logic [28:0] mac_result;

  always_ff @(posedge gclk) begin
    if (load) begin
      mac_multiplicand <= sums[159:145];
      mac_multiplier   <= {1'b0, sums[159:145]};
      mac_addend       <= sums[144:120];
      mac_constant     <= 29'(eps_term_y);
      mac_mode         <= MODE_LUMA;
    end else if (age[1]) begin
      mac_multiplier <= {1'b0, sp_luma};
      mac_addend     <= sip_luma;
      mac_constant   <= '0;
    end else if (age[2]) begin
      mac_multiplicand <= si_chroma;
      mac_multiplier   <= {1'b0, si_chroma};
      mac_addend       <= sii_chroma;
      mac_constant     <= 29'(eps_term_c);
      mac_mode         <= MODE_CHROMA;
    end else if (age[3]) begin
      mac_multiplier <= {1'b0, sp_chroma};
      mac_addend     <= sip_chroma;
      mac_constant   <= '0;
    end else if (offset_load[1]) begin
      mac_multiplicand <= offset_operands[59:45];
      mac_multiplier   <= {{2{slope[1][13]}}, slope[1]};
      mac_addend       <= {3'd0, offset_operands[44:30], 7'd0};
      mac_constant     <= OFFSET_BIAS_LUMA;
      mac_mode         <= MODE_OFFSET;
    end else if (offset_load[0]) begin
      mac_multiplicand <= offset_operands[29:15];
      mac_multiplier   <= age[15] ? {{2{slope_chroma_now[13]}}, slope_chroma_now} : {{2{slope[0][13]}}, slope[0]};
      mac_addend       <= {3'd0, offset_operands[14:0], 7'd0};
      mac_constant     <= OFFSET_BIAS_CHROMA;
      mac_mode         <= MODE_OFFSET;
    end
  end

  // SHARED MAC
  // Every result fits 29 bits: den and |cov| stay below 2^28 for 10-bit
  // pixels and the offset numerator below 2^29, so the MAC works modulo 2^29.
  localparam int WIDTH = 29;
  localparam int ROWS  = 13;

  // Sign extension of the eight Booth rows, folded into one constant.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(-(64'd21845 << 16));

  // Booth rows: digit i of the multiplier is -2 b[2i+1] + b[2i] + b[2i-1]. The
  // product is subtracted, so each row carries the negated digit times the
  // multiplicand. The +1 of a negative row goes into bit 2i of a row shared
  // with the sign constant, whose low 16 bits are clear.
  logic [16:0]      booth_bits;
  logic [WIDTH-1:0] mac_rows [ROWS];

  assign booth_bits = {mac_multiplier, 1'b0};

  always_comb begin
    logic [WIDTH-1:0] negate_bits;
    negate_bits = '0;
    for (int i = 0; i < 8; i++) begin
      logic        one;
      logic        two;
      logic        negative;
      logic [15:0] magnitude;
      logic [15:0] value;
      one       = booth_bits[2*i+1] ^ booth_bits[2*i];
      two       = (booth_bits[2*i+2] && !booth_bits[2*i+1] && !booth_bits[2*i])
               || (!booth_bits[2*i+2] && booth_bits[2*i+1] && booth_bits[2*i]);
      negative  = !booth_bits[2*i+2];
      magnitude = one ? {1'b0, mac_multiplicand} : (two ? {mac_multiplicand, 1'b0} : 16'd0);
      value     = magnitude ^ {16{negative}};
      mac_rows[i] = (WIDTH'(value) | (WIDTH'(!negative) << 16)) << (2 * i);
      negate_bits[2*i] = negative;
    end

    // N*S is 16S + 8S + S for luma and 16S - S for chroma. The offset uses only
    // 16S, with S = SP * 128.
    mac_rows[8]  = SIGN_CONSTANT | negate_bits;
    mac_rows[9]  = WIDTH'(mac_addend) << 4;
    case (mac_mode)
      MODE_LUMA: begin
        mac_rows[10] = WIDTH'(mac_addend) << 3;
        mac_rows[11] = WIDTH'(mac_addend);
      end
      MODE_CHROMA: begin
        mac_rows[10] = ~WIDTH'(mac_addend);
        mac_rows[11] = WIDTH'(1);
      end
      default: begin
        mac_rows[10] = '0;
        mac_rows[11] = '0;
      end
    endcase
    mac_rows[12] = mac_constant;
  end

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] inputs [ROWS]);
    logic [WIDTH-1:0] work [ROWS];
    int               count;
    work  = inputs;
    count = ROWS;
    while (count > 2) begin
      int next;
      next = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        x = work[i];
        y = work[i+1];
        z = work[i+2];
        work[next]   = x ^ y ^ z;
        work[next+1] = ((x & y) | (x & z) | (y & z)) << 1;
        next += 2;
      end
      for (int i = (count / 3) * 3; i < count; i++) begin
        work[next] = work[i];
        next++;
      end
      count = next;
    end
    return {work[1], work[0]};
  endfunction

  // Carry-save in the first cycle, carry propagation in the second.
  logic [WIDTH-1:0] mac_partial_sum;
  logic [WIDTH-1:0] mac_partial_carry;

  always_ff @(posedge gclk) begin
    {mac_partial_carry, mac_partial_sum} <= compress(mac_rows);
    mac_result <= mac_partial_sum + mac_partial_carry;
  end

  // NUMERATOR
  // den and |cov| wait one cycle in registers of their own, so luma takes its
  // divisor at age 4 and its numerator at age 5, chroma two cycles later.
  logic [27:0] den_held;
  logic [27:0] magnitude;
  logic        cov_negative;
  logic        unused_result;

  assign unused_result = ^mac_result[7:0];   // dropped by the division by 256

  always_ff @(posedge gclk) begin
    den_held     <= mac_result[27:0];
    magnitude    <= mac_result[28] ? 28'(-mac_result) : mac_result[27:0];
    cov_negative <= mac_result[28];
  end

  // CHANNELS
  for (genvar ch = 0; ch < 2; ch++) begin : g_channel
    localparam int N    = (ch == 1) ? 25 : 15;
    localparam int SKEW = (ch == 1) ? 0 : 2;

    // SLOPE
    logic [13:0] quotient;
    logic        negative;
    logic [13:0] slope_next;
    logic [13:0] slope_now;
    logic [13:0] slope_out;
    logic        unused_quotient;

    dnr_radix4_divider u_divider (
      .clk         (gclk),
      .set_divisor (age[4 + SKEW]),
      .divisor_in  (den_held),
      .start       (age[5 + SKEW]),
      .magnitude   (magnitude),
      .quotient    (quotient)
    );

    assign unused_quotient = quotient[13];

    always_ff @(posedge gclk) begin
      if (age[5 + SKEW]) begin
        negative <= cov_negative;
      end
      if (age[13 + SKEW]) begin
        slope_now <= slope_next;
      end
      if (age[21 + SKEW]) begin
        slope_out <= slope_now;
      end
    end

    assign slope_next = negative ? 14'(-{1'b0, quotient[12:0]}) : {1'b0, quotient[12:0]};
    assign slope[ch]  = slope_now;

    if (ch == 0) begin : g_chroma_now
      assign slope_chroma_now = slope_next;
    end

    // OFFSET DIVISION BY N
    // Radix-16 steps on floor(numerator / 256), whose remainder stays below N.
    // The first step takes the top five bits straight from the MAC result.
    logic        divide_first;
    logic        divide_last;
    logic [2:0]  divide_later;
    logic [15:0] shift_in;
    logic [4:0]  remainder;
    logic [8:0]  step_value;
    logic [3:0]  step_digit;
    logic [4:0]  step_remainder;
    logic [12:0] partial;        // the first digit is 0 or 1 because b + 2^15 < 2^17
    logic [16:0] offset_out;     // b + 2^15

    assign divide_first = offset_issue[ch][2];
    assign step_value   = divide_first ? {4'd0, mac_result[28:24]} : {remainder, shift_in[15:12]};

    always_comb begin
      step_digit     = '0;
      step_remainder = step_value[4:0];
      for (int k = 1; k < 16; k++) begin
        if (step_value >= 9'(k * N)) begin
          step_digit     = 4'(k);
          step_remainder = 5'(step_value - 9'(k * N));
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        divide_later <= '0;
        divide_last  <= 1'b0;
      end else begin
        divide_later <= {divide_later[1:0], divide_first};
        divide_last  <= divide_later[2];
      end
    end

    always_ff @(posedge gclk) begin
      shift_in  <= divide_first ? mac_result[23:8] : {shift_in[11:0], 4'd0};
      remainder <= step_remainder;
      if (divide_first) begin
        partial <= 13'(step_digit);
      end else if (|divide_later) begin
        partial <= {partial[8:0], step_digit};
      end
      if (divide_last) begin
        offset_out <= {partial, step_digit};
      end
    end

    // Take the 2^15 of the bias off in 17 bits.
    assign result_coef[ch*31 +: 31] = {slope_out, offset_out[16] ~^ offset_out[15], ~offset_out[15],
                                       offset_out[14:0]};
  end

  // CHECKS
  // A lane takes at most one window in any eight cycles.
  logic [2:0] since_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_load <= 3'd7;
    end else if (load) begin
      since_load <= 3'd0;
    end else if (since_load != 3'd7) begin
      since_load <= since_load + 3'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) load |-> since_load == 3'd7);

endmodule
