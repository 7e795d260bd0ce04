// Reset synchronizer: the pin is sampled by two flops for both assertion and release.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;  // first stage, may go metastable
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // Scan controls the reset straight from the pin.
  assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule
