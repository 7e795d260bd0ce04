// Iterative radix-4 divider for the level-1 slope, two quotient bits a cycle over seven cycles.
module dnr_radix4_divider (
  input  logic        clk,

  input  logic        set_divisor,    // take den at the end of this cycle
  input  logic [27:0] divisor_in,
  input  logic        start,          // take |cov| at the end of this cycle, one or more cycles later
  input  logic [27:0] magnitude,

  output logic [13:0] quotient        // digits so far, the newest in bits 1:0
);

  // The quotient is min(|cov| * 2048 / den, 8191), or 0 when den is zero. A
  // saturated or zero result forces its digits, 01 then 11 for 8191 and 00 for
  // 0. Iterations continue past the seventh, so the caller takes the quotient
  // in the cycle after it.
  logic [27:0] divisor;
  logic [29:0] divisor3;
  logic        zero;
  logic [27:0] remainder;
  logic        first;
  logic        saturated;

  always_ff @(posedge clk) begin
    if (set_divisor) begin
      divisor <= divisor_in;
      zero    <= divisor_in == '0;
    end
  end

  // Three times den, ready one cycle after den and before the first iteration.
  always_ff @(posedge clk) begin
    divisor3 <= 30'(divisor) + {1'b0, divisor, 1'b0};
  end

  // ITERATION
  // Below saturation the remainder stays below den, so the shifted remainder
  // is below 4 * den. The first shifted remainder is floor(|cov| / 2), and
  // |cov| >= 4 * den exactly when it reaches 2 * den, which is the saturation
  // test. A larger first remainder still leaves the signs below correct.
  logic [29:0] shifted;
  logic [30:0] minus1;
  logic [30:0] minus2;
  logic [30:0] minus3;
  logic        saturate_now;
  logic [1:0]  next_digit;
  logic [27:0] next_remainder;
  logic        unused_difference;

  assign shifted      = {remainder, quotient[13:12]};
  assign minus1       = {1'b0, shifted} - 31'(divisor);
  assign minus2       = {1'b0, shifted} - {2'b00, divisor, 1'b0};
  assign minus3       = {1'b0, shifted} - {1'b0, divisor3};
  assign saturate_now = saturated || (first && !minus2[30]);

  // Only the sign and the low 28 bits of a difference are needed.
  assign unused_difference = ^{minus1[29:28], minus2[29:28], minus3[29:28]};

  always_comb begin
    if (zero) begin
      next_digit = 2'd0;
    end else if (saturate_now) begin
      next_digit = first ? 2'd1 : 2'd3;
    end else if (!minus3[30]) begin
      next_digit = 2'd3;
    end else if (!minus2[30]) begin
      next_digit = 2'd2;
    end else if (!minus1[30]) begin
      next_digit = 2'd1;
    end else begin
      next_digit = 2'd0;
    end

    if (!minus3[30]) begin
      next_remainder = minus3[27:0];
    end else if (!minus2[30]) begin
      next_remainder = minus2[27:0];
    end else if (!minus1[30]) begin
      next_remainder = minus1[27:0];
    end else begin
      next_remainder = shifted[27:0];
    end
  end

  // The low bits of |cov| * 2048 shift in from the top of the quotient register
  // while the digits shift in at the bottom.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 28'(magnitude[27:3]);
      quotient  <= {magnitude[2:0], 11'd0};
      first     <= 1'b1;
      saturated <= 1'b0;
    end else begin
      remainder <= next_remainder;
      quotient  <= {quotient[11:0], next_digit};
      first     <= 1'b0;
      saturated <= saturate_now;
    end
  end

endmodule
