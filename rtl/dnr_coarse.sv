// Coarse engine: level-1 guided filter from the G1 stream to Q1 in the expand lines.
module dnr_coarse #(
  parameter int COARSE_LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // GEOMETRY AND CONFIGURATION
  input  logic        stripe_start,
  input  logic [9:0]  width,
  input  logic [15:0] height,
  input  logic        height_known,
  input  logic [15:0] eps1_y,
  input  logic [15:0] eps1_c,
  input  logic        bypass1,

  // G1 STREAM
  input  logic        g1_valid,
  input  logic [14:0] g1_row,
  input  logic [8:0]  g1_col,
  input  logic [29:0] g1_pix,

  // FLOW CONTROL
  input  logic [15:0] q1_rows_released,
  output logic [15:0] l1_rows_released,

  // EXPAND LINE WRITE PORT
  output logic        ex_wr_valid,
  output logic [1:0]  ex_wr_slot,
  output logic [6:0]  ex_wr_word,
  output logic [39:0] ex_wr_data,
  output logic [15:0] q1_rows_done,
  output logic [8:0]  q1_cols_done
);

  // Rows arrive in order, so the lines count them and g1_row is not needed.
  logic unused_row;
  assign unused_row = ^g1_row;

  // EPS TERMS
  // N*N*eps for both channels, 625 = 512+64+32+16+1 and 225 = 256-32+1, in
  // two steps. eps is stable while a stripe runs.
  logic [25:0] eps_part_y [2];
  logic [25:0] eps_part_c [2];
  logic [25:0] eps_term_y;
  logic [25:0] eps_term_c;
  logic [15:0] eps_local_y;   // local copies, since the input unit's registers are far away
  logic [15:0] eps_local_c;

  always_ff @(posedge clk) begin
    eps_local_y   <= eps1_y;
    eps_local_c   <= eps1_c;
    eps_part_y[0] <= {1'b0, eps_local_y, 9'd0} + {4'd0, eps_local_y, 6'd0};
    eps_part_y[1] <= {5'd0, eps_local_y, 5'd0} + {6'd0, eps_local_y, 4'd0} + 26'(eps_local_y);
    eps_part_c[0] <= {2'd0, eps_local_c, 8'd0} - {5'd0, eps_local_c, 5'd0};
    eps_part_c[1] <= 26'(eps_local_c);
    eps_term_y    <= eps_part_y[0] + eps_part_y[1];
    eps_term_c    <= eps_part_c[0] + eps_part_c[1];
  end

  // INPUT LINES
  logic         rd_req;
  logic         rd_phase;
  logic [6:0]   rd_word;
  logic         rd_free;
  logic [191:0] rd_data;
  logic [15:0]  rows_complete;
  logic [8:0]   cols_written;

  dnr_l1_lines u_lines (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .stripe_start     (stripe_start),
    .width            (width),
    .g1_valid         (g1_valid),
    .g1_col           (g1_col),
    .g1_pix           (g1_pix),
    .rd_req           (rd_req),
    .rd_phase         (rd_phase),
    .rd_word          (rd_word),
    .rd_free          (rd_free),
    .rd_data          (rd_data),
    .rows_complete    (rows_complete),
    .cols_written     (cols_written),
    .averaged_rows    (q1_rows_done),
    .l1_rows_released (l1_rows_released)
  );

  // MOMENTS
  logic [COARSE_LANES-1:0] win_load;
  logic [159:0]            win_sums;
  logic [29:0]             win_centre;
  logic [11:0]             win_tag;

  dnr_l1_moments #(
    .LANES (COARSE_LANES)
  ) u_moments (
    .clk              (clk),
    .rst_n            (rst_n),
    .stripe_start     (stripe_start),
    .width            (width),
    .height           (height),
    .height_known     (height_known),
    .q1_rows_released (q1_rows_released),
    .rd_req           (rd_req),
    .rd_phase         (rd_phase),
    .rd_word          (rd_word),
    .rd_free          (rd_free),
    .rd_data          (rd_data),
    .rows_complete    (rows_complete),
    .cols_written     (cols_written),
    .win_load         (win_load),
    .win_sums         (win_sums),
    .win_centre       (win_centre),
    .win_tag          (win_tag)
  );

  // LANES
  // Every lane has the same latency and windows are handed out in order, so
  // the results leave in window order, never two in one cycle.
  logic        lane_valid  [COARSE_LANES];
  logic [61:0] lane_coef   [COARSE_LANES];
  logic [29:0] lane_centre [COARSE_LANES];
  logic [11:0] lane_tag    [COARSE_LANES];

  for (genvar l = 0; l < COARSE_LANES; l++) begin : g_lane
    dnr_coarse_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .load          (win_load[l]),
      .sums          (win_sums),
      .centre        (win_centre),
      .tag           (win_tag),
      .eps_term_y    (eps_term_y),
      .eps_term_c    (eps_term_c),
      .result_valid  (lane_valid[l]),
      .result_coef   (lane_coef[l]),
      .result_centre (lane_centre[l]),
      .result_tag    (lane_tag[l])
    );
  end

  logic        res_valid;
  logic [61:0] res_coef;
  logic [29:0] res_centre;
  logic [11:0] res_tag;

  always_comb begin
    res_valid  = 1'b0;
    res_coef   = '0;
    res_centre = '0;
    res_tag    = '0;
    for (int l = 0; l < COARSE_LANES; l++) begin
      res_valid  = res_valid | lane_valid[l];
      res_coef   = res_coef | (lane_valid[l] ? lane_coef[l] : 62'd0);
      res_centre = res_centre | (lane_valid[l] ? lane_centre[l] : 30'd0);
      res_tag    = res_tag | (lane_valid[l] ? lane_tag[l] : 12'd0);
    end
  end

  // AVERAGING AND BLEND
  dnr_l1_average u_average (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stripe_start (stripe_start),
    .width        (width),
    .bypass1      (bypass1),
    .res_valid    (res_valid),
    .res_coef     (res_coef),
    .res_centre   (res_centre),
    .res_tag      (res_tag),
    .ex_wr_valid  (ex_wr_valid),
    .ex_wr_slot   (ex_wr_slot),
    .ex_wr_word   (ex_wr_word),
    .ex_wr_data   (ex_wr_data),
    .q1_rows_done (q1_rows_done),
    .q1_cols_done (q1_cols_done)
  );

endmodule
