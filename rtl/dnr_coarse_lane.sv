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

  // A window loaded in cycle t is in the products stage in cycles t+1..t+8, in the
  // dividers in t+9..t+16 and in the offset stage in t+17..t+24. Its result is
  // valid in t+25. Loads are at least eight cycles apart, so every stage is free
  // when the next window reaches it.
  localparam int LAST_AGE = 25;

  // CLOCK GATE
  logic                gclk;
  logic [LAST_AGE:1]   age;      // age[k]: a window was loaded k cycles ago
  logic                holds_work;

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

  // PASS-ALONG FIELDS
  logic [29:0] centre0;
  logic [29:0] centre1;
  logic [29:0] centre2;
  logic [11:0] tag0;
  logic [11:0] tag1;
  logic [11:0] tag2;

  always_ff @(posedge gclk) begin
    if (load) begin
      centre0 <= centre;
      tag0    <= tag;
    end
    if (age[8]) begin
      centre1 <= centre0;
      tag1    <= tag0;
    end
    if (age[16]) begin
      centre2 <= centre1;
      tag2    <= tag1;
    end
    if (age[24]) begin
      result_centre <= centre2;
      result_tag    <= tag2;
    end
  end

  assign result_valid = age[LAST_AGE];

  // CHANNELS
  // Channel 0 is chroma (N 15), channel 1 is luma (N 25).
  for (genvar ch = 0; ch < 2; ch++) begin : g_channel
    localparam int N = (ch == 1) ? 25 : 15;
    localparam logic [29:0] OFFSET_BIAS = 30'(N * 128 + N * (1 << 24));  // rounding half plus N * 2^24 to keep the dividend positive

    logic [25:0] eps_term;
    assign eps_term = (ch == 1) ? eps_term_y : eps_term_c;

    // WINDOW
    logic [14:0] si;
    logic [24:0] sii;
    logic [14:0] sp;
    logic [24:0] sip;

    always_ff @(posedge gclk) begin
      if (load) begin
        {si, sii, sp, sip} <= sums[ch*80 +: 80];
      end
    end

    // PRODUCTS
    // SI*SI at age 1 and SI*SP at age 2, each in two stages: four partial
    // products of SI and a 4-bit slice, then their sum.
    logic [15:0] factor;
    logic [18:0] partial [4];
    logic [29:0] product;
    logic [29:0] n_sii_part;
    logic [29:0] n_sip_part;
    logic [29:0] n_sii;
    logic [29:0] n_sip;
    logic [29:0] variance;
    logic [30:0] covariance;
    logic [29:0] denominator;
    logic        negative;
    logic [29:0] magnitude;

    // The second factor is SI at age 1 and SP at age 2.
    always_ff @(posedge gclk) begin
      if (load) begin
        factor <= {1'b0, sums[ch*80 + 65 +: 15]};
      end else if (age[1]) begin
        factor <= {1'b0, sp};
      end
    end

    always_ff @(posedge gclk) begin
      if (age[1] || age[2]) begin
        for (int k = 0; k < 4; k++) begin
          partial[k] <= si * factor[4*k +: 4];
        end
      end
      if (age[2] || age[3]) begin
        product <= 30'(partial[0]) + {7'd0, partial[1], 4'd0} + {3'd0, partial[2], 8'd0} + {partial[3][17:0], 12'd0};
      end
    end

    // N*SII and N*SIP in two steps of one addition each.
    always_ff @(posedge gclk) begin
      if (age[1]) begin
        if (N == 25) begin
          n_sii_part <= {2'd0, sii, 3'd0} + 30'(sii);
          n_sip_part <= {2'd0, sip, 3'd0} + 30'(sip);
        end else begin
          n_sii_part <= {1'd0, sii, 4'd0};
          n_sip_part <= {1'd0, sip, 4'd0};
        end
      end
      if (age[2]) begin
        if (N == 25) begin
          n_sii <= n_sii_part + {1'd0, sii, 4'd0};
          n_sip <= n_sip_part + {1'd0, sip, 4'd0};
        end else begin
          n_sii <= n_sii_part - 30'(sii);
          n_sip <= n_sip_part - 30'(sip);
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (age[3]) begin
        variance <= n_sii - product;
      end
      if (age[4]) begin
        covariance  <= {1'b0, n_sip} - {1'b0, product};
        denominator <= variance + 30'(eps_term);
      end
      if (age[5]) begin
        negative  <= covariance[30];
        magnitude <= covariance[30] ? 30'(-covariance) : covariance[29:0];
      end
    end

    // SLOPE
    logic [1:0]  digit;
    logic [12:0] quotient;

    dnr_radix4_divider u_divider (
      .clk         (gclk),
      .rst_n       (rst_n),
      .start       (age[8]),
      .numerator   (magnitude),
      .denominator (denominator),
      .digit       (digit),
      .quotient    (quotient)
    );

    // SLOPE TIMES SI
    // The quotient digits arrive most significant first, so q * SI builds up
    // alongside the division, two cycles behind it.
    logic [14:0] si1;
    logic [14:0] sp1;
    logic [16:0] si_times3;
    logic        negative1;
    logic [25:0] accumulator;
    logic [16:0] digit_term;
    logic [27:0] accumulated;

    always_ff @(posedge gclk) begin
      if (age[8]) begin
        si1       <= si;
        sp1       <= sp;
        si_times3 <= 17'(si) + {1'b0, si, 1'b0};
        negative1 <= negative;
      end
    end

    always_ff @(posedge gclk) begin
      if (|age[16:10]) begin
        case (digit)
          2'd0:    digit_term <= '0;
          2'd1:    digit_term <= 17'(si1);
          2'd2:    digit_term <= {1'b0, si1, 1'b0};
          default: digit_term <= si_times3;
        endcase
      end
    end

    assign accumulated = (age[11] ? 28'd0 : {accumulator[25:0], 2'b00}) + 28'(digit_term);

    always_ff @(posedge gclk) begin
      if (|age[16:11]) begin
        accumulator <= accumulated[25:0];
      end
    end

    // OFFSET
    // The divider forces its digits when it saturates or den is zero, so the
    // accumulated product is already q * SI.
    logic [27:0] slope_si;
    logic [29:0] offset_base;
    logic [12:0] quotient2;
    logic        negative2;
    logic [29:0] dividend;
    logic        unused_dividend;

    always_ff @(posedge gclk) begin
      if (age[16]) begin
        offset_base <= {4'd0, sp1, 11'd0} + OFFSET_BIAS;
        quotient2   <= quotient;
        negative2   <= negative1;
      end
      if (age[17]) begin
        slope_si <= accumulated;
      end
    end

    // SP*2048 - a*SI + N*128 + N*2^24, with a = -q when cov < 0.
    assign dividend        = offset_base + (negative2 ? 30'(slope_si) : ~30'(slope_si)) + 30'(!negative2);
    assign unused_dividend = ^dividend[7:0];  // dropped by the division by 256

    // OFFSET DIVISION BY N
    // Six radix-16 steps on floor(dividend / 256), whose remainder stays below N.
    logic [23:0] shift_in;
    logic [4:0]  remainder;
    logic [12:0] offset_quotient;
    logic [8:0]  step_value;
    logic [3:0]  step_digit;
    logic [4:0]  step_remainder;

    assign step_value = {remainder, shift_in[23:20]};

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
      if (age[18]) begin
        shift_in  <= {2'b00, dividend[29:8]};
        remainder <= '0;
      end else if (|age[23:19]) begin
        shift_in        <= {shift_in[19:0], 4'd0};
        remainder       <= step_remainder;
        offset_quotient <= {offset_quotient[8:0], step_digit};
      end
    end

    // RESULT
    logic [16:0] offset_full;
    assign offset_full = {offset_quotient[12:0], step_digit};

    always_ff @(posedge gclk) begin
      if (age[24]) begin
        result_coef[ch*31 + 17 +: 14] <= negative2 ? 14'(-{1'b0, quotient2}) : {1'b0, quotient2};
        result_coef[ch*31 +: 17]      <= {~offset_full[16], offset_full[15:0]};
      end
    end
  end

endmodule
