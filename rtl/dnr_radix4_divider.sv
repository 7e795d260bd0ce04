// Iterative radix-4 divider for the level-1 slope, two quotient bits a cycle over seven cycles.
module dnr_radix4_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,         // load the operands at the end of this cycle
  input  logic [29:0] numerator,     // |cov|
  input  logic [29:0] denominator,   // den
  output logic [1:0]  digit,         // quotient digit of the last iteration
  output logic [12:0] quotient       // min(|cov| * 2048 / den, 8191), 0 when den == 0
);

  localparam int ITERATIONS = 7;

  logic [29:0] remainder;
  logic [29:0] divisor;
  logic [31:0] divisor3;
  logic [13:0] dividend_low;    // low dividend bits still to shift in, |cov|[2:0] then zeros
  logic [12:0] partial;
  logic [2:0]  count;
  logic        saturated;   // |cov| >= 4 * den
  logic        zero;        // den == 0

  // LOAD CHECKS
  logic [31:0] load_divisor3;
  logic        load_saturated;

  assign load_divisor3  = {2'b00, denominator} + {1'b0, denominator, 1'b0};
  assign load_saturated = {2'b00, numerator} >= {denominator, 2'b00};

  // ITERATION
  logic [31:0] shifted;
  logic [32:0] minus1;
  logic [32:0] minus2;
  logic [32:0] minus3;
  logic [1:0]  next_digit;
  logic        unused_difference;
  logic [29:0] next_remainder;

  assign shifted = {remainder, dividend_low[13:12]};
  assign minus1  = {1'b0, shifted} - {3'b000, divisor};
  assign minus2  = {1'b0, shifted} - {2'b00, divisor, 1'b0};
  assign minus3  = {1'b0, shifted} - {1'b0, divisor3};

  // Only the sign and the low 30 bits of a difference are needed.
  assign unused_difference = ^{minus1[31:30], minus2[31:30], minus3[31:30]};

  // A saturated or zero result forces its digits, 01 then 11 for 8191 and 00
  // for 0, so that the digits also build q * SI outside.
  always_comb begin
    if (zero) begin
      next_digit     = 2'd0;
      next_remainder = remainder;
    end else if (saturated) begin
      next_digit     = (count == 3'(ITERATIONS)) ? 2'd1 : 2'd3;
      next_remainder = remainder;
    end else if (!minus3[32]) begin
      next_digit     = 2'd3;
      next_remainder = minus3[29:0];
    end else if (!minus2[32]) begin
      next_digit     = 2'd2;
      next_remainder = minus2[29:0];
    end else if (!minus1[32]) begin
      next_digit     = 2'd1;
      next_remainder = minus1[29:0];
    end else begin
      next_digit     = 2'd0;
      next_remainder = shifted[29:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= 3'(ITERATIONS);
    end else if (count != 0) begin
      count <= count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder    <= {3'b000, numerator[29:3]};
      divisor      <= denominator;
      divisor3     <= load_divisor3;
      dividend_low <= {numerator[2:0], 11'd0};
      partial      <= '0;
      saturated    <= load_saturated;
      zero         <= denominator == '0;
    end else if (count != 0) begin
      remainder    <= next_remainder;
      dividend_low <= {dividend_low[11:0], 2'b00};
      partial      <= {partial[10:0], next_digit};
    end
  end

  // RESULT
  assign digit    = partial[1:0];
  assign quotient = partial;

endmodule
