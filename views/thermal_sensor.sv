// Behavioural model of the thermal and voltage sensor for simulation.
`timescale 1ns/1ps

module thermal_sensor (
  input  logic        clk,
  input  logic [15:0] ctrl,
  output logic [15:0] reading
);

  // MEASUREMENT
  always @(posedge clk) begin
    if (ctrl[15]) begin
      reading <= #3 {ctrl[3:0], dnr_sensor_pkg::level[ctrl[3:0]]};
    end else begin
      reading <= #3 16'h0000;
    end
  end

endmodule
