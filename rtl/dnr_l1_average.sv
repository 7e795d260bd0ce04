// Level-1 coefficient averaging and blend to Q1, written into the expand lines.
module dnr_l1_average (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         stripe_start,
  input  logic [9:0]   width,
  input  logic         bypass1,

  // LANE RESULTS IN WINDOW ORDER
  input  logic         res_valid,
  input  logic [61:0]  res_coef,       // {aY, bY, aC, bC}
  input  logic [29:0]  res_centre,     // G1 of row j-2
  input  logic [11:0]  res_tag,        // {column, last, row kind}

  // EXPAND LINE WRITE PORT
  output logic         ex_wr_valid,
  output logic [1:0]   ex_wr_slot,
  output logic [6:0]   ex_wr_word,
  output logic [39:0]  ex_wr_data,
  output logic [15:0]  q1_rows_done,
  output logic [8:0]   q1_cols_done
);

  localparam logic [2:0] KIND_TOP0   = 3'd2;
  localparam logic [2:0] KIND_TOP1   = 3'd3;
  localparam logic [2:0] KIND_NORMAL = 3'd4;
  localparam logic [2:0] KIND_DUMMY1 = 3'd5;

  logic [8:0] width1;
  logic       unused_width;

  assign width1       = width[9:1];
  assign unused_width = width[0];

  // INPUT REGISTER
  logic        in_valid;
  logic [61:0] in_coef;
  logic [29:0] in_centre;
  logic [7:0]  in_col;
  logic        in_last;
  logic [2:0]  in_kind;
  logic [1:0]  row_slot;         // coefficient row j mod 4
  logic        pad_valid;
  logic [1:0]  pad_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_coef   <= res_coef;
    in_centre <= res_centre;
    {in_col, in_last, in_kind} <= res_tag;
  end

  // A row of odd width ends on an even column. One more odd column is sent to
  // the line window so that the last pair is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_slot  <= '0;
      pad_valid <= 1'b0;
    end else begin
      pad_valid <= in_valid && in_last && width1[0] && (in_kind <= KIND_NORMAL);
      pad_slot  <= row_slot;
      if (stripe_start) begin
        row_slot <= '0;
      end else if (in_valid && in_last) begin
        row_slot <= row_slot + 2'd1;
      end
    end
  end

  // COEFFICIENT LINES
  logic          line_valid;
  logic [9:0]    unused_line_col;
  logic [247:0]  line_stored;
  logic [61:0]   line_live;

  dnr_line_window #(
    .WIDTH (62),
    .WIDE  (1'b1)
  ) u_lines (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid || pad_valid),
    .in_col        (pad_valid ? {1'b0, width1} : {2'b00, in_col}),
    .in_read       (in_valid && (in_kind >= KIND_TOP0)),
    .in_write      ((in_valid && (in_kind <= KIND_NORMAL)) || pad_valid),
    .in_write_slot (pad_valid ? pad_slot : row_slot),
    .in_live       (in_coef),
    .out_valid     (line_valid),
    .out_col       (unused_line_col),
    .out_stored    (line_stored),
    .out_live      (line_live)
  );

  // The line window's half-word select drives every stored bit, so its output
  // is registered before the weighting and the first adds.
  logic          capture_valid;
  logic [247:0]  capture_stored;
  logic [61:0]   capture_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_stored <= line_stored;
    capture_live   <= line_live;
  end

  // Control fields wait for the line window and the capture register.
  logic        wait_valid [1:3];
  logic [7:0]  wait_col   [1:3];
  logic        wait_last  [1:3];
  logic [2:0]  wait_kind  [1:3];
  logic [1:0]  wait_slot  [1:3];
  logic [29:0] wait_centre [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        wait_valid[s] <= 1'b0;
      end
    end else begin
      wait_valid[1] <= in_valid;
      for (int s = 2; s <= 3; s++) begin
        wait_valid[s] <= wait_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    wait_col[1]    <= in_col;
    wait_last[1]   <= in_last;
    wait_kind[1]   <= in_kind;
    wait_slot[1]   <= row_slot;
    wait_centre[1] <= in_centre;
    for (int s = 2; s <= 3; s++) begin
      wait_col[s]    <= wait_col[s-1];
      wait_last[s]   <= wait_last[s-1];
      wait_kind[s]   <= wait_kind[s-1];
      wait_slot[s]   <= wait_slot[s-1];
      wait_centre[s] <= wait_centre[s-1];
    end
  end

  // VERTICAL SUMS
  // Averaging centre a = j-2 uses coefficient rows mir(a-2..a+2). Row j-4+r is
  // in slot (j+r) mod 4 for r = 0..3 and row j is live. Each source gets a
  // weight of 0, 1 or 2, which covers the mirrored rows at both edges. The
  // weights are formed at the input and wait beside the line window.
  logic [1:0] relative_weight [4];
  logic [1:0] source_weight   [5];     // slots 0..3, then the live row
  logic [1:0] wait_weight     [1:3][5];

  always_comb begin
    case (in_kind)
      KIND_TOP0: begin
        relative_weight  = '{2'd0, 2'd0, 2'd1, 2'd2};
        source_weight[4] = 2'd2;
      end
      KIND_TOP1: begin
        relative_weight  = '{2'd0, 2'd1, 2'd2, 2'd1};
        source_weight[4] = 2'd1;
      end
      KIND_DUMMY1: begin
        relative_weight  = '{2'd1, 2'd1, 2'd2, 2'd1};
        source_weight[4] = 2'd0;
      end
      KIND_NORMAL: begin
        relative_weight  = '{2'd1, 2'd1, 2'd1, 2'd1};
        source_weight[4] = 2'd1;
      end
      default: begin
        relative_weight  = '{2'd2, 2'd2, 2'd1, 2'd0};
        source_weight[4] = 2'd0;
      end
    endcase
    for (int s = 0; s < 4; s++) begin
      source_weight[s] = relative_weight[2'(s - 32'(row_slot))];
    end
  end

  always_ff @(posedge clk) begin
    wait_weight[1] <= source_weight;
    wait_weight[2] <= wait_weight[1];
    wait_weight[3] <= wait_weight[2];
  end

  function automatic logic [19:0] weighted(input logic [16:0] value, input logic [1:0] weight);
    logic [19:0] extended;
    extended = {{3{value[16]}}, value};
    case (weight)
      2'd0:    weighted = '0;
      2'd1:    weighted = extended;
      default: weighted = {extended[18:0], 1'b0};
    endcase
  endfunction

  // Column value: {VaY[16:0], VbY[19:0], VaC[16:0], VbC[19:0]}, summed in two
  // stages: the pairs of sources 0+1 and 2+3 beside source 4, then the total.
  localparam int VW = 74;

  logic [19:0]   part_sum [3][4];
  logic          part_valid;
  logic          part_output;
  logic [7:0]    part_col;
  logic          part_last;
  logic [1:0]    part_slot;
  logic [29:0]   part_centre;

  always_ff @(posedge clk) begin
    logic [19:0] term [5][4];
    logic [61:0] source;
    for (int s = 0; s < 5; s++) begin
      source     = (s == 4) ? capture_live : capture_stored[s*62 +: 62];
      term[s][3] = weighted({{3{source[61]}}, source[61:48]}, wait_weight[3][s]);
      term[s][2] = weighted(source[47:31], wait_weight[3][s]);
      term[s][1] = weighted({{3{source[30]}}, source[30:17]}, wait_weight[3][s]);
      term[s][0] = weighted(source[16:0], wait_weight[3][s]);
    end
    for (int f = 0; f < 4; f++) begin
      part_sum[0][f] <= term[0][f] + term[1][f];
      part_sum[1][f] <= term[2][f] + term[3][f];
      part_sum[2][f] <= term[4][f];
    end
    part_col    <= wait_col[3];
    part_last   <= wait_last[3];
    part_slot   <= wait_slot[3];
    part_centre <= wait_centre[3];
  end

  logic [VW-1:0] column_sum;
  logic          column_valid;
  logic [7:0]    column_col;
  logic          column_last;
  logic          column_output;
  logic [1:0]    column_slot;
  logic [29:0]   column_centre;

  always_ff @(posedge clk) begin
    logic [19:0] total [4];
    for (int f = 0; f < 4; f++) begin
      total[f] = part_sum[0][f] + part_sum[1][f] + part_sum[2][f];
    end
    column_sum    <= {total[3][16:0], total[2], total[1][16:0], total[0]};
    column_col    <= part_col;
    column_last   <= part_last;
    column_slot   <= part_slot;
    column_centre <= part_centre;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid    <= 1'b0;
      part_output   <= 1'b0;
      column_valid  <= 1'b0;
      column_output <= 1'b0;
    end else begin
      part_valid    <= wait_valid[3] && capture_valid;
      part_output   <= wait_kind[3] >= KIND_TOP0;
      column_valid  <= part_valid;
      column_output <= part_output;
    end
  end

  // COLUMN HISTORY
  // history[4] is the newest column. Two pushes after the last column of a
  // row repeat columns W1-2 and W1-3, which mirrors the right edge.
  logic [VW-1:0] history [5];
  logic [29:0]   centre_history [3];     // pixels of history[2..4]
  logic [1:0]    tail;                   // repeats still to push
  logic [1:0]    tail_slot;
  logic          push;
  logic          window_valid;
  logic [7:0]    window_col;
  logic          window_last;
  logic [1:0]    window_slot;
  logic [1:0]    window_left;            // window 0 or window 1 of the row

  assign push = column_valid || (tail != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail         <= '0;
      window_valid <= 1'b0;
    end else begin
      if (column_valid) begin
        tail <= (column_last && column_output) ? 2'd2 : 2'd0;
      end else if (tail != 2'd0) begin
        tail <= tail - 2'd1;
      end
      window_valid <= (column_valid && column_output && (column_col >= 8'd2)) || (tail != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      for (int h = 0; h < 4; h++) begin
        history[h] <= history[h+1];
      end
      if (column_valid) begin
        history[4] <= column_sum;
      end else if (tail == 2'd2) begin
        history[4] <= history[3];
      end else begin
        history[4] <= history[1];
      end
      centre_history[0] <= centre_history[1];
      centre_history[1] <= centre_history[2];
      centre_history[2] <= column_centre;
    end
    if (column_valid) begin
      tail_slot <= column_slot;
    end
    window_left <= {column_valid && (column_col == 8'd3), column_valid && (column_col == 8'd2)};
    if (column_valid) begin
      window_col  <= column_col - 8'd2;
      window_last <= 1'b0;
      window_slot <= column_slot;
    end else begin
      window_col  <= 8'(width1 - ((tail == 2'd2) ? 9'd2 : 9'd1));
      window_last <= tail == 2'd1;
      window_slot <= tail_slot;
    end
  end

  // WINDOW SUMS
  // The left edge mirrors through the choice of taps: window 0 uses columns
  // 2,1,0,1,2 and window 1 uses 1,0,1,2,3.
  logic [VW-1:0] tap_column [5];

  always_comb begin
    tap_column[0] = window_left[0] ? history[4] : (window_left[1] ? history[2] : history[0]);
    tap_column[1] = window_left[0] ? history[3] : history[1];
    tap_column[2] = history[2];
    tap_column[3] = history[3];
    tap_column[4] = history[4];
  end

  // Chroma taps 0, 2, 4 and the luma taps 1, 3 first, then the luma total.
  logic [18:0] even_a [2];       // index 1 luma, 0 chroma
  logic [21:0] even_b [2];
  logic [18:0] odd_a;
  logic [21:0] odd_b;
  logic        even_valid;
  logic [29:0] even_centre;
  logic [7:0]  even_col;
  logic        even_last;
  logic [1:0]  even_slot;

  always_ff @(posedge clk) begin
    logic [18:0] chroma_a;
    logic [21:0] chroma_b;
    logic [18:0] luma_a;
    logic [21:0] luma_b;
    chroma_a = '0;
    chroma_b = '0;
    luma_a   = '0;
    luma_b   = '0;
    for (int d = 0; d < 5; d += 2) begin
      chroma_a = chroma_a + 19'($signed(tap_column[d][36:20]));
      chroma_b = chroma_b + 22'($signed(tap_column[d][19:0]));
      luma_a   = luma_a + 19'($signed(tap_column[d][73:57]));
      luma_b   = luma_b + 22'($signed(tap_column[d][56:37]));
    end
    even_a[1]   <= luma_a;
    even_b[1]   <= luma_b;
    even_a[0]   <= chroma_a;
    even_b[0]   <= chroma_b;
    odd_a       <= 19'($signed(tap_column[1][73:57])) + 19'($signed(tap_column[3][73:57]));
    odd_b       <= 22'($signed(tap_column[1][56:37])) + 22'($signed(tap_column[3][56:37]));
    even_centre <= centre_history[0];
    even_col    <= window_col;
    even_last   <= window_last;
    even_slot   <= window_slot + 2'd2;
  end

  logic        sum_valid;
  logic [18:0] sum_a  [2];
  logic [21:0] sum_b  [2];
  logic [29:0] sum_centre;
  logic [7:0]  sum_col;
  logic        sum_last;
  logic [1:0]  sum_slot;

  always_ff @(posedge clk) begin
    sum_a[1]   <= even_a[1] + odd_a;
    sum_b[1]   <= even_b[1] + odd_b;
    sum_a[0]   <= even_a[0];
    sum_b[0]   <= even_b[0];
    sum_centre <= even_centre;
    sum_col    <= even_col;
    sum_last   <= even_last;
    sum_slot   <= even_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
      sum_valid  <= 1'b0;
    end else begin
      even_valid <= window_valid;
      sum_valid  <= even_valid;
    end
  end

  // BLEND
  // Q = clamp(rnd(SA*I + SB*256, N*2048)). The division by N uses an exact
  // reciprocal over the unclamped range 0 <= x < 1024*N.
  localparam int STAGES = 5;

  logic        blend_valid  [1:STAGES];
  logic [7:0]  blend_col    [1:STAGES];
  logic        blend_last   [1:STAGES];
  logic [1:0]  blend_slot   [1:STAGES];
  logic [29:0] blend_centre [1:STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        blend_valid[s] <= 1'b0;
      end
    end else begin
      blend_valid[1] <= sum_valid;
      for (int s = 2; s <= STAGES; s++) begin
        blend_valid[s] <= blend_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    blend_col[1]    <= sum_col;
    blend_last[1]   <= sum_last;
    blend_slot[1]   <= sum_slot;
    blend_centre[1] <= sum_centre;
    for (int s = 2; s <= STAGES; s++) begin
      blend_col[s]    <= blend_col[s-1];
      blend_last[s]   <= blend_last[s-1];
      blend_slot[s]   <= blend_slot[s-1];
      blend_centre[s] <= blend_centre[s-1];
    end
  end

  logic [9:0] q1_pixel [2];

  // Three words to a sum and a carry word of the same total.
  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    carry_save = {sum, carry};
  endfunction

  for (genvar ch = 0; ch < 2; ch++) begin : g_blend
    localparam int N          = (ch == 1) ? 25 : 15;
    localparam int SHIFT      = (ch == 1) ? 17 : 18;
    localparam logic [14:0] RECIPROCAL = (ch == 1) ? 15'd5243 : 15'd17477;

    logic [31:0]        product_sum;
    logic [31:0]        product_carry;
    logic signed [31:0] offset_term;
    logic signed [19:0] scaled;
    logic               below [3:4];
    logic               above [3:4];
    logic [19:0]        reciprocal_slice [3];
    logic [29:0]        reciprocal_product;
    logic [9:0]         channel_pixel;

    // Stage 1: the ten rows of SA*I reduced by a carry-save tree to a sum
    // and a carry word, SB*256 + N*1024 beside.
    always_ff @(posedge clk) begin
      logic [31:0] row [10];
      logic [31:0] level1 [7];
      logic [31:0] level2 [5];
      logic [31:0] level3 [4];
      logic [31:0] level4 [3];
      for (int b = 0; b < 10; b++) begin
        row[b] = sum_centre[20 + b] ? (32'($signed(sum_a[ch])) << b) : 32'd0;
      end
      {level1[0], level1[1]} = carry_save(row[0], row[1], row[2]);
      {level1[2], level1[3]} = carry_save(row[3], row[4], row[5]);
      {level1[4], level1[5]} = carry_save(row[6], row[7], row[8]);
      level1[6] = row[9];
      {level2[0], level2[1]} = carry_save(level1[0], level1[1], level1[2]);
      {level2[2], level2[3]} = carry_save(level1[3], level1[4], level1[5]);
      level2[4] = level1[6];
      {level3[0], level3[1]} = carry_save(level2[0], level2[1], level2[2]);
      level3[2] = level2[3];
      level3[3] = level2[4];
      {level4[0], level4[1]} = carry_save(level3[0], level3[1], level3[2]);
      level4[2] = level3[3];
      {product_sum, product_carry} <= carry_save(level4[0], level4[1], level4[2]);
      offset_term <= 32'($signed(sum_b[ch]) * 256) + 32'(N * 1024);
    end

    // Stage 2: x = floor((SA*I + SB*256 + N*1024) / 2048).
    always_ff @(posedge clk) begin
      logic [31:0] total;
      total  = product_sum + product_carry + offset_term;
      scaled <= 20'($signed(total) >>> 11);
    end

    // Stage 3: clamp decisions and the reciprocal in three 5-bit slices.
    always_ff @(posedge clk) begin
      below[3] <= scaled < 0;
      above[3] <= scaled >= 20'sd1024 * 20'(N);
      for (int k = 0; k < 3; k++) begin
        reciprocal_slice[k] <= 20'(scaled[14:0]) * 20'(RECIPROCAL[5*k +: 5]);
      end
    end

    // Stage 4: the reciprocal product.
    always_ff @(posedge clk) begin
      below[4]           <= below[3];
      above[4]           <= above[3];
      reciprocal_product <= 30'(reciprocal_slice[0]) + {5'd0, reciprocal_slice[1], 5'd0} + {reciprocal_slice[2], 10'd0};
    end

    // Stage 5: Q, or the centre sample in bypass.
    always_comb begin
      if (above[4]) begin
        channel_pixel = 10'd1023;
      end else if (below[4]) begin
        channel_pixel = 10'd0;
      end else begin
        channel_pixel = 10'(reciprocal_product >> SHIFT);
      end
    end

    always_ff @(posedge clk) begin
      if (bypass1) begin
        q1_pixel[ch] <= blend_centre[4][ch*10 +: 10];
      end else begin
        q1_pixel[ch] <= channel_pixel;
      end
    end
  end

  // EXPAND LINE WRITER
  // Two Q1 pixels a word, the even column in bits 19:0. The last pixel of a
  // row of odd width is written alone.
  logic [19:0] even_pixel;
  logic [19:0] q1_word_pixel;

  assign q1_word_pixel = {q1_pixel[1], q1_pixel[0]};

  always_ff @(posedge clk) begin
    if (blend_valid[STAGES] && !blend_col[STAGES][0]) begin
      even_pixel <= q1_word_pixel;
    end
    ex_wr_slot <= blend_slot[STAGES];
    ex_wr_word <= blend_col[STAGES][7:1];
    ex_wr_data <= blend_col[STAGES][0] ? {q1_word_pixel, even_pixel} : {20'd0, q1_word_pixel};
  end

  // The counters move with the write, so the output never sees a column
  // before it is in the macro.
  logic       write_last;
  logic [8:0] write_cols;

  always_ff @(posedge clk) begin
    write_cols <= 9'(blend_col[STAGES]) + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_wr_valid  <= 1'b0;
      write_last   <= 1'b0;
      q1_rows_done <= '0;
      q1_cols_done <= '0;
    end else begin
      ex_wr_valid <= blend_valid[STAGES] && (blend_col[STAGES][0] || blend_last[STAGES]);
      write_last  <= blend_valid[STAGES] && blend_last[STAGES];
      if (stripe_start) begin
        q1_rows_done <= '0;
        q1_cols_done <= '0;
      end else if (ex_wr_valid && write_last) begin
        q1_rows_done <= q1_rows_done + 16'd1;
        q1_cols_done <= '0;
      end else if (ex_wr_valid) begin
        q1_cols_done <= write_cols;
      end
    end
  end

endmodule
