// Three-row pyramid reduce with horizontal edge mirroring, one level-1 pixel per two tokens.
module dnr_reduce #(
  parameter int LUMA = 2                 // luma-style channels above the chroma channel
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [9:0]               width,

  input  logic                     in_valid,
  input  logic [9:0]               in_col,
  input  logic                     in_active,
  input  logic [3*(LUMA+1)*10-1:0] in_taps,

  output logic                     out_valid,
  output logic [8:0]               out_col,
  output logic [(LUMA+1)*10-1:0]   out_pix
);

  localparam int CHANNELS = LUMA + 1;
  localparam int PW       = CHANNELS * 10;

  // COLUMN CONTROL
  // Column m is formed when the token of column 2m+3 has entered the history.
  logic       take;
  logic       emit;
  logic       emit_first;
  logic       emit_second;
  logic       emit_last;
  logic       emit_cb;
  logic [8:0] emit_col;

  assign take = in_valid && in_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit <= 1'b0;
    end else begin
      emit <= take && in_col[0] && (in_col[9:1] != 9'd0) && (in_col <= (width | 10'd1));
    end
  end

  always_ff @(posedge clk) begin
    emit_first  <= (in_col[9:1] == 9'd1);
    emit_second <= (in_col[9:1] == 9'd2);
    emit_last   <= (in_col == (width | 10'd1));
    emit_cb     <= in_col[1];
    emit_col    <= in_col[9:1] - 9'd1;
  end

  // VERTICAL SUMS AND HISTORY
  // A history entry i holds the vertical sum of column c-i after the token of column c.
  // Luma reaches back only to column c-4, so it keeps five entries against seven for chroma.
  logic [11:0] vertical [CHANNELS];
  logic [11:0] chroma_history [7];
  logic [11:0] luma_history [LUMA][5];

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_vertical
    logic [9:0] tap_above;
    logic [9:0] tap_centre;
    logic [9:0] tap_below;

    assign tap_above    = in_taps[ch*10 +: 10];
    assign tap_centre   = in_taps[PW + ch*10 +: 10];
    assign tap_below    = in_taps[2*PW + ch*10 +: 10];
    assign vertical[ch] = {2'b00, tap_above} + {1'b0, tap_centre, 1'b0} + {2'b00, tap_below};
  end

  always_ff @(posedge clk) begin
    if (take) begin
      chroma_history[0] <= vertical[0];
      for (int i = 1; i < 7; i++) begin
        chroma_history[i] <= chroma_history[i-1];
      end
      for (int l = 0; l < LUMA; l++) begin
        luma_history[l][0] <= vertical[l+1];
        for (int i = 1; i < 5; i++) begin
          luma_history[l][i] <= luma_history[l][i-1];
        end
      end
    end
  end

  // HORIZONTAL OPERANDS
  logic              h1_valid;
  logic              h1_cr;
  logic [8:0]        h1_col;
  logic [12:0]       h1_outer [CHANNELS];
  logic [12:0]       h1_inner [CHANNELS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
    end else begin
      h1_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    h1_cr  <= !emit_cb;
    h1_col <= emit_col;
  end

  // Chroma: Cb at even m takes 2m-2, 2m, 2m+2 and Cr at odd m takes 2m-3 .. 2m+3.
  logic [11:0] chroma_left;
  logic [11:0] chroma_right;
  logic [11:0] chroma_inner_left;
  logic [11:0] chroma_inner_right;

  always_comb begin
    if (emit_cb) begin
      chroma_left        = emit_first ? chroma_history[1] : chroma_history[5];
      chroma_right       = emit_last ? chroma_history[3] : chroma_history[1];
      chroma_inner_left  = chroma_history[3];
      chroma_inner_right = 12'd0;
    end else begin
      chroma_left        = emit_second ? chroma_history[4] : chroma_history[6];
      chroma_right       = emit_last ? chroma_history[4] : chroma_history[0];
      chroma_inner_left  = chroma_history[4];
      chroma_inner_right = chroma_history[2];
    end
  end

  always_ff @(posedge clk) begin
    h1_outer[0] <= {1'b0, chroma_left} + {1'b0, chroma_right};
    h1_inner[0] <= {1'b0, chroma_inner_left} + {1'b0, chroma_inner_right};
  end

  // Luma takes 2m-1, 2m, 2m+1, and column -1 is column 1.
  for (genvar ch = 1; ch < CHANNELS; ch++) begin : g_luma_operands
    logic [11:0] luma_left;

    assign luma_left = emit_first ? luma_history[ch-1][2] : luma_history[ch-1][4];

    always_ff @(posedge clk) begin
      h1_outer[ch] <= {1'b0, luma_left} + {1'b0, luma_history[ch-1][2]};
      h1_inner[ch] <= {1'b0, luma_history[ch-1][3]};
    end
  end

  // WEIGHTED SUM AND ROUNDING
  logic [14:0] chroma_sum;
  logic [4:0]  unused_chroma_fraction;

  assign chroma_sum = {2'b00, h1_outer[0]}
                    + {1'b0, h1_inner[0], 1'b0}
                    + (h1_cr ? {2'b00, h1_inner[0]} : 15'd0)
                    + (h1_cr ? 15'd16 : 15'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= h1_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_col      <= h1_col;
    out_pix[9:0] <= h1_cr ? chroma_sum[14:5] : chroma_sum[13:4];
  end

  assign unused_chroma_fraction = chroma_sum[4:0];

  for (genvar ch = 1; ch < CHANNELS; ch++) begin : g_luma_sum
    logic [13:0] luma_sum;
    logic [3:0]  unused_luma_fraction;

    assign luma_sum             = {1'b0, h1_outer[ch]} + {h1_inner[ch], 1'b0} + 14'd8;
    assign unused_luma_fraction = luma_sum[3:0];

    always_ff @(posedge clk) begin
      out_pix[ch*10 +: 10] <= luma_sum[13:4];
    end
  end

endmodule
