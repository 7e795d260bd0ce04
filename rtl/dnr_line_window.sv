// Five-row line window: four stored rows in SRAM slots and the live row, two pixels a word.
module dnr_line_window #(
  parameter int WIDTH = 30,      // bits per pixel
  parameter bit WIDE  = 1'b0     // 0: fakeram_256x64 slots, 1: fakeram_256x128 slots
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [9:0]           in_col,
  input  logic                 in_read,        // read all slots at an even column
  input  logic                 in_write,       // write the live pair at an odd column
  input  logic [1:0]           in_write_slot,
  input  logic [WIDTH-1:0]     in_live,

  output logic                 out_valid,
  output logic [9:0]           out_col,
  output logic [4*WIDTH-1:0]   out_stored,     // slot s in bits s*WIDTH +: WIDTH
  output logic [WIDTH-1:0]     out_live
);

  localparam int WORD = WIDE ? 128 : 64;

  logic [WIDTH-1:0] live_even;  // even pixel of the pair being written
  logic             read_now;
  logic             write_now;
  logic [WORD-1:0]  write_word;
  logic [WORD-1:0]  slot_rdata [4];

  assign read_now  = in_valid && in_read && !in_col[0];
  assign write_now = in_valid && in_write && in_col[0];

  always_comb begin
    write_word = '0;
    write_word[WIDTH-1:0] = live_even;
    write_word[2*WIDTH-1:WIDTH] = in_live;
  end

  always_ff @(posedge clk) begin
    if (in_valid && !in_col[0]) begin
      live_even <= in_live;
    end
  end

  // SLOTS
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic slot_write;
    assign slot_write = write_now && (in_write_slot == s);
    if (WIDE) begin : g_wide
      sram_256x128 u_sram (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .ce      (read_now || slot_write),
        .we      (slot_write),
        .addr    (in_col[8:1]),
        .wdata   (write_word),
        .rdata   (slot_rdata[s])
      );
    end else begin : g_narrow
      sram_256x64 u_sram (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .ce      (read_now || slot_write),
        .we      (slot_write),
        .addr    (in_col[8:1]),
        .wdata   (write_word),
        .rdata   (slot_rdata[s])
      );
    end
  end

  // ALIGN WITH READ DATA
  logic             valid_d1;
  logic             valid_d2;
  logic [9:0]       col_d1;
  logic [9:0]       col_d2;
  logic [WIDTH-1:0] live_d1;
  logic [WIDTH-1:0] live_d2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_d1 <= 1'b0;
      valid_d2 <= 1'b0;
    end else begin
      valid_d1 <= in_valid;
      valid_d2 <= valid_d1;
    end
  end

  always_ff @(posedge clk) begin
    col_d1  <= in_col;
    col_d2  <= col_d1;
    live_d1 <= in_live;
    live_d2 <= live_d1;
  end

  assign out_valid = valid_d2;
  assign out_col   = col_d2;
  assign out_live  = live_d2;

  for (genvar s = 0; s < 4; s++) begin : g_out
    assign out_stored[s*WIDTH +: WIDTH] = col_d2[0] ? slot_rdata[s][2*WIDTH-1:WIDTH]
                                                    : slot_rdata[s][WIDTH-1:0];
  end

endmodule
