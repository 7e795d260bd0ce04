// Pipelined restoring divider that resolves one quotient bit per stage.
module dnr_divider #(
  parameter int WIDTH    = 28,   // dividend and divisor bits
  parameter int QUOTIENT = 13,   // quotient bits, one stage each
  parameter int FRACTION = 11,   // zero bits appended to the dividend
  parameter int GROUP    = 6     // carry-select group of the stage subtract
) (
  input  logic                clk,
  input  logic [WIDTH-1:0]    in_dividend,
  input  logic [WIDTH-1:0]    in_divisor,
  output logic [QUOTIENT-1:0] out_quotient
);

  // The quotient is floor(dividend * 2^FRACTION / divisor), QUOTIENT cycles
  // after the operands. The caller guarantees dividend < divisor * 2^(QUOTIENT-FRACTION)
  // and overrides the result for a zero divisor.
  localparam int NUMERATOR = WIDTH + FRACTION;
  localparam int SPAN      = WIDTH + 1;
  localparam int GROUPS    = (SPAN + GROUP - 1) / GROUP;

  logic [NUMERATOR-1:0] numerator;

  assign numerator = {in_dividend, FRACTION'(0)};

  logic [WIDTH-1:0]     remainder [QUOTIENT];
  logic [WIDTH-1:0]     divisor   [QUOTIENT];
  logic [NUMERATOR-1:0] pending   [QUOTIENT];   // numerator bits still to shift in
  logic [QUOTIENT-1:0]  quotient  [QUOTIENT];

  for (genvar s = 0; s < QUOTIENT; s++) begin : g_stage
    logic [SPAN-1:0]         partial;
    logic [WIDTH-1:0]        divisor_in;
    logic [NUMERATOR-1:0]    pending_in;
    logic [QUOTIENT-1:0]     quotient_in;
    logic [GROUPS*GROUP-1:0] minuend;
    logic [GROUPS*GROUP-1:0] subtrahend;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [GROUPS*GROUP-1:0] difference;   // padded to whole groups
    /* verilator lint_on UNUSEDSIGNAL */
    logic [GROUPS:0]         borrow;
    logic                    fits;

    if (s == 0) begin : g_first
      assign partial     = SPAN'(numerator >> (QUOTIENT - 1));
      assign divisor_in  = in_divisor;
      assign pending_in  = numerator;
      assign quotient_in = '0;
    end else begin : g_next
      assign partial     = {remainder[s-1], pending[s-1][QUOTIENT-1-s]};
      assign divisor_in  = divisor[s-1];
      assign pending_in  = pending[s-1];
      assign quotient_in = quotient[s-1];
    end

    // SUBTRACT
    // Each group is subtracted for both incoming borrows and the borrows then
    // ripple from group to group, which shortens the chain ahead of the
    // remainder select.
    assign minuend    = (GROUPS*GROUP)'(partial);
    assign subtrahend = (GROUPS*GROUP)'(divisor_in);
    assign borrow[0]  = 1'b0;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [GROUP:0] without_borrow;   // minuend + ~subtrahend + 1, bit GROUP is the carry
      logic [GROUP:0] with_borrow;      // minuend + ~subtrahend

      assign without_borrow = {1'b0, minuend[g*GROUP +: GROUP]} + {1'b0, ~subtrahend[g*GROUP +: GROUP]}
                            + (GROUP+1)'(1);
      assign with_borrow    = {1'b0, minuend[g*GROUP +: GROUP]} + {1'b0, ~subtrahend[g*GROUP +: GROUP]};
      assign borrow[g+1]    = borrow[g] ? !with_borrow[GROUP] : !without_borrow[GROUP];
      assign difference[g*GROUP +: GROUP] = borrow[g] ? with_borrow[GROUP-1:0]
                                                      : without_borrow[GROUP-1:0];
    end

    assign fits = !borrow[GROUPS];

    always_ff @(posedge clk) begin
      remainder[s] <= fits ? difference[WIDTH-1:0] : partial[WIDTH-1:0];
      divisor[s]   <= divisor_in;
      pending[s]   <= pending_in;
      quotient[s]  <= QUOTIENT'({quotient_in, fits});
    end
  end

  assign out_quotient = quotient[QUOTIENT-1];

endmodule
