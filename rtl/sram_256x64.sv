// Single-port 256x64 SRAM with its read data registered on a gated clock.
module sram_256x64 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata
);

  logic [63:0] macro_rdata;
  logic        read_pending;  // a read was issued last cycle
  logic        capture_clk;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ce && !we;
    end
  end

  // Capture register straight out of the macro; its gate opens the cycle after a read.
  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_pending || !rst_n),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_rdata;
  end

endmodule
