// Four-state run of the gate-level netlist through both resets into idle.
`timescale 1ns/1ps

module xstate_tb;

  parameter real PIX_PERIOD        = 0.8417;
  parameter real RING_PERIOD       = 10.0;
  parameter real RING_PHASE        = 3.1;   // ring_clk is asynchronous to pix_clk
  parameter int  PIX_RESET_CYCLES  = 40;
  parameter int  RING_RESET_CYCLES = 4;
  parameter int  SYNC_STAGES       = 2;
  parameter int  CHECK_CYCLES      = 500;

  logic        pix_clk    = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        pix_rst_n  = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        in_ready;
  logic        out_valid;
  logic        out_sof;
  logic        out_eol;
  logic        out_eof;
  logic        ring_out_valid;
  logic [15:0] scan_out;

  dnr_gate u_dut (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_data        (30'd0),
    .in_sof         (1'b0),
    .in_eol         (1'b0),
    .in_eof         (1'b0),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_data       (),
    .out_sof        (out_sof),
    .out_eol        (out_eol),
    .out_eof        (out_eof),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  always #(PIX_PERIOD / 2) pix_clk = !pix_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // RESETS
  // Both pins are low from time zero, while every flop is still unknown, and
  // each rises at the falling edge after its minimum count of rising edges.
  initial begin
    repeat (PIX_RESET_CYCLES) @(posedge pix_clk);
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // The synchronized reset of a domain releases at its second rising edge
  // after the pin rises.
  int ring_edges_released = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_edges_released <= ring_edges_released + 1;
    end
  end

  // SAMPLES
  // One line per rising pix_clk edge with the values just before the edge,
  // marked once both synchronizers have released.
  string sample_path;
  int    samples;
  int    pix_edges_released = 0;
  int    checked = 0;
  logic  settled;

  initial begin
    if (!$value$plusargs("samples=%s", sample_path)) begin
      $fatal(1, "give +samples=");
    end
    samples = $fopen(sample_path, "w");
    if (samples == 0) begin
      $fatal(1, "cannot write %s", sample_path);
    end

    while (checked < CHECK_CYCLES) begin
      @(posedge pix_clk);
      settled = pix_edges_released >= SYNC_STAGES && ring_edges_released >= SYNC_STAGES;
      $fwrite(samples, "%.3f %b %b %b %b %b %b %b %b %b %b\n", $realtime, settled, pix_rst_n, ring_rst_n,
              in_ready, out_valid, out_sof, out_eol, out_eof, ring_out_valid, scan_out);
      if (settled) begin
        checked++;
      end
      if (pix_rst_n) begin
        pix_edges_released++;
      end
    end

    $fclose(samples);
    $finish;
  end

endmodule
