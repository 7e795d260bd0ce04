// Input unit: pixel handshake, stripe and row sequencing, level-0 input lines and the G1 reduce.
module dnr_input (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          in_valid,
  input  logic [29:0]   in_data,
  input  logic          in_sof,
  input  logic          in_eol,
  input  logic          in_eof,
  output logic          in_ready,

  input  logic          cfg_ready,
  input  logic          cfg_bypass0,
  input  logic          cfg_bypass1,
  input  logic [15:0]   cfg_eps0_y,
  input  logic [15:0]   cfg_eps0_c,
  input  logic [15:0]   cfg_eps1_y,
  input  logic [15:0]   cfg_eps1_c,

  input  logic [15:0]   out_rows_done,
  input  logic [15:0]   l1_rows_released,
  input  logic          stripe_done,

  output logic          stripe_start,
  output logic [9:0]    width,
  output logic [15:0]   height,
  output logic          height_known,
  output logic          bypass0,
  output logic          bypass1,
  output logic [15:0]   eps0_y,
  output logic [15:0]   eps0_c,
  output logic [15:0]   eps1_y,
  output logic [15:0]   eps1_c,
  output logic          stripe_active,
  output logic [15:0]   stripe_count,
  output logic [15:0]   dropped_count,

  output logic          tok_valid,
  output logic          tok_flush,
  output logic [15:0]   tok_row,
  output logic [9:0]    tok_col,
  output logic [149:0]  tok_win,
  output logic [29:0]   tok_centre,
  output logic [89:0]   tok_red,

  output logic          g1_valid,
  output logic [14:0]   g1_row,
  output logic [8:0]    g1_col,
  output logic [29:0]   g1_pix
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    DRAIN,
    FLUSH,
    WAIT,
    DONE
  } state_t;

  // Source of window tap d in a row: {live, slot}. The tap wants row t-4+d mirrored, which is
  // always the live row or a stored row between t-4 and t-1, so it sits in slot (t-offset) mod 4.
  function automatic logic [2:0] tap_source(
    input logic [2:0] reach,       // 4-d, rows above the live row
    input logic [1:0] row_low,
    input logic       top,         // row < 4
    input logic       drain,
    input logic [2:0] drain_index  // row - H on drain rows
  );
    logic signed [4:0] offset;
    offset = {2'b00, reach};
    if (top && (reach > {1'b0, row_low})) begin
      offset = {2'b00, row_low, 1'b0} - {2'b00, reach};
    end else if (drain && (reach <= drain_index)) begin
      offset = {1'b0, drain_index, 1'b0} + 5'sd2 - {2'b00, reach};
    end
    tap_source = {(offset == 5'sd0) && !drain, row_low - 2'(offset)};
  endfunction

  // INPUT REGISTERS
  logic        pixel_valid;
  logic [29:0] pixel_data;
  logic        pixel_sof;
  logic        pixel_eol;
  logic        pixel_eof;
  logic        ready_last;   // in_ready in the cycle the registered pixel was offered
  logic        fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      ready_last  <= 1'b0;
    end else begin
      pixel_valid <= in_valid;
      ready_last  <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    pixel_data <= in_data;
    pixel_sof  <= in_sof;
    pixel_eol  <= in_eol;
    pixel_eof  <= in_eof;
  end

  assign fire = pixel_valid && ready_last;

  // SEQUENCER STATE
  state_t      state;
  logic [16:0] row;            // t, one bit wider than tok_row because drain rows reach H+4
  logic [9:0]  col;
  logic [3:0]  flush_count;
  logic [9:0]  left;           // pixels of the row not yet taken at the port
  logic [9:0]  last_col;
  logic        first_row;
  logic        eof_seen;
  logic        drain;
  logic [2:0]  drain_index;
  logic [14:0] row_sources;    // tap_source of the five window taps, tap 0 lowest

  // One pixel can arrive after the in_eol of row 0 because in_ready is a register. It is
  // held here and becomes the first token of row 1.
  logic        hold_valid;
  logic [29:0] hold_data;

  // NEXT ROW
  // Admission and tap sources of row t+1, two cycles behind the counters. Both counters only
  // grow during a stripe, so a late look can only delay a row.
  logic [16:0] out_limit;
  logic [16:0] l1_limit;
  logic        next_admit;
  logic [14:0] next_sources;
  logic        next_active;

  logic [1:0]  next_row_low;
  logic        next_top;
  logic [2:0]  next_drain_index;

  assign next_row_low     = row[1:0] + 2'd1;
  assign next_top         = (row[16:2] == 15'd0) && (row[1:0] != 2'd3);
  assign next_drain_index = drain ? drain_index + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    out_limit  <= {1'b0, out_rows_done} + 17'd11;
    l1_limit   <= {1'b0, l1_rows_released} + 17'd6;
    next_admit <= (row < out_limit) && (row[0] || drain || ({1'b0, row[16:1]} < l1_limit));
    for (int d = 0; d < 5; d++) begin
      next_sources[3*d +: 3] <= tap_source(3'(4 - d), next_row_low, next_top, eof_seen, next_drain_index);
    end
    next_active <= !row[0] && (!eof_seen || (next_drain_index == 3'd0));
  end

  // ROW SEQUENCER
  logic        source_valid;
  logic [29:0] source_data;
  logic        row_last;

  assign source_valid = hold_valid || fire;
  assign source_data  = hold_valid ? hold_data : pixel_data;
  assign row_last     = first_row ? pixel_eol : (col == last_col);

  state_t      state_next;
  logic [16:0] row_next;
  logic [9:0]  col_next;
  logic [3:0]  flush_count_next;
  logic [9:0]  left_next;
  logic [9:0]  last_col_next;
  logic        first_row_next;
  logic        eof_seen_next;
  logic        drain_next;
  logic [2:0]  drain_index_next;
  logic [14:0] row_sources_next;
  logic        row_active;
  logic        row_active_next;
  logic        hold_valid_next;
  logic        ready_next;
  logic        start;
  logic        end_of_row;
  logic        issue_valid;
  logic        issue_flush;
  logic        issue_read;
  logic        issue_write;

  always_comb begin
    state_next       = state;
    row_next         = row;
    col_next         = col;
    flush_count_next = flush_count;
    left_next        = left;
    last_col_next    = last_col;
    first_row_next   = first_row;
    eof_seen_next    = eof_seen;
    drain_next       = drain;
    drain_index_next = drain_index;
    row_sources_next = row_sources;
    row_active_next  = row_active;
    hold_valid_next  = hold_valid;
    ready_next       = 1'b0;
    start            = 1'b0;
    end_of_row       = 1'b0;
    issue_valid      = 1'b0;
    issue_flush      = 1'b0;
    issue_read       = 1'b0;
    issue_write      = 1'b0;

    case (state)
      IDLE: begin
        ready_next      = cfg_ready;
        hold_valid_next = 1'b0;
        if (fire && pixel_sof) begin
          start            = 1'b1;
          issue_valid      = 1'b1;
          issue_read       = 1'b1;
          state_next       = DATA;
          row_next         = 17'd0;
          col_next         = 10'd1;
          first_row_next   = 1'b1;
          eof_seen_next    = 1'b0;
          drain_next       = 1'b0;
          drain_index_next = 3'd0;
          row_active_next  = 1'b0;
          for (int d = 0; d < 5; d++) begin
            row_sources_next[3*d +: 3] = tap_source(3'(4 - d), 2'd0, 1'b1, 1'b0, 3'd0);
          end
        end
      end

      DATA: begin
        // A pixel may be taken at the port in this very cycle, so in_ready stays high only
        // while the row needs another pixel beyond it. Row 0 has no count until its in_eol.
        ready_next      = first_row ? !(source_valid && row_last) : (left > {9'd0, fire} + {9'd0, in_ready});
        left_next       = left - {9'd0, fire};
        hold_valid_next = 1'b0;
        if (source_valid) begin
          issue_valid = 1'b1;
          issue_read  = 1'b1;
          issue_write = 1'b1;
          col_next    = col + 10'd1;
          if (row_last) begin
            state_next       = FLUSH;
            flush_count_next = 4'd0;
            last_col_next    = first_row ? col : last_col;
            eof_seen_next    = pixel_eof;
          end
        end
      end

      DRAIN: begin
        issue_valid = 1'b1;
        issue_read  = 1'b1;
        col_next    = col + 10'd1;
        if (col == last_col) begin
          state_next       = FLUSH;
          flush_count_next = 4'd0;
        end
      end

      FLUSH: begin
        // in_ready rises for the last two flush cycles so that row t+1 starts without a gap. A
        // held pixel opens the first data cycle of the row, so in_ready then rises a cycle later.
        ready_next       = ((flush_count == 4'd15) || ((flush_count == 4'd14) && !hold_valid)) && !eof_seen && next_admit;
        issue_valid      = 1'b1;
        issue_flush      = 1'b1;
        col_next         = col + 10'd1;
        flush_count_next = flush_count + 4'd1;
        if (flush_count == 4'd15) begin
          if (drain && (drain_index == 3'd4)) begin
            state_next = DONE;
          end else if (next_admit) begin
            end_of_row = 1'b1;
          end else begin
            state_next = WAIT;
          end
        end
      end

      WAIT: begin
        ready_next = !eof_seen && next_admit;
        end_of_row = next_admit;
      end

      DONE: begin
        if (!stripe_active) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    if (end_of_row) begin
      if (eof_seen) begin
        state_next = DRAIN;
      end else begin
        state_next = DATA;
      end
      row_next         = row + 17'd1;
      col_next         = 10'd0;
      left_next        = last_col + 10'd1 - {9'd0, hold_valid};
      first_row_next   = 1'b0;
      drain_next       = eof_seen;
      drain_index_next = next_drain_index;
      row_sources_next = next_sources;
      row_active_next  = next_active;
    end

    // A pixel that arrives outside its row waits in the hold register.
    if (fire && (state != IDLE) && (state != DATA)) begin
      hold_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      in_ready   <= 1'b0;
      hold_valid <= 1'b0;
      first_row  <= 1'b0;
      eof_seen   <= 1'b0;
      drain      <= 1'b0;
    end else begin
      state      <= state_next;
      in_ready   <= ready_next;
      hold_valid <= hold_valid_next;
      first_row  <= first_row_next;
      eof_seen   <= eof_seen_next;
      drain      <= drain_next;
    end
  end

  always_ff @(posedge clk) begin
    row         <= row_next;
    col         <= col_next;
    flush_count <= flush_count_next;
    left        <= left_next;
    last_col    <= last_col_next;
    drain_index <= drain_index_next;
    row_sources <= row_sources_next;
    row_active  <= row_active_next;
    if (fire) begin
      hold_data <= pixel_data;
    end
  end

  // GEOMETRY, CONFIGURATION AND STATUS
  logic last_of_row;

  assign last_of_row = (state == DATA) && source_valid && row_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_start  <= 1'b0;
      stripe_active <= 1'b0;
      stripe_count  <= 16'd0;
      dropped_count <= 16'd0;
      height_known  <= 1'b0;
      width         <= 10'd0;
      height        <= 16'd0;
      bypass0       <= 1'b0;
      bypass1       <= 1'b0;
    end else begin
      stripe_start <= start;
      if (start) begin
        stripe_active <= 1'b1;
        height_known  <= 1'b0;
        bypass0       <= cfg_bypass0;
        bypass1       <= cfg_bypass1;
      end
      if (stripe_done && stripe_active) begin
        stripe_active <= 1'b0;
        stripe_count  <= stripe_count + 16'd1;
      end
      if ((state == IDLE) && fire && !pixel_sof && (dropped_count != 16'hFFFF)) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (last_of_row && first_row) begin
        width <= col + 10'd1;
      end
      if (last_of_row && pixel_eof) begin
        height       <= row[15:0] + 16'd1;
        height_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      eps0_y <= cfg_eps0_y;
      eps0_c <= cfg_eps0_c;
      eps1_y <= cfg_eps1_y;
      eps1_c <= cfg_eps1_c;
    end
  end

  // ISSUE REGISTER
  logic        issue_q_valid;
  logic        issue_q_flush;
  logic        issue_q_read;
  logic        issue_q_write;
  logic [1:0]  issue_q_slot;
  logic [9:0]  issue_q_col;
  logic [29:0] issue_q_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q_valid <= 1'b0;
    end else begin
      issue_q_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_q_flush <= issue_flush;
    issue_q_read  <= issue_read;
    issue_q_write <= issue_write;
    issue_q_slot  <= row_next[1:0];
    issue_q_col   <= (state == IDLE) ? 10'd0 : col;
    issue_q_live  <= source_data;
  end

  // LEVEL-0 INPUT LINES
  logic         window_valid;
  logic [9:0]   window_col;
  logic [119:0] window_stored;
  logic [29:0]  window_live;
  logic         flush_d1;
  logic         flush_d2;

  dnr_line_window #(
    .WIDTH (30),
    .WIDE  (1'b0)
  ) u_lines (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (issue_q_valid),
    .in_col        (issue_q_col),
    .in_read       (issue_q_read),
    .in_write      (issue_q_write),
    .in_write_slot (issue_q_slot),
    .in_live       (issue_q_live),
    .out_valid     (window_valid),
    .out_col       (window_col),
    .out_stored    (window_stored),
    .out_live      (window_live)
  );

  always_ff @(posedge clk) begin
    flush_d1 <= issue_q_flush;
    flush_d2 <= flush_d1;
  end

  // TOKEN OUTPUT
  // The tap sources travel beside the window so that the tap select comes straight from a
  // register. A data token never shares the issue register with another row's sources.
  logic [14:0] sources_d1;
  logic [14:0] sources_d2;
  logic        first_d1;
  logic        first_d2;
  logic        token_active;

  always_ff @(posedge clk) begin
    sources_d1 <= row_sources;
    sources_d2 <= sources_d1;
    first_d1   <= issue_q_valid && (issue_q_col == 10'd0);
    first_d2   <= first_d1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_valid <= 1'b0;
    end else begin
      tok_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    tok_flush <= flush_d2;
    tok_col   <= window_col;
    if (first_d2) begin
      tok_row      <= row[15:0];
      token_active <= row_active;
    end
  end

  for (genvar d = 0; d < 5; d++) begin : g_tap
    logic [2:0] source;

    assign source = sources_d2[3*d +: 3];

    always_ff @(posedge clk) begin
      tok_win[30*d +: 30] <= source[2] ? window_live : window_stored[30*source[1:0] +: 30];
    end
  end

  // Row t-4 and rows t-2..t are taps 0 and 2..4 of the window wherever they are used.
  assign tok_centre = tok_win[29:0];
  assign tok_red    = tok_win[149:60];

  // G1 REDUCE
  // tok_row changes only at column 0 of the next row, long after the last G1 column of a row.
  dnr_reduce #(
    .LUMA (2)
  ) u_reduce (
    .clk       (clk),
    .rst_n     (rst_n),
    .width     (width),
    .in_valid  (tok_valid),
    .in_col    (tok_col),
    .in_active (token_active),
    .in_taps   (tok_red),
    .out_valid (g1_valid),
    .out_col   (g1_col),
    .out_pix   (g1_pix)
  );

  assign g1_row = tok_row[15:1];

endmodule
