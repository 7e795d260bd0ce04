// Output unit: expands the level-1 correction Q1 - R, adds it to Q0 and drives the out_ handshake.
module dnr_output (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          stripe_start,

  input  logic [9:0]    width,
  input  logic [15:0]   height,
  input  logic          height_known,

  input  logic [15:0]   band_rows_done,
  output logic          rd_req,
  output logic [2:0]    rd_slot,
  output logic [6:0]    rd_word,
  input  logic          rd_gnt,
  input  logic [127:0]  rd_data,
  input  logic          rd_data_valid,

  input  logic [15:0]   q1_rows_done,
  input  logic [8:0]    q1_cols_done,
  input  logic          ex_wr_valid,
  input  logic [1:0]    ex_wr_slot,
  input  logic [6:0]    ex_wr_word,
  input  logic [39:0]   ex_wr_data,

  output logic          out_valid,
  input  logic          out_ready,
  output logic [19:0]   out_data,
  output logic          out_sof,
  output logic          out_eol,
  output logic          out_eof,

  output logic [15:0]   out_rows_done,
  output logic [15:0]   q1_rows_released,
  output logic          stripe_done
);

  localparam int BUFFERS    = 3;   // fetch steps in flight, enough for one step in four cycles with refusals
  localparam int FIFO_DEPTH = 4;   // covers issue to pop, so one pixel a cycle needs no stall

  typedef logic [$clog2(BUFFERS)-1:0] index_t;

  function automatic index_t following(index_t index);
    return (index == index_t'(BUFFERS - 1)) ? '0 : index + 1'b1;
  endfunction

  // GEOMETRY
  logic [6:0]  words_last;   // G - 1, with G = ceil(W/4) words a row
  logic [8:0]  width1;       // W1
  logic        short_end;    // W = 4n+2, the last word holds two pixels
  logic [15:0] height_last;  // H - 1
  logic        last_known;   // height_known, one cycle late like height_last

  always_ff @(posedge clk) begin
    words_last  <= 7'((width - 10'd2) >> 2);
    width1      <= width[9:1];
    short_end   <= width[1];
    height_last <= height - 16'd1;
    last_known  <= height_known;
  end

  // FETCH ROW PARAMETERS
  // A fetch step reads one word of each needed row: Q0 of row y, R of the level-1 rows
  // from band rows 2k+1, and Q1 of the same level-1 rows. For an odd y the band row y
  // holds both Q0 of y and R of k0. The parameters are registered from fetch_row, and a
  // new row waits for them (WAIT_ROW).
  localparam logic [2:0] WAIT_WORD = 3'd1;
  localparam logic [2:0] WAIT_ROW  = 3'd4;

  logic [15:0] fetch_row;
  logic [6:0]  fetch_word;
  logic [2:0]  fetch_wait;       // cycles until the readiness flags match the step
  logic        fetch_advance;    // the last step of fetch_row was allocated
  logic        fetch_bottom;     // odd last row, whose lower level-1 row mirrors upwards
  logic        fetch_odd;
  logic [15:0] need_band;
  logic [14:0] need_level1;      // highest level-1 row used
  logic [2:0]  next_slot_a;
  logic [2:0]  next_slot_b;
  logic [1:0]  next_slot_p0;
  logic [1:0]  next_slot_p1;
  logic        fetch_finished;

  assign fetch_odd = fetch_row[0];

  always_ff @(posedge clk) begin
    fetch_bottom   <= fetch_odd && last_known && (fetch_row == height_last);
    fetch_finished <= height_known && (fetch_row == height);
    need_band      <= fetch_row + (!fetch_odd ? 16'd2 : (fetch_bottom ? 16'd1 : 16'd3));
    need_level1    <= fetch_row[15:1] + {14'd0, fetch_odd && !fetch_bottom};
    if (!fetch_odd) begin
      next_slot_b <= fetch_row[2:0] + 3'd1;
    end else if (fetch_bottom) begin
      next_slot_b <= fetch_row[2:0] - 3'd2;
    end else begin
      next_slot_b <= fetch_row[2:0] + 3'd2;
    end
    next_slot_a  <= fetch_row[2:0];
    next_slot_p0 <= fetch_row[2:1];
    next_slot_p1 <= fetch_bottom ? fetch_row[2:1] - 2'd1 : fetch_row[2:1] + 2'd1;
  end

  // FETCH READINESS
  // Both flags are registered. They only ever turn true within a stripe, and a new step
  // waits until they have been computed for it.
  logic       band_ready;
  logic       level1_ready;
  logic [8:0] cols_needed;         // min(2w+2, W1) for fetch_word
  logic [8:0] cols_needed_ahead;   // the same for the word after it

  always_ff @(posedge clk) begin
    cols_needed_ahead <= ({1'b0, fetch_word, 1'b0} + 9'd4 < width1) ? {1'b0, fetch_word, 1'b0} + 9'd4 : width1;
    band_ready        <= (band_rows_done >= need_band);
    level1_ready      <= ({1'b0, need_level1} < q1_rows_done)
                         || (({1'b0, need_level1} == q1_rows_done) && (q1_cols_done >= cols_needed));
  end

  // FETCH ALLOCATION
  logic       allocate;
  logic       allocate_row_end;
  index_t     allocate_index;

  logic       buffer_used     [BUFFERS];
  logic       buffer_odd      [BUFFERS];
  logic       buffer_row_last [BUFFERS];
  logic [6:0] buffer_word     [BUFFERS];
  logic [2:0] buffer_slot_a   [BUFFERS];
  logic [2:0] buffer_slot_b   [BUFFERS];
  logic [1:0] buffer_slot_p0  [BUFFERS];
  logic [1:0] buffer_slot_p1  [BUFFERS];
  logic       band_pending    [BUFFERS];
  logic       level1_pending  [BUFFERS];

  assign allocate         = (fetch_wait == 3'd0) && !fetch_finished && band_ready && level1_ready
                            && !buffer_used[allocate_index];
  assign allocate_row_end = (fetch_word == words_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_row      <= 16'd0;
      fetch_word     <= 7'd0;
      fetch_wait     <= WAIT_ROW;
      fetch_advance  <= 1'b0;
      cols_needed    <= 9'd2;
      allocate_index <= '0;
    end else if (stripe_start) begin
      fetch_row     <= 16'd0;
      fetch_word    <= 7'd0;
      fetch_wait    <= WAIT_ROW;
      fetch_advance <= 1'b0;
      cols_needed   <= 9'd2;
    end else begin
      fetch_advance <= allocate && allocate_row_end;
      if (fetch_advance) begin
        fetch_row <= fetch_row + 16'd1;
      end
      if (allocate) begin
        allocate_index <= following(allocate_index);
        fetch_word     <= allocate_row_end ? 7'd0 : fetch_word + 7'd1;
        cols_needed    <= allocate_row_end ? 9'd2 : cols_needed_ahead;
        fetch_wait     <= allocate_row_end ? WAIT_ROW : WAIT_WORD;
      end else if (fetch_wait != 3'd0) begin
        fetch_wait <= fetch_wait - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      buffer_odd[allocate_index]      <= fetch_odd;
      buffer_row_last[allocate_index] <= allocate_row_end;
      buffer_word[allocate_index]     <= fetch_word;
      buffer_slot_a[allocate_index]   <= next_slot_a;
      buffer_slot_b[allocate_index]   <= next_slot_b;
      buffer_slot_p0[allocate_index]  <= next_slot_p0;
      buffer_slot_p1[allocate_index]  <= next_slot_p1;
    end
  end

  // BAND READS
  index_t     band_index;
  logic       band_second;    // row B of the step is next
  logic       band_d1;
  logic       band_d2;
  logic       band_d3;
  index_t     band_index_d1;
  index_t     band_index_d2;
  index_t     band_index_d3;
  logic       band_second_d1;
  logic       band_second_d2;
  logic       band_second_d3;
  logic       band_odd_d1;
  logic       band_odd_d2;
  logic       band_odd_d3;

  // The request leaves from flops, because rd_gnt comes back in the same cycle through the
  // band's own arbitration. Both possible next requests are formed ahead of the grant.
  index_t     band_index_next;
  logic       hold_valid;
  logic [2:0] hold_slot;
  logic       move_valid;
  logic [2:0] move_slot;
  logic [6:0] move_word;

  assign band_index_next = following(band_index);
  assign hold_valid      = band_pending[band_index];
  assign hold_slot       = band_second ? buffer_slot_b[band_index] : buffer_slot_a[band_index];
  assign move_valid      = band_second ? band_pending[band_index_next] : 1'b1;
  assign move_slot       = band_second ? buffer_slot_a[band_index_next] : buffer_slot_b[band_index];
  assign move_word       = band_second ? buffer_word[band_index_next] : buffer_word[band_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
    end else begin
      rd_req <= (rd_req && rd_gnt) ? move_valid : hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_slot <= (rd_req && rd_gnt) ? move_slot : hold_slot;
    rd_word <= (rd_req && rd_gnt) ? move_word : buffer_word[band_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_index  <= '0;
      band_second <= 1'b0;
      band_d1     <= 1'b0;
      band_d2     <= 1'b0;
      band_d3     <= 1'b0;
    end else begin
      band_d1 <= rd_req && rd_gnt;
      band_d2 <= band_d1;
      band_d3 <= band_d2;
      if (rd_req && rd_gnt) begin
        band_second <= !band_second;
        if (band_second) begin
          band_index <= band_index_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    band_index_d1  <= band_index;
    band_index_d2  <= band_index_d1;
    band_index_d3  <= band_index_d2;
    band_second_d1 <= band_second;
    band_second_d2 <= band_second_d1;
    band_second_d3 <= band_second_d2;
    band_odd_d1    <= buffer_odd[band_index];
    band_odd_d2    <= band_odd_d1;
    band_odd_d3    <= band_odd_d2;
  end

  // EXPAND LINES
  // The coarse engine writes with priority, so a read waits for a cycle without a write to its macro.
  index_t      level1_index;
  logic        level1_second;
  logic        level1_request;
  logic [1:0]  level1_slot;
  logic        level1_grant;
  logic        level1_d1;
  logic        level1_d2;
  logic        level1_d3;
  index_t      level1_index_d1;
  index_t      level1_index_d2;
  index_t      level1_index_d3;
  logic        level1_second_d1;
  logic        level1_second_d2;
  logic        level1_second_d3;
  logic        level1_odd_d1;
  logic        level1_odd_d2;
  logic        level1_odd_d3;
  logic        level1_macro_d1;
  logic        level1_macro_d2;
  logic [63:0] expand_rdata [2];

  assign level1_request = level1_pending[level1_index];
  assign level1_slot    = level1_second ? buffer_slot_p1[level1_index] : buffer_slot_p0[level1_index];
  assign level1_grant   = level1_request && !(ex_wr_valid && (ex_wr_slot[1] == level1_slot[1]));

  for (genvar e = 0; e < 2; e++) begin : g_expand
    logic       write_here;
    logic       read_here;
    logic [7:0] addr;

    assign write_here = ex_wr_valid && (ex_wr_slot[1] == e);
    assign read_here  = level1_grant && (level1_slot[1] == e);
    assign addr       = write_here ? {ex_wr_slot[0], ex_wr_word} : {level1_slot[0], buffer_word[level1_index]};

    sram_256x64 u_sram (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .ce      (write_here || read_here),
      .we      (write_here),
      .addr    (addr),
      .wdata   ({24'd0, ex_wr_data}),
      .rdata   (expand_rdata[e])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_index  <= '0;
      level1_second <= 1'b0;
      level1_d1     <= 1'b0;
      level1_d2     <= 1'b0;
      level1_d3     <= 1'b0;
    end else begin
      level1_d1 <= level1_grant;
      level1_d2 <= level1_d1;
      level1_d3 <= level1_d2;
      if (level1_grant) begin
        if (buffer_odd[level1_index] && !level1_second) begin
          level1_second <= 1'b1;
        end else begin
          level1_second <= 1'b0;
          level1_index  <= following(level1_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    level1_index_d1  <= level1_index;
    level1_index_d2  <= level1_index_d1;
    level1_index_d3  <= level1_index_d2;
    level1_second_d1 <= level1_second;
    level1_second_d2 <= level1_second_d1;
    level1_second_d3 <= level1_second_d2;
    level1_odd_d1    <= buffer_odd[level1_index];
    level1_odd_d2    <= level1_odd_d1;
    level1_odd_d3    <= level1_odd_d2;
    level1_macro_d1  <= level1_slot[1];
    level1_macro_d2  <= level1_macro_d1;
  end

  // RETURN REGISTERS
  // R and Q1 words are registered on arrival. The first word of a pair waits in its own
  // register, so the sum of the pair needs no buffer read.
  logic [39:0] band_return;
  logic [39:0] band_first;
  logic [39:0] level1_return;
  logic [39:0] level1_first;
  logic [7:0]  unused_band_top;

  always_ff @(posedge clk) begin
    band_return   <= rd_data[119:80];
    level1_return <= expand_rdata[level1_macro_d2][39:0];
    if (band_d3 && !band_second_d3) begin
      band_first <= band_return;
    end
    if (level1_d3 && !level1_second_d3) begin
      level1_first <= level1_return;
    end
  end

  assign unused_band_top = rd_data[127:120];

  // LEVEL-1 ROW SUMS
  // 2X for an even y, X(k0) + X(k1) for an odd y. Lanes are C and Y of column 2w, then of
  // 2w+1, 12 bits each.
  logic [47:0] band_sum;
  logic [47:0] level1_sum;
  logic        band_sum_valid;
  logic        level1_sum_valid;

  assign band_sum_valid   = band_d3 && band_second_d3;
  assign level1_sum_valid = level1_d3 && (level1_second_d3 || !level1_odd_d3);

  for (genvar lane = 0; lane < 4; lane++) begin : g_sum
    logic [9:0] band_new;
    logic [9:0] band_old;
    logic [9:0] level1_new;
    logic [9:0] level1_old;

    assign band_new   = band_return[lane*10 +: 10];
    assign band_old   = band_odd_d3 ? band_first[lane*10 +: 10] : band_new;
    assign level1_new = level1_return[lane*10 +: 10];
    assign level1_old = level1_odd_d3 ? level1_first[lane*10 +: 10] : level1_new;
    assign band_sum[lane*12 +: 12]   = {2'b00, band_old} + {2'b00, band_new};
    assign level1_sum[lane*12 +: 12] = {2'b00, level1_old} + {2'b00, level1_new};
  end

  // STEP BUFFERS
  // Once both sums of a step are in, the buffer replaces R by V = P - R, one subtractor per
  // buffer, so the window takes V without arithmetic.
  logic [79:0] buffer_q0     [BUFFERS];
  logic [47:0] buffer_r      [BUFFERS];   // R sum, then V
  logic [47:0] buffer_p      [BUFFERS];
  logic        buffer_band   [BUFFERS];   // the R sum is in
  logic        buffer_level1 [BUFFERS];   // the Q1 sum is in
  logic        buffer_final  [BUFFERS];   // V is in
  logic        finalize      [BUFFERS];
  index_t      combine_index;
  logic        combine;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic [47:0] difference;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign difference[lane*12 +: 12] = buffer_p[b][lane*12 +: 12] - buffer_r[b][lane*12 +: 12];
    end

    assign finalize[b] = buffer_band[b] && buffer_level1[b] && !buffer_final[b];

    always_ff @(posedge clk) begin
      if (band_d2 && !band_second_d2 && (band_index_d2 == index_t'(b))) begin
        buffer_q0[b] <= rd_data[79:0];
      end
      if (band_sum_valid && (band_index_d3 == index_t'(b))) begin
        buffer_r[b] <= band_sum;
      end else if (finalize[b]) begin
        buffer_r[b] <= difference;
      end
      if (level1_sum_valid && (level1_index_d3 == index_t'(b))) begin
        buffer_p[b] <= level1_sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        buffer_used[b]    <= 1'b0;
        band_pending[b]   <= 1'b0;
        level1_pending[b] <= 1'b0;
        buffer_band[b]    <= 1'b0;
        buffer_level1[b]  <= 1'b0;
        buffer_final[b]   <= 1'b0;
      end
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (allocate && (allocate_index == index_t'(b))) begin
          buffer_used[b]    <= 1'b1;
          band_pending[b]   <= 1'b1;
          level1_pending[b] <= 1'b1;
        end
        if (combine && (combine_index == index_t'(b))) begin
          buffer_used[b]   <= 1'b0;
          buffer_band[b]   <= 1'b0;
          buffer_level1[b] <= 1'b0;
          buffer_final[b]  <= 1'b0;
        end
        if (rd_req && rd_gnt && band_second && (band_index == index_t'(b))) begin
          band_pending[b] <= 1'b0;
        end
        if (level1_grant && (level1_second || !buffer_odd[b]) && (level1_index == index_t'(b))) begin
          level1_pending[b] <= 1'b0;
        end
        if (band_sum_valid && (band_index_d3 == index_t'(b))) begin
          buffer_band[b] <= 1'b1;
        end
        if (level1_sum_valid && (level1_index_d3 == index_t'(b))) begin
          buffer_level1[b] <= 1'b1;
        end
        if (finalize[b]) begin
          buffer_final[b] <= 1'b1;
        end
      end
    end
  end

  // CORRECTION WINDOW
  // V = P - R per lane is the vertical part of the expand, sum of wv * E over the level-1
  // rows of output row y. The head holds group g, the second entry group g+1, and the
  // previous head group g-1.
  logic [23:0] window_prev;      // column 2w+1 only
  logic [47:0] window_head;
  logic [79:0] window_head_q0;
  logic [47:0] window_second;
  logic [79:0] window_second_q0;
  logic [1:0]  window_count;
  logic [47:0] combined;
  logic        group_done;
  logic        window_room;

  assign combined    = buffer_r[combine_index];
  assign window_room = (window_count != 2'd2) || group_done;
  assign combine     = buffer_final[combine_index] && window_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count  <= 2'd0;
      combine_index <= '0;
    end else begin
      window_count <= window_count + {1'b0, combine} - {1'b0, group_done};
      if (combine) begin
        combine_index <= following(combine_index);
      end
    end
  end

  // The loads do not wait for combine: an entry that takes no step this cycle lies
  // beyond window_count and is never read.
  logic head_load;
  logic head_from_second;
  logic second_load;

  assign head_load        = group_done || (window_count == 2'd0);
  assign head_from_second = group_done && window_count[1];
  assign second_load      = group_done ? window_count[1] : (window_count == 2'd1);

  always_ff @(posedge clk) begin
    if (group_done) begin
      window_prev <= window_head[47:24];
    end
    if (head_load) begin
      window_head    <= head_from_second ? window_second : combined;
      window_head_q0 <= head_from_second ? window_second_q0 : buffer_q0[combine_index];
    end
    if (second_load) begin
      window_second    <= combined;
      window_second_q0 <= buffer_q0[combine_index];
    end
  end

  // ROW COUNT
  // A row counts as done once its last step has left the buffers, so the band slot and,
  // after an odd row, the expand slot it used can be refilled.
  logic row_fetched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_fetched   <= 1'b0;
      out_rows_done <= 16'd0;
    end else if (stripe_start) begin
      row_fetched   <= 1'b0;
      out_rows_done <= 16'd0;
    end else begin
      row_fetched <= combine && buffer_row_last[combine_index];
      if (row_fetched) begin
        out_rows_done <= out_rows_done + 16'd1;
      end
    end
  end

  assign q1_rows_released = {1'b0, out_rows_done[15:1]};

  // PIXEL ISSUE
  // The group flags are flops, loaded at the end of each group with values computed ahead
  // from pixel_group. A group lasts at least two cycles, so those values are always current.
  logic [15:0] pixel_row;
  logic [6:0]  pixel_group;
  logic [1:0]  pixel_phase;
  logic        pixel_first_row;
  logic        pixel_last_row;
  logic        group_ending;     // the pixel at pixel_phase is the last of its group
  logic [2:0]  flags_ahead;      // {first, last, before last} of the group after pixel_group
  logic        group_first;
  logic        group_last;
  logic        group_before_last;
  logic        phase_last;
  logic        issue;
  logic        row_advance;      // the last pixel of pixel_row was issued
  logic [2:0]  credits;

  always_ff @(posedge clk) begin
    flags_ahead    <= {pixel_group == words_last,
                       (pixel_group != words_last) && (pixel_group + 7'd1 == words_last),
                       (pixel_group != words_last) && (pixel_group + 7'd2 == words_last)};
    pixel_last_row <= last_known && (pixel_row == height_last);
  end

  assign phase_last = group_ending;
  assign issue      = (window_count != 2'd0) && (window_count[1] || group_last) && (credits != 3'd0);
  assign group_done = issue && phase_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_row       <= 16'd0;
      pixel_group     <= 7'd0;
      pixel_phase     <= 2'd0;
      pixel_first_row <= 1'b1;
      row_advance     <= 1'b0;
      group_ending    <= 1'b0;
      {group_first, group_last, group_before_last} <= 3'b100;
    end else if (stripe_start) begin
      pixel_row       <= 16'd0;
      pixel_group     <= 7'd0;
      pixel_phase     <= 2'd0;
      pixel_first_row <= 1'b1;
      row_advance     <= 1'b0;
      group_ending    <= 1'b0;
      {group_first, group_last, group_before_last} <= 3'b100;
    end else begin
      row_advance <= group_done && group_last;
      if (row_advance) begin
        pixel_row <= pixel_row + 16'd1;
      end
      if (group_done) begin
        {group_first, group_last, group_before_last} <= flags_ahead;
      end
      if (issue) begin
        group_ending <= !phase_last && ((pixel_phase == 2'd2) || (group_last && short_end && (pixel_phase == 2'd0)));
        pixel_phase  <= phase_last ? 2'd0 : pixel_phase + 2'd1;
        if (phase_last) begin
          if (group_last) begin
            pixel_group     <= 7'd0;
            pixel_first_row <= 1'b0;
          end else begin
            pixel_group <= pixel_group + 7'd1;
          end
        end
      end
    end
  end

  // EXPAND TAPS
  // Level-1 columns 2g-1 .. 2g+3 around group g, mirrored with W1 at both edges.
  logic [11:0] tap_left;     // column 2g-1, chroma only
  logic [23:0] tap_centre;   // 2g
  logic [23:0] tap_right;    // 2g+1
  logic [23:0] tap_next;     // 2g+2
  logic [11:0] tap_far;      // 2g+3, chroma only

  assign tap_left   = group_first ? window_head[35:24] : window_prev[11:0];
  assign tap_centre = window_head[23:0];
  assign tap_right  = (group_last && short_end) ? window_prev : window_head[47:24];
  assign tap_next   = group_last ? window_head[23:0] : window_second[23:0];
  assign tap_far    = group_last ? window_prev[11:0]
                                 : ((group_before_last && short_end) ? window_head[35:24] : window_second[35:24]);

  // Luma: 2e0, e0+e1, 2e1, e1+e2 over 4. Chroma as 2u+v+w over 8: 4e0 (Cb), 3e1+e(2g-1) (Cr),
  // 2e0+2e2 (Cb), 3e1+e(2g+3) (Cr).
  logic signed [11:0] luma_a;
  logic signed [11:0] luma_b;
  logic signed [11:0] chroma_u;
  logic signed [11:0] chroma_v;
  logic signed [11:0] chroma_w;

  always_comb begin
    case (pixel_phase)
      2'd0: begin
        luma_a   = tap_centre[23:12];
        luma_b   = tap_centre[23:12];
        chroma_u = tap_centre[11:0];
        chroma_v = tap_centre[11:0];
        chroma_w = tap_centre[11:0];
      end
      2'd1: begin
        luma_a   = tap_centre[23:12];
        luma_b   = tap_right[23:12];
        chroma_u = tap_right[11:0];
        chroma_v = tap_right[11:0];
        chroma_w = tap_left;
      end
      2'd2: begin
        luma_a   = tap_right[23:12];
        luma_b   = tap_right[23:12];
        chroma_u = tap_centre[11:0];
        chroma_v = tap_next[11:0];
        chroma_w = tap_next[11:0];
      end
      default: begin
        luma_a   = tap_right[23:12];
        luma_b   = tap_next[23:12];
        chroma_u = tap_right[11:0];
        chroma_v = tap_right[11:0];
        chroma_w = tap_far;
      end
    endcase
  end

  // OPERANDS
  logic               operand_valid;
  logic signed [11:0] operand_luma_a;
  logic signed [11:0] operand_luma_b;
  logic signed [11:0] operand_chroma_u;
  logic signed [11:0] operand_chroma_v;
  logic signed [11:0] operand_chroma_w;
  logic [19:0]        operand_q0;
  logic [2:0]         operand_flags;    // {eof, eol, sof}

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    operand_luma_a   <= luma_a;
    operand_luma_b   <= luma_b;
    operand_chroma_u <= chroma_u;
    operand_chroma_v <= chroma_v;
    operand_chroma_w <= chroma_w;
    operand_q0       <= window_head_q0[pixel_phase*20 +: 20];
    operand_flags    <= {group_last && phase_last && pixel_last_row,
                         group_last && phase_last,
                         pixel_first_row && group_first && (pixel_phase == 2'd0)};
  end

  // CORRECTION
  // X = rnd(S, 4) for luma and rnd(S, 8) for chroma.
  logic signed [12:0] luma_sum;
  logic signed [13:0] chroma_sum;
  logic               sum_valid;
  logic signed [10:0] sum_luma;
  logic signed [10:0] sum_chroma;
  logic [19:0]        sum_q0;
  logic [2:0]         sum_flags;
  logic [1:0]         unused_luma_fraction;
  logic [2:0]         unused_chroma_fraction;

  assign luma_sum   = {operand_luma_a[11], operand_luma_a} + {operand_luma_b[11], operand_luma_b} + 13'd2;
  assign chroma_sum = {operand_chroma_u[11], operand_chroma_u, 1'b0}
                    + {{2{operand_chroma_v[11]}}, operand_chroma_v}
                    + {{2{operand_chroma_w[11]}}, operand_chroma_w} + 14'd4;
  assign unused_luma_fraction   = luma_sum[1:0];
  assign unused_chroma_fraction = chroma_sum[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_luma   <= luma_sum[12:2];
    sum_chroma <= chroma_sum[13:3];
    sum_q0     <= operand_q0;
    sum_flags  <= operand_flags;
  end

  // ADD AND CLAMP
  logic signed [11:0] luma_out;
  logic signed [11:0] chroma_out;
  logic [9:0]         luma_clamped;
  logic [9:0]         chroma_clamped;

  assign luma_out       = {2'b00, sum_q0[19:10]} + {sum_luma[10], sum_luma};
  assign chroma_out     = {2'b00, sum_q0[9:0]} + {sum_chroma[10], sum_chroma};
  assign luma_clamped   = luma_out[11] ? 10'd0 : (luma_out[10] ? 10'd1023 : luma_out[9:0]);
  assign chroma_clamped = chroma_out[11] ? 10'd0 : (chroma_out[10] ? 10'd1023 : chroma_out[9:0]);

  // OUTPUT FIFO
  // Entry 0 drives the port straight from flops. Credits count free entries less the pixels
  // in flight, so the issue stage never overruns the FIFO. The new pixel lands beside the
  // last valid entry, and out_ready only chooses between the shifted and unshifted result.
  logic [FIFO_DEPTH-1:0] fifo_valid;
  logic [FIFO_DEPTH-1:0] fifo_fill;       // the new pixel lands in this entry
  logic [FIFO_DEPTH-1:0] fifo_kept;       // occupancy before a pop
  logic [22:0]           fifo_entry [FIFO_DEPTH];    // {eof, eol, sof, Y, C}
  logic [22:0]           fifo_next  [FIFO_DEPTH];
  logic                  fifo_pop;
  logic [22:0]           fifo_new;

  assign fifo_pop = fifo_valid[0] && out_ready;
  assign fifo_new = {sum_flags, luma_clamped, chroma_clamped};

  always_comb begin
    fifo_fill[0] = sum_valid && !fifo_valid[0];
    for (int i = 1; i < FIFO_DEPTH; i++) begin
      fifo_fill[i] = sum_valid && !fifo_valid[i] && fifo_valid[i-1];
    end
    fifo_kept = fifo_valid | fifo_fill;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      fifo_next[i] = fifo_fill[i] ? fifo_new : fifo_entry[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_valid <= '0;
      credits    <= 3'(FIFO_DEPTH);
    end else begin
      fifo_valid <= fifo_pop ? {1'b0, fifo_kept[FIFO_DEPTH-1:1]} : fifo_kept;
      credits    <= credits - {2'd0, issue} + {2'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH - 1; i++) begin
      fifo_entry[i] <= fifo_pop ? fifo_next[i+1] : fifo_next[i];
    end
    fifo_entry[FIFO_DEPTH-1] <= fifo_next[FIFO_DEPTH-1];
  end

  assign out_valid = fifo_valid[0];
  assign out_data  = fifo_entry[0][19:0];
  assign out_sof   = fifo_entry[0][20];
  assign out_eol   = fifo_entry[0][21];
  assign out_eof   = fifo_entry[0][22];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_done <= 1'b0;
    end else begin
      stripe_done <= fifo_pop && out_eof;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) rd_data_valid == band_d2);
  assert property (@(posedge clk) disable iff (!rst_n) !(sum_valid && fifo_valid[FIFO_DEPTH-1]));

endmodule
