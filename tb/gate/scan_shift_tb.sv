// Scan shift of a pseudo-random sequence through all 16 chains of the gate-level netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int  CYCLES = 1;
  parameter real PERIOD = 10.0;

  logic        clock   = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] pattern [CYCLES];

  // Both clock ports take the one shift clock, as on the tester.
  dnr_gate u_dut (
    .pix_clk        (clock),
    .pix_rst_n      (1'b1),
    .in_valid       (1'b0),
    .in_ready       (),
    .in_data        (30'd0),
    .in_sof         (1'b0),
    .in_eol         (1'b0),
    .in_eof         (1'b0),
    .out_valid      (),
    .out_ready      (1'b0),
    .out_data       (),
    .out_sof        (),
    .out_eol        (),
    .out_eof        (),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) clock = !clock;

  // SHIFT
  // scan_in changes 1 ns after the falling edge and scan_out is strobed 1 ns
  // before the rising edge. A bit then reaches scan_out exactly one cycle per
  // flop later, also in the ring chain whose falling-edge flops come first.
  string pattern_path;
  string result_path;
  int    result;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_path) || !$value$plusargs("result=%s", result_path)) begin
      $fatal(1, "give +pattern= and +result=");
    end
    $readmemb(pattern_path, pattern);
    result = $fopen(result_path, "w");
    if (result == 0) begin
      $fatal(1, "cannot write %s", result_path);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      #1;
      scan_in = pattern[cycle];
      #(PERIOD / 2 - 2);
      $fwrite(result, "%b\n", scan_out);
    end

    $fclose(result);
    $finish;
  end

endmodule
