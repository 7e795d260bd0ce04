// Level-0 coefficients: variance, covariance and the slope and offset of each luma and chroma window.
module dnr_l0_coef (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  eps0_y,
  input  logic [15:0]  eps0_c,

  input  logic         mo_valid,
  input  logic         mo_flush,
  input  logic [15:0]  mo_row,
  input  logic [9:0]   mo_col,
  input  logic [14:0]  mo_si_y,
  input  logic [24:0]  mo_sii_y,
  input  logic [14:0]  mo_sp_y,
  input  logic [24:0]  mo_sip_y,
  input  logic [14:0]  mo_si_c,
  input  logic [24:0]  mo_sii_c,
  input  logic [14:0]  mo_sp_c,
  input  logic [24:0]  mo_sip_c,
  input  logic [29:0]  mo_centre,

  output logic         co_valid,
  output logic         co_flush,
  output logic [15:0]  co_row,
  output logic [9:0]   co_col,
  output logic [13:0]  co_a_y,
  output logic [16:0]  co_b_y,
  output logic [13:0]  co_a_c,
  output logic [16:0]  co_b_c,
  output logic [29:0]  co_centre
);

  // Stage 1 forms the products in carry-save form, stages 2 to 5 den and
  // |cov|, stages 6 to 18 the quotient, stage 19 the slope, stages 20 to 25
  // the offset. The outputs are the stage 25 registers.
  localparam int LAST     = 25;
  localparam int QUOTIENT = 13;

  // b = rnd(n, 6400) = floor(floor((n + 3200) / 256) / 25). A bias of
  // 25 * 2^16 keeps the dividend of the second division positive; it comes
  // back out as bit 16 of the quotient.
  localparam logic [29:0] OFFSET_BIAS = 30'd3200 + 30'd419430400;

  // CARRY-SAVE FUNCTIONS
  // Rows are reduced modulo 2^44, which is exact for every total used here.
  function automatic logic [87:0] compress3(logic [43:0] a, logic [43:0] b, logic [43:0] c);
    logic [43:0] sum;
    logic [43:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [87:0] compress16(logic [15:0][43:0] rows);
    logic [43:0] level1 [11];
    logic [43:0] level2 [8];
    logic [43:0] level3 [6];
    logic [43:0] level4 [4];
    logic [43:0] level5 [3];
    logic [87:0] pair;
    for (int i = 0; i < 5; i++) begin
      pair          = compress3(rows[3*i], rows[3*i+1], rows[3*i+2]);
      level1[2*i]   = pair[43:0];
      level1[2*i+1] = pair[87:44];
    end
    level1[10] = rows[15];
    for (int i = 0; i < 3; i++) begin
      pair          = compress3(level1[3*i], level1[3*i+1], level1[3*i+2]);
      level2[2*i]   = pair[43:0];
      level2[2*i+1] = pair[87:44];
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int i = 0; i < 2; i++) begin
      pair          = compress3(level2[3*i], level2[3*i+1], level2[3*i+2]);
      level3[2*i]   = pair[43:0];
      level3[2*i+1] = pair[87:44];
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      pair          = compress3(level3[3*i], level3[3*i+1], level3[3*i+2]);
      level4[2*i]   = pair[43:0];
      level4[2*i+1] = pair[87:44];
    end
    pair      = compress3(level4[0], level4[1], level4[2]);
    level5[0] = pair[43:0];
    level5[1] = pair[87:44];
    level5[2] = level4[3];
    return compress3(level5[0], level5[1], level5[2]);
  endfunction

  // CONTROL PIPELINE
  // Row and column are rebuilt at the output from a first-of-row flag, so that
  // they need not travel through the divider. A row has at least 44 tokens,
  // more than the latency, so the captured row is still current when its
  // first token leaves.
  logic        valid  [1:LAST-1];
  logic        flush  [1:LAST-1];
  logic        first  [1:LAST-1];
  logic [29:0] centre [1:LAST-1];
  logic [15:0] row_captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s < LAST; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[1] <= mo_valid;
      for (int s = 2; s < LAST; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    flush[1]  <= mo_flush;
    first[1]  <= (mo_col == 10'd0);
    centre[1] <= mo_centre;
    for (int s = 2; s < LAST; s++) begin
      flush[s]  <= flush[s-1];
      first[s]  <= first[s-1];
      centre[s] <= centre[s-1];
    end
    if (mo_valid && mo_col == 10'd0) begin
      row_captured <= mo_row;
    end
  end

  // CHANNELS
  logic [13:0] channel_slope  [2];
  logic [16:0] channel_offset [2];

  for (genvar ch = 0; ch < 2; ch++) begin : g_channel
    logic [14:0] window_si;
    logic [24:0] window_sii;
    logic [14:0] window_sp;
    logic [24:0] window_sip;
    logic [15:0] eps;

    assign window_si  = (ch == 0) ? mo_si_y  : mo_si_c;
    assign window_sii = (ch == 0) ? mo_sii_y : mo_sii_c;
    assign window_sp  = (ch == 0) ? mo_sp_y  : mo_sp_c;
    assign window_sip = (ch == 0) ? mo_sip_y : mo_sip_c;
    assign eps        = (ch == 0) ? eps0_y   : eps0_c;

    // SUM DELAY
    logic [14:0] si [1:19];
    logic [14:0] sp [1:20];

    always_ff @(posedge clk) begin
      si[1] <= window_si;
      sp[1] <= window_sp;
      for (int s = 2; s <= 19; s++) begin
        si[s] <= si[s-1];
      end
      for (int s = 2; s <= 20; s++) begin
        sp[s] <= sp[s-1];
      end
    end

    // STAGE 1: SI*SI AND SI*SP
    logic [15:0][43:0] square_rows;
    logic [15:0][43:0] product_rows;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [87:0]       square_pair1;      // totals below 2^30
    logic [87:0]       product_pair1;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [24:0]       sii1;
    logic [24:0]       sip1;

    // The square folds its symmetric partial products: bit i lands at 2i,
    // bits i and j > i at i+j+1.
    for (genvar i = 0; i < 16; i++) begin : g_row
      if (i < 15) begin : g_used
        logic [43:0] cross_terms;
        assign cross_terms     = (i < 14) ? 44'(window_si >> (i + 1)) << (2 * i + 2) : '0;
        assign square_rows[i]  = window_si[i] ? (cross_terms | (44'd1 << (2 * i))) : '0;
        assign product_rows[i] = window_sp[i] ? 44'(window_si) << i : '0;
      end else begin : g_empty
        assign square_rows[i]  = '0;
        assign product_rows[i] = '0;
      end
    end

    always_ff @(posedge clk) begin
      square_pair1  <= compress16(square_rows);
      product_pair1 <= compress16(product_rows);
      sii1          <= window_sii;
      sip1          <= window_sip;
    end

    // STAGE 2: DENOMINATOR AND COVARIANCE IN CARRY-SAVE FORM
    // den = 25*SII - SI*SI + 625*eps, with 625 = 2^9 + 2^7 - 2^4 + 1. For any
    // 25 samples of 10 bits, var and |cov| stay below 25^2 * 1023^2 / 4 < 2^28,
    // so den is kept modulo 2^28 and cov as a 29-bit signed value. Each
    // subtracted row is inverted and its +1 gathered in the constant row.
    logic [15:0][43:0] denominator_rows;
    logic [15:0][43:0] covariance_rows;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [87:0]       denominator_pair2;  // only the low 28 or 29 bits of each half are used
    logic [87:0]       covariance_pair2;
    /* verilator lint_on UNUSEDSIGNAL */

    assign denominator_rows[0] = 44'(sii1) << 4;
    assign denominator_rows[1] = 44'(sii1) << 3;
    assign denominator_rows[2] = 44'(sii1);
    assign denominator_rows[3] = ~square_pair1[43:0];
    assign denominator_rows[4] = ~square_pair1[87:44];
    assign denominator_rows[5] = 44'(eps) << 9;
    assign denominator_rows[6] = 44'(eps) << 7;
    assign denominator_rows[7] = ~(44'(eps) << 4);
    assign denominator_rows[8] = 44'(eps);
    assign denominator_rows[9] = 44'd3;

    assign covariance_rows[0] = 44'(sip1) << 4;
    assign covariance_rows[1] = 44'(sip1) << 3;
    assign covariance_rows[2] = 44'(sip1);
    assign covariance_rows[3] = ~product_pair1[43:0];
    assign covariance_rows[4] = ~product_pair1[87:44];
    assign covariance_rows[5] = 44'd2;

    for (genvar i = 6; i < 16; i++) begin : g_empty_row
      if (i >= 10) begin : g_denominator
        assign denominator_rows[i] = '0;
      end
      assign covariance_rows[i] = '0;
    end

    always_ff @(posedge clk) begin
      denominator_pair2 <= compress16(denominator_rows);
      covariance_pair2  <= compress16(covariance_rows);
    end

    // STAGE 3: DENOMINATOR AND COVARIANCE, LOW HALF
    // STAGE 4: DENOMINATOR AND COVARIANCE, HIGH HALF
    // STAGE 5: MAGNITUDE
    // The sums are split at bit 14 with the carry registered in between.
    logic [14:0] denominator_low;
    logic [14:0] covariance_low;
    logic [13:0] denominator_low3;
    logic        denominator_carry3;
    logic [13:0] denominator_sum3;
    logic [13:0] denominator_sum_carry3;
    logic [13:0] covariance_low3;
    logic        covariance_carry3;
    logic [14:0] covariance_sum3;
    logic [14:0] covariance_sum_carry3;
    logic [27:0] denominator4;
    logic [28:0] covariance4;
    logic [27:0] denominator5;
    logic [27:0] magnitude5;
    logic        negative [5:20];
    logic        zero     [5:18];

    assign denominator_low = {1'b0, denominator_pair2[13:0]} + {1'b0, denominator_pair2[57:44]};
    assign covariance_low  = {1'b0, covariance_pair2[13:0]} + {1'b0, covariance_pair2[57:44]};

    always_ff @(posedge clk) begin
      denominator_low3       <= denominator_low[13:0];
      denominator_carry3     <= denominator_low[14];
      denominator_sum3       <= denominator_pair2[27:14];
      denominator_sum_carry3 <= denominator_pair2[71:58];
      covariance_low3        <= covariance_low[13:0];
      covariance_carry3      <= covariance_low[14];
      covariance_sum3        <= covariance_pair2[28:14];
      covariance_sum_carry3  <= covariance_pair2[72:58];
    end

    always_ff @(posedge clk) begin
      denominator4[13:0]  <= denominator_low3;
      denominator4[27:14] <= denominator_sum3 + denominator_sum_carry3 + 14'(denominator_carry3);
      covariance4[13:0]   <= covariance_low3;
      covariance4[28:14]  <= covariance_sum3 + covariance_sum_carry3 + 15'(covariance_carry3);
    end

    always_ff @(posedge clk) begin
      denominator5 <= denominator4;
      magnitude5   <= covariance4[28] ? 28'(-covariance4) : covariance4[27:0];
      negative[5]  <= covariance4[28];
      zero[5]      <= (denominator4 == 28'd0);
      for (int s = 6; s <= 20; s++) begin
        negative[s] <= negative[s-1];
      end
      for (int s = 6; s <= 18; s++) begin
        zero[s] <= zero[s-1];
      end
    end

    // STAGES 6 TO 18: QUOTIENT
    // The slope saturates when |cov| >= 4 * den, which is exactly when the
    // quotient would need a fourteenth bit.
    logic                saturate [6:18];
    logic [QUOTIENT-1:0] quotient18;

    always_ff @(posedge clk) begin
      saturate[6] <= ({2'b00, magnitude5} >= {denominator5, 2'b00});
      for (int s = 7; s <= 18; s++) begin
        saturate[s] <= saturate[s-1];
      end
    end

    dnr_divider #(
      .WIDTH    (28),
      .QUOTIENT (QUOTIENT),
      .FRACTION (11)
    ) u_divider (
      .clk          (clk),
      .in_dividend  (magnitude5),
      .in_divisor   (denominator5),
      .out_quotient (quotient18)
    );

    // STAGE 19: SLOPE
    logic [12:0] slope_size;
    logic [12:0] slope_size19;
    logic [13:0] slope [19:LAST];

    always_comb begin
      if (zero[18]) begin
        slope_size = '0;
      end else if (saturate[18]) begin
        slope_size = 13'd8191;
      end else begin
        slope_size = quotient18;
      end
    end

    always_ff @(posedge clk) begin
      slope_size19 <= slope_size;
      slope[19]    <= negative[18] ? -{1'b0, slope_size} : {1'b0, slope_size};
      for (int s = 20; s <= LAST; s++) begin
        slope[s] <= slope[s-1];
      end
    end

    // STAGE 20: |a| * SI
    logic [15:0][43:0] slope_rows;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [87:0]       slope_pair20;      // total below 2^28
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar i = 0; i < 16; i++) begin : g_slope_row
      if (i < 13) begin : g_used
        assign slope_rows[i] = slope_size19[i] ? 44'(si[19]) << i : '0;
      end else begin : g_empty
        assign slope_rows[i] = '0;
      end
    end

    always_ff @(posedge clk) begin
      slope_pair20 <= compress16(slope_rows);
    end

    // STAGE 21: SP*2048 - a*SI, BIASED, IN CARRY-SAVE FORM
    // A positive slope subtracts |a|*SI, whose carry-save pair s, c is negated
    // as ~s + ~c + 2.
    logic [43:0]       invert;
    logic [15:0][43:0] biased_rows;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [87:0]       biased_pair21;      // total below 2^30
    /* verilator lint_on UNUSEDSIGNAL */

    assign invert         = negative[20] ? 44'd0 : '1;
    assign biased_rows[0] = 44'(sp[20]) << 11;
    assign biased_rows[1] = 44'(OFFSET_BIAS);
    assign biased_rows[2] = slope_pair20[43:0] ^ invert;
    assign biased_rows[3] = slope_pair20[87:44] ^ invert;
    assign biased_rows[4] = negative[20] ? 44'd0 : 44'd2;
    for (genvar i = 5; i < 16; i++) begin : g_biased_empty
      assign biased_rows[i] = '0;
    end

    always_ff @(posedge clk) begin
      biased_pair21 <= compress16(biased_rows);
    end

    // STAGE 22: SHIFT
    /* verilator lint_off UNUSEDSIGNAL */
    logic [29:0] biased;                  // the shift drops bits 7:0
    /* verilator lint_on UNUSEDSIGNAL */
    logic [21:0] scaled22;

    assign biased = biased_pair21[29:0] + biased_pair21[73:44];

    always_ff @(posedge clk) begin
      scaled22 <= biased[29:8];
    end

    // STAGE 23: DIVISION BY 25
    // floor(x / 25) = floor(x * 2684355 / 2^26) for every x below 2^22.
    // 2684355 = 2^21 + 2^19 + 2^16 - 2^11 - 2^9 - 2^6 + 2^2 - 1, and each
    // negative term is ~(x << k) + 1, so the rows carry a constant 4.
    logic [15:0][43:0] reciprocal_rows;
    logic [87:0]       reciprocal_pair23;

    assign reciprocal_rows[0] = 44'(scaled22) << 21;
    assign reciprocal_rows[1] = 44'(scaled22) << 19;
    assign reciprocal_rows[2] = 44'(scaled22) << 16;
    assign reciprocal_rows[3] = ~(44'(scaled22) << 11);
    assign reciprocal_rows[4] = ~(44'(scaled22) << 9);
    assign reciprocal_rows[5] = ~(44'(scaled22) << 6);
    assign reciprocal_rows[6] = 44'(scaled22) << 2;
    assign reciprocal_rows[7] = ~44'(scaled22);
    assign reciprocal_rows[8] = 44'd4;
    for (genvar i = 9; i < 16; i++) begin : g_reciprocal_empty
      assign reciprocal_rows[i] = '0;
    end

    always_ff @(posedge clk) begin
      reciprocal_pair23 <= compress16(reciprocal_rows);
    end

    // STAGES 24 AND 25: OFFSET
    // The 44-bit sum is split at bit 22. Stage 24 forms the low carry and the
    // high sum for both values of it, and stage 25 picks one.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [22:0] low_sum;                 // only the carry is used
    logic [21:0] high_sum;                // bits 4 to 20 are the quotient
    logic [21:0] high_sum_plus;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        low_carry24;
    logic [16:0] offset24;
    logic [16:0] offset_plus24;

    assign low_sum       = {1'b0, reciprocal_pair23[21:0]} + {1'b0, reciprocal_pair23[65:44]};
    assign high_sum      = reciprocal_pair23[43:22] + reciprocal_pair23[87:66];
    assign high_sum_plus = reciprocal_pair23[43:22] + reciprocal_pair23[87:66] + 22'd1;

    always_ff @(posedge clk) begin
      low_carry24   <= low_sum[22];
      offset24      <= {~high_sum[20], high_sum[19:4]};
      offset_plus24 <= {~high_sum_plus[20], high_sum_plus[19:4]};
    end

    always_ff @(posedge clk) begin
      channel_offset[ch] <= low_carry24 ? offset_plus24 : offset24;
    end

    assign channel_slope[ch] = slope[LAST];
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      co_valid <= 1'b0;
    end else begin
      co_valid <= valid[LAST-1];
    end
  end

  always_ff @(posedge clk) begin
    co_flush  <= flush[LAST-1];
    co_centre <= centre[LAST-1];
    if (valid[LAST-1]) begin
      co_row <= first[LAST-1] ? row_captured : co_row;
      co_col <= first[LAST-1] ? 10'd0 : co_col + 10'd1;
    end
  end

  assign co_a_y = channel_slope[0];
  assign co_b_y = channel_offset[0];
  assign co_a_c = channel_slope[1];
  assign co_b_c = channel_offset[1];

endmodule
