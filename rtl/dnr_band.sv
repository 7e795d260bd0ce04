// Band delay: eight rows of Q0 with the reduce of Q0 (R) stored beside the odd rows.
module dnr_band (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          stripe_start,

  input  logic [9:0]    width,
  input  logic [15:0]   height,
  input  logic          height_known,

  input  logic          q0_valid,
  input  logic          q0_flush,
  input  logic [15:0]   q0_row,
  input  logic [9:0]    q0_col,
  input  logic [19:0]   q0_pix,

  output logic [15:0]   band_rows_done,

  input  logic          rd_req,
  input  logic [2:0]    rd_slot,
  input  logic [6:0]    rd_word,
  output logic          rd_gnt,
  output logic [127:0]  rd_data,
  output logic          rd_data_valid
);

  typedef struct packed {
    logic [9:0]  col;
    logic [19:0] pix;
    logic        flush;
    logic        band_row;    // token belongs to a band row that is written
    logic        odd;
    logic        first;       // row 1, whose row above mirrors onto itself
    logic        drain;       // row H of an odd H, which holds R only
    logic [2:0]  slot;
    logic        read_words;  // column 4w of an odd row, which reads rows r-2 and r-1
    logic        close_word;  // column 4w+3, which closes word w
    logic        write_here;  // column 4w+5, where word w is written
    logic        last_word;
  } token_t;

  localparam int LAST = 9;   // stage 8 writes, stage 9 holds a write that slipped

  // INPUT REGISTER
  logic        in_valid;
  logic        in_flush;
  logic [15:0] in_row;
  logic [9:0]  in_col;
  logic [19:0] in_pix;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= q0_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_flush <= q0_flush;
    in_row   <= q0_row;
    in_col   <= q0_col;
    in_pix   <= q0_pix;
  end

  // ROW DECODE
  // Band rows r = t - 4 run up to 2*H1 - 1, so token rows 4 .. 2*H1 + 3 are written. Before
  // H is known every row from t = 4 on is a real row.
  logic [15:0] band_index;
  logic [15:0] row_limit;     // 2*H1 + 4
  logic        limit_known;   // height_known, one cycle late like row_limit
  token_t      decoded;

  always_ff @(posedge clk) begin
    row_limit   <= height + {15'd0, height[0]} + 16'd4;
    limit_known <= height_known;
  end

  assign band_index = in_row - 16'd4;

  always_comb begin
    decoded.col        = in_col;
    decoded.pix        = in_pix;
    decoded.flush      = in_flush;
    decoded.band_row   = (in_row >= 16'd4) && !(limit_known && (in_row >= row_limit));
    decoded.odd        = band_index[0];
    decoded.first      = (band_index == 16'd1);
    decoded.drain      = height_known && (band_index == height);
    decoded.slot       = band_index[2:0];
    decoded.read_words = decoded.band_row && band_index[0] && !in_flush && (in_col[1:0] == 2'd0);
    decoded.close_word = (in_col[1:0] == 2'd3);
    decoded.write_here = (in_col[1:0] == 2'd1) && (in_col >= 10'd5) && (in_col <= width + 10'd3);
    decoded.last_word  = (in_col >= width);
  end

  // TOKEN PIPELINE
  logic [LAST-1:1] stage_valid;   // a slipped write carries its own flag at stage 9
  token_t          stage [1:LAST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-2:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage[1] <= decoded;
    for (int s = 2; s <= LAST; s++) begin
      stage[s] <= stage[s-1];
    end
  end

  // LEVEL-0 READS
  // At column 4w of an odd row r the words of rows r-2 and r-1 are read. They sit in
  // different macros, and the read data is back when the token reaches stage 3.
  logic       read_above;
  logic       read_centre;
  logic [1:0] macro_above;
  logic [1:0] macro_centre;
  logic [7:0] addr_above;
  logic [7:0] addr_centre;

  assign read_centre  = stage_valid[1] && stage[1].read_words;
  assign read_above   = read_centre && !stage[1].first;
  assign macro_centre = stage[1].slot[2:1];
  assign macro_above  = stage[1].slot[2:1] - 2'd1;
  assign addr_above   = {1'b1, stage[1].col[8:2]};
  assign addr_centre  = {1'b0, stage[1].col[8:2]};

  // LEVEL-0 WRITES
  // A write that meets a read of its macro slips one cycle. The next read of that macro and
  // the next write are both at least four tokens later, and the word registers hold still.
  logic       write_wanted;
  logic       write_defer;
  logic       write_deferred;
  logic       write_now;
  logic [2:0] write_slot;
  logic [6:0] write_col;  // column bits 8:2
  logic       write_last;
  logic [1:0] macro_write;
  logic [6:0] write_word;
  logic [7:0] addr_write;

  assign write_wanted = stage_valid[8] && stage[8].band_row && stage[8].write_here;
  assign write_defer  = write_wanted
                        && ((read_above && (macro_above == stage[8].slot[2:1]))
                         || (read_centre && (macro_centre == stage[8].slot[2:1])));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_deferred <= 1'b0;
    end else begin
      write_deferred <= write_defer;
    end
  end

  assign write_now   = (write_wanted && !write_defer) || write_deferred;
  assign write_slot  = write_deferred ? stage[9].slot : stage[8].slot;
  assign write_col   = write_deferred ? stage[9].col[8:2] : stage[8].col[8:2];
  assign write_last  = write_deferred ? stage[9].last_word : stage[8].last_word;
  assign macro_write = write_slot[2:1];
  assign write_word  = write_col - 7'd1;
  assign addr_write  = {write_slot[0], write_word};

  // MACROS
  // A macro is busy for the output when a read or a wanted write of the level-0 side
  // names it. A write that slips still names a busy macro, since it slips only behind a
  // read, so the grant does not wait for the slip decision.
  logic [127:0] write_data;
  logic [127:0] macro_rdata [4];
  logic [3:0]   level0_busy;
  logic [3:0]   output_read;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic       read_above_here;
    logic       read_centre_here;
    logic       write_here;
    logic [7:0] addr;

    assign read_above_here  = read_above && (macro_above == m);
    assign read_centre_here = read_centre && (macro_centre == m);
    assign write_here       = write_now && (macro_write == m);
    assign level0_busy[m]   = read_above_here || read_centre_here
                              || (write_wanted && (stage[8].slot[2:1] == m))
                              || (write_deferred && (stage[9].slot[2:1] == m));
    assign output_read[m]   = rd_req && (rd_slot[2:1] == m) && !level0_busy[m];

    always_comb begin
      if (read_above_here) begin
        addr = addr_above;
      end else if (read_centre_here) begin
        addr = addr_centre;
      end else if (write_here) begin
        addr = addr_write;
      end else begin
        addr = {rd_slot[0], rd_word};
      end
    end

    sram_256x128 u_sram (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .ce      (read_above_here || read_centre_here || write_here || output_read[m]),
      .we      (write_here),
      .addr    (addr),
      .wdata   (write_data),
      .rdata   (macro_rdata[m])
    );
  end

  // READ-BACK WORDS
  // The words shift down one pixel per token, so the centre tap comes straight from a flop.
  logic [79:0] word_above;
  logic [79:0] word_centre;
  logic [19:0] above_next;    // pixel of row 2k-1 for the token entering stage 4
  logic        load_words;

  assign load_words = stage_valid[3] && stage[3].read_words;

  always_ff @(posedge clk) begin
    if (load_words) begin
      word_above  <= macro_rdata[stage[3].slot[2:1] - 2'd1][79:0];
      word_centre <= macro_rdata[stage[3].slot[2:1]][79:0];
    end else if (stage_valid[4]) begin
      word_above  <= {20'd0, word_above[79:20]};
      word_centre <= {20'd0, word_centre[79:20]};
    end
  end

  always_comb begin
    if (load_words) begin
      above_next = macro_rdata[stage[3].slot[2:1] - 2'd1][19:0];
    end else if (stage_valid[4]) begin
      above_next = word_above[39:20];
    end else begin
      above_next = word_above[19:0];
    end
  end

  // REDUCE OF Q0
  // Taps are rows 2k-1, 2k and 2k+1. Row -1 mirrors onto row 1, the live row, and the
  // drain row H takes row H-2 for its missing row below. The mirrored taps are registered
  // from the token entering stage 4, so the reduce sees flops on every tap.
  logic [19:0] tap_above;
  logic [19:0] tap_below;
  logic        reduce_valid;
  logic [8:0]  reduce_col;
  logic [19:0] reduce_pix;
  logic [7:0]  unused_reduce_col;

  always_ff @(posedge clk) begin
    tap_above <= stage[3].first ? stage[3].pix : above_next;
    tap_below <= stage[3].drain ? above_next : stage[3].pix;
  end

  dnr_reduce #(
    .LUMA (1)
  ) u_reduce (
    .clk       (clk),
    .rst_n     (rst_n),
    .width     (width),
    .in_valid  (stage_valid[4]),
    .in_col    (stage[4].col),
    .in_active (stage[4].band_row && stage[4].odd),
    .in_taps   ({tap_below, word_centre[19:0], tap_above}),
    .out_valid (reduce_valid),
    .out_col   (reduce_col),
    .out_pix   (reduce_pix)
  );

  assign unused_reduce_col = reduce_col[8:1];

  // WORD ASSEMBLY
  // R of column m leaves the reduce while the token of column 2m+3 is at stage 7.
  logic [19:0] q0_slice [3];
  logic [79:0] q0_word;
  logic [19:0] r_even;
  logic [19:0] r_odd;

  always_ff @(posedge clk) begin
    if (reduce_valid && !reduce_col[0]) begin
      r_even <= reduce_pix;
    end
    if (reduce_valid && reduce_col[0]) begin
      r_odd <= reduce_pix;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[7] && !stage[7].flush) begin
      for (int j = 0; j < 3; j++) begin
        if (stage[7].col[1:0] == 2'(j)) begin
          q0_slice[j] <= stage[7].pix;
        end
      end
    end
    // Every word closes at column 4w+3, even the short last word of W = 4n+2 (on a flush
    // token), because column W-1 = 4w+1 is where the word before it is still being written.
    if (stage_valid[7] && stage[7].close_word) begin
      q0_word <= {stage[7].pix, q0_slice[2], q0_slice[1], q0_slice[0]};
    end
  end

  // Even rows carry stale R bits, which are never read.
  assign write_data = {8'd0, r_odd, r_even, q0_word};

  // ROW COUNT
  // The count follows the last write of a row by one cycle, which keeps the write
  // decision out of the incrementer.
  logic row_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_written    <= 1'b0;
      band_rows_done <= 16'd0;
    end else if (stripe_start) begin
      row_written    <= 1'b0;
      band_rows_done <= 16'd0;
    end else begin
      row_written <= write_now && write_last;
      if (row_written) begin
        band_rows_done <= band_rows_done + 16'd1;
      end
    end
  end

  // OUTPUT READ PORT
  logic       granted_d1;
  logic       granted_d2;
  logic [1:0] macro_d1;
  logic [1:0] macro_d2;

  assign rd_gnt = rd_req && !level0_busy[rd_slot[2:1]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_d1 <= 1'b0;
      granted_d2 <= 1'b0;
    end else begin
      granted_d1 <= rd_gnt;
      granted_d2 <= granted_d1;
    end
  end

  always_ff @(posedge clk) begin
    macro_d1 <= rd_slot[2:1];
    macro_d2 <= macro_d1;
  end

  assign rd_data       = macro_rdata[macro_d2];
  assign rd_data_valid = granted_d2;

  // CHECKS
  // R of column m must come out beside the token of column 2m+3 at stage 7.
  logic [9:0] aligned_col;

  assign aligned_col = stage[7].col;

  assert property (@(posedge clk) disable iff (!rst_n) !(write_wanted && write_deferred));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !reduce_valid || (stage_valid[7] && (aligned_col == {reduce_col, 1'b1} + 10'd2)));

endmodule
