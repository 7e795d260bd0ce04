// Design of the test of the ECO's procedures (tests/eco/eco_cells.tcl): a
// kit buffer driving two loads and a register, which drives an output, a
// NAND2 whose Liberty the test does not read, the sensor's reading, and an
// open load pin.
module eco_cells (in0, in1, clk, out0, out1, out2, out3, out4, out5);
  input in0, in1, clk;
  output out0, out1, out2, out3, out4, out5;
  wire n1, n2, q;
  wire [15:0] reading;

  BUFx2_ASAP7_75t_L u_drv (.A(in0), .Y(n1));
  INVx1_ASAP7_75t_L u_ld0 (.A(n1), .Y(out0));
  INVx1_ASAP7_75t_L u_ld1 (.A(n1), .Y(out1));
  DFFHQNx1_ASAP7_75t_L u_ff (.D(n1), .CLK(clk), .QN(q));
  INVx1_ASAP7_75t_L u_ld5 (.A(q), .Y(out5));
  NAND2x1_ASAP7_75t_L u_nolib (.A(in0), .B(in1), .Y(n2));
  INVx1_ASAP7_75t_L u_ld2 (.A(n2), .Y(out2));
  thermal_sensor u_sensor (.clk(clk), .ctrl({in1, in1, in1, in1, in1, in1, in1, in1, in1, in1, in1, in1, in1, in1, in1, in1}), .reading(reading));
  INVx1_ASAP7_75t_L u_ld3 (.A(reading[0]), .Y(out3));
  INVx1_ASAP7_75t_L u_ld4 (.Y(out4));
endmodule
