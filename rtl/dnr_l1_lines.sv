// Level-1 input lines: six G1 rows in three SRAMs, written from the reduce with priority over the moments reads.
module dnr_l1_lines (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         stripe_start,
  input  logic [9:0]   width,

  // G1 STREAM
  input  logic         g1_valid,
  input  logic [8:0]   g1_col,
  input  logic [29:0]  g1_pix,

  // READ PORT
  input  logic         rd_req,
  input  logic         rd_phase,        // slot bit: even or odd slots of every macro
  input  logic [6:0]   rd_word,
  output logic         rd_free,         // a request in this cycle is issued
  output logic [191:0] rd_data,         // two cycles after an issued request

  // ROW PROGRESS
  output logic [15:0]  rows_complete,   // G1 rows fully written in this stripe
  output logic [8:0]   cols_written,    // columns of row rows_complete written
  input  logic [15:0]  averaged_rows,   // level-1 averaging centres finished
  output logic [15:0]  l1_rows_released
);

  logic [8:0] width1;
  logic       unused_width;

  assign width1       = width[9:1];
  assign unused_width = width[0];

  // WRITER
  logic        in_valid;
  logic [8:0]  in_col;
  logic [29:0] in_pix;
  logic        in_row_end;
  logic [29:0] even_pix;
  logic [2:0]  write_slot;     // row mod 6
  logic        write_now;
  logic        row_end;
  logic [63:0] write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= g1_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_col     <= g1_col;
    in_pix     <= g1_pix;
    in_row_end <= g1_col == width1 - 9'd1;
    if (in_valid && !in_col[0]) begin
      even_pix <= in_pix;
    end
  end

  // A row of odd width ends on an even column, whose pixel is written alone.
  assign row_end    = in_row_end;
  assign write_now  = in_valid && (in_col[0] || row_end);
  assign write_word = in_col[0] ? {4'd0, in_pix, even_pix} : {34'd0, in_pix};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_complete <= '0;
      cols_written  <= '0;
      write_slot    <= '0;
    end else if (stripe_start) begin
      rows_complete <= '0;
      cols_written  <= '0;
      write_slot    <= '0;
    end else if (write_now) begin
      if (row_end) begin
        rows_complete <= rows_complete + 16'd1;
        cols_written  <= '0;
        write_slot    <= (write_slot == 3'd5) ? 3'd0 : write_slot + 3'd1;
      end else begin
        cols_written <= in_col + 9'd1;
      end
    end
  end

  // MACROS
  // Row k lives in macro (k mod 6)/2 at address {(k mod 6) bit 0, m/2}. A read
  // takes the same address in all three macros and waits while the writer
  // holds a macro.
  logic read_now;

  assign rd_free  = !write_now;
  assign read_now = rd_req && !write_now;

  for (genvar i = 0; i < 3; i++) begin : g_macro
    logic write_here;
    assign write_here = write_now && (write_slot[2:1] == i);

    sram_256x64 u_sram (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .ce      (write_here || read_now),
      .we      (write_here),
      .addr    (write_here ? {write_slot[0], in_col[7:1]} : {rd_phase, rd_word}),
      .wdata   (write_word),
      .rdata   (rd_data[i*64 +: 64])
    );
  end

  // RELEASE
  // Averaging centre r is done only after moments centre r+2 has read its rows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_rows_released <= '0;
    end else if (stripe_start) begin
      l1_rows_released <= '0;
    end else begin
      l1_rows_released <= averaged_rows;
    end
  end

endmodule
