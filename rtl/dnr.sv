// Cross-spectral guided denoiser over a two-level Laplacian pyramid.
module dnr #(
  parameter int          COARSE_LANES = 2,
  parameter logic [5:0]  NODE_ID      = 6'h11
) (
  // PIXEL INPUT
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [29:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_eof,

  // PIXEL OUTPUT
  output logic        out_valid,
  input  logic        out_ready,
  output logic [19:0] out_data,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_eof,

  // REGISTER RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  logic pix_rst_sync_n;
  logic ring_rst_sync_n;

  reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_pin_n (pix_rst_n),
    .test_mode (test_mode),
    .rst_n     (pix_rst_sync_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_sync_n)
  );

  // CONFIGURATION AND STATUS CROSSINGS
  localparam logic [65:0] CONFIG_DEFAULT = {2'b00, 16'h0100, 16'h0100, 16'h0100, 16'h0100};

  logic [65:0] ring_cfg_data;
  logic        ring_cfg_send;
  logic        ring_cfg_busy;
  logic [65:0] pix_cfg_data;
  logic        pix_cfg_pending;
  logic [47:0] pix_status_data;
  logic        pix_status_send;
  logic [47:0] ring_status_data;

  cdc_handshake #(
    .WIDTH       (66),
    .RESET_VALUE (CONFIG_DEFAULT)
  ) u_cfg_cdc (
    .src_clk     (ring_clk),
    .src_rst_n   (ring_rst_sync_n),
    .src_data    (ring_cfg_data),
    .src_send    (ring_cfg_send),
    .src_busy    (ring_cfg_busy),
    .dst_clk     (pix_clk),
    .dst_rst_n   (pix_rst_sync_n),
    .dst_data    (pix_cfg_data),
    .dst_pending (pix_cfg_pending),
    .dst_commit  ()
  );

  cdc_handshake #(
    .WIDTH       (48),
    .RESET_VALUE ('0)
  ) u_status_cdc (
    .src_clk     (pix_clk),
    .src_rst_n   (pix_rst_sync_n),
    .src_data    (pix_status_data),
    .src_send    (pix_status_send),
    .src_busy    (),
    .dst_clk     (ring_clk),
    .dst_rst_n   (ring_rst_sync_n),
    .dst_data    (ring_status_data),
    .dst_pending (),
    .dst_commit  ()
  );

  // GEOMETRY, CONFIGURATION AND STRIPE CONTROL
  logic [9:0]  width;
  logic [15:0] height;
  logic        height_known;
  logic        stripe_start;
  logic        stripe_active;
  logic        stripe_done;
  logic [15:0] stripe_count;
  logic [15:0] dropped_count;
  logic        bypass0;
  logic        bypass1;
  logic [15:0] eps0_y;
  logic [15:0] eps0_c;
  logic [15:0] eps1_y;
  logic [15:0] eps1_c;
  logic [15:0] out_rows_done;
  logic [15:0] l1_rows_released;
  logic        in_ready_int;

  // TOKEN BUS
  logic         tok_valid;
  logic         tok_flush;
  logic [15:0]  tok_row;
  logic [9:0]   tok_col;
  logic [149:0] tok_win;
  logic [29:0]  tok_centre;
  logic [89:0]  tok_red;

  // LEVEL-1 STREAM
  logic        g1_valid;
  logic [14:0] g1_row;
  logic [8:0]  g1_col;
  logic [29:0] g1_pix;

  dnr_input u_input (
    .clk              (pix_clk),
    .rst_n            (pix_rst_sync_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_sof           (in_sof),
    .in_eol           (in_eol),
    .in_eof           (in_eof),
    .in_ready         (in_ready_int),
    .cfg_ready        (!pix_cfg_pending),
    .cfg_bypass0      (pix_cfg_data[64]),
    .cfg_bypass1      (pix_cfg_data[65]),
    .cfg_eps0_y       (pix_cfg_data[63:48]),
    .cfg_eps0_c       (pix_cfg_data[47:32]),
    .cfg_eps1_y       (pix_cfg_data[31:16]),
    .cfg_eps1_c       (pix_cfg_data[15:0]),
    .out_rows_done    (out_rows_done),
    .l1_rows_released (l1_rows_released),
    .stripe_done      (stripe_done),
    .width            (width),
    .height           (height),
    .height_known     (height_known),
    .bypass0          (bypass0),
    .bypass1          (bypass1),
    .eps0_y           (eps0_y),
    .eps0_c           (eps0_c),
    .eps1_y           (eps1_y),
    .eps1_c           (eps1_c),
    .stripe_start     (stripe_start),
    .stripe_active    (stripe_active),
    .stripe_count     (stripe_count),
    .dropped_count    (dropped_count),
    .tok_valid        (tok_valid),
    .tok_flush        (tok_flush),
    .tok_row          (tok_row),
    .tok_col          (tok_col),
    .tok_win          (tok_win),
    .tok_centre       (tok_centre),
    .tok_red          (tok_red),
    .g1_valid         (g1_valid),
    .g1_row           (g1_row),
    .g1_col           (g1_col),
    .g1_pix           (g1_pix)
  );

  // Pixel-side status crosses after every change.
  logic [47:0] status_last;

  assign pix_status_data = {14'd0, 1'b0, stripe_active, stripe_count, dropped_count};

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_sync_n) begin
      status_last <= '0;
    end else begin
      status_last <= pix_status_data;
    end
  end

  assign pix_status_send = (pix_status_data != status_last);

  // LEVEL-0 ENGINE
  logic        mo_valid;
  logic        mo_flush;
  logic [15:0] mo_row;
  logic [9:0]  mo_col;
  logic [14:0] mo_si_y;
  logic [24:0] mo_sii_y;
  logic [14:0] mo_sp_y;
  logic [24:0] mo_sip_y;
  logic [14:0] mo_si_c;
  logic [24:0] mo_sii_c;
  logic [14:0] mo_sp_c;
  logic [24:0] mo_sip_c;
  logic [29:0] mo_centre;

  dnr_l0_moments u_moments (
    .clk          (pix_clk),
    .rst_n        (pix_rst_sync_n),
    .width        (width),
    .height       (height),
    .height_known (height_known),
    .tok_valid    (tok_valid),
    .tok_flush    (tok_flush),
    .tok_row      (tok_row),
    .tok_col      (tok_col),
    .tok_win      (tok_win),
    .tok_centre   (tok_centre),
    .mo_valid     (mo_valid),
    .mo_flush     (mo_flush),
    .mo_row       (mo_row),
    .mo_col       (mo_col),
    .mo_si_y      (mo_si_y),
    .mo_sii_y     (mo_sii_y),
    .mo_sp_y      (mo_sp_y),
    .mo_sip_y     (mo_sip_y),
    .mo_si_c      (mo_si_c),
    .mo_sii_c     (mo_sii_c),
    .mo_sp_c      (mo_sp_c),
    .mo_sip_c     (mo_sip_c),
    .mo_centre    (mo_centre)
  );

  logic        co_valid;
  logic        co_flush;
  logic [15:0] co_row;
  logic [9:0]  co_col;
  logic [13:0] co_a_y;
  logic [16:0] co_b_y;
  logic [13:0] co_a_c;
  logic [16:0] co_b_c;
  logic [29:0] co_centre;

  dnr_l0_coef u_coef (
    .clk       (pix_clk),
    .rst_n     (pix_rst_sync_n),
    .eps0_y    (eps0_y),
    .eps0_c    (eps0_c),
    .mo_valid  (mo_valid),
    .mo_flush  (mo_flush),
    .mo_row    (mo_row),
    .mo_col    (mo_col),
    .mo_si_y   (mo_si_y),
    .mo_sii_y  (mo_sii_y),
    .mo_sp_y   (mo_sp_y),
    .mo_sip_y  (mo_sip_y),
    .mo_si_c   (mo_si_c),
    .mo_sii_c  (mo_sii_c),
    .mo_sp_c   (mo_sp_c),
    .mo_sip_c  (mo_sip_c),
    .mo_centre (mo_centre),
    .co_valid  (co_valid),
    .co_flush  (co_flush),
    .co_row    (co_row),
    .co_col    (co_col),
    .co_a_y    (co_a_y),
    .co_b_y    (co_b_y),
    .co_a_c    (co_a_c),
    .co_b_c    (co_b_c),
    .co_centre (co_centre)
  );

  logic        q0_valid;
  logic        q0_flush;
  logic [15:0] q0_row;
  logic [9:0]  q0_col;
  logic [19:0] q0_pix;

  dnr_l0_average u_average (
    .clk          (pix_clk),
    .rst_n        (pix_rst_sync_n),
    .scan_en      (scan_en),
    .width        (width),
    .height       (height),
    .height_known (height_known),
    .bypass0      (bypass0),
    .co_valid     (co_valid),
    .co_flush     (co_flush),
    .co_row       (co_row),
    .co_col       (co_col),
    .co_a_y       (co_a_y),
    .co_b_y       (co_b_y),
    .co_a_c       (co_a_c),
    .co_b_c       (co_b_c),
    .co_centre    (co_centre),
    .q0_valid     (q0_valid),
    .q0_flush     (q0_flush),
    .q0_row       (q0_row),
    .q0_col       (q0_col),
    .q0_pix       (q0_pix)
  );

  // BAND DELAY
  logic [15:0]  band_rows_done;
  logic         band_rd_req;
  logic [2:0]   band_rd_slot;
  logic [6:0]   band_rd_word;
  logic         band_rd_gnt;
  logic [127:0] band_rd_data;
  logic         band_rd_data_valid;

  dnr_band u_band (
    .clk            (pix_clk),
    .rst_n          (pix_rst_sync_n),
    .scan_en        (scan_en),
    .stripe_start   (stripe_start),
    .width          (width),
    .height         (height),
    .height_known   (height_known),
    .q0_valid       (q0_valid),
    .q0_flush       (q0_flush),
    .q0_row         (q0_row),
    .q0_col         (q0_col),
    .q0_pix         (q0_pix),
    .band_rows_done (band_rows_done),
    .rd_req         (band_rd_req),
    .rd_slot        (band_rd_slot),
    .rd_word        (band_rd_word),
    .rd_gnt         (band_rd_gnt),
    .rd_data        (band_rd_data),
    .rd_data_valid  (band_rd_data_valid)
  );

  // COARSE ENGINE
  logic [15:0] q1_rows_released;
  logic [15:0] q1_rows_done;
  logic [8:0]  q1_cols_done;
  logic        ex_wr_valid;
  logic [1:0]  ex_wr_slot;
  logic [6:0]  ex_wr_word;
  logic [39:0] ex_wr_data;

  dnr_coarse #(
    .COARSE_LANES (COARSE_LANES)
  ) u_coarse (
    .clk              (pix_clk),
    .rst_n            (pix_rst_sync_n),
    .scan_en          (scan_en),
    .stripe_start     (stripe_start),
    .width            (width),
    .height           (height),
    .height_known     (height_known),
    .eps1_y           (eps1_y),
    .eps1_c           (eps1_c),
    .bypass1          (bypass1),
    .g1_valid         (g1_valid),
    .g1_row           (g1_row),
    .g1_col           (g1_col),
    .g1_pix           (g1_pix),
    .q1_rows_released (q1_rows_released),
    .l1_rows_released (l1_rows_released),
    .ex_wr_valid      (ex_wr_valid),
    .ex_wr_slot       (ex_wr_slot),
    .ex_wr_word       (ex_wr_word),
    .ex_wr_data       (ex_wr_data),
    .q1_rows_done     (q1_rows_done),
    .q1_cols_done     (q1_cols_done)
  );

  // OUTPUT
  logic out_valid_int;
  logic out_sof_int;
  logic out_eol_int;
  logic out_eof_int;

  dnr_output u_output (
    .clk              (pix_clk),
    .rst_n            (pix_rst_sync_n),
    .scan_en          (scan_en),
    .stripe_start     (stripe_start),
    .width            (width),
    .height           (height),
    .height_known     (height_known),
    .band_rows_done   (band_rows_done),
    .rd_req           (band_rd_req),
    .rd_slot          (band_rd_slot),
    .rd_word          (band_rd_word),
    .rd_gnt           (band_rd_gnt),
    .rd_data          (band_rd_data),
    .rd_data_valid    (band_rd_data_valid),
    .q1_rows_done     (q1_rows_done),
    .q1_cols_done     (q1_cols_done),
    .ex_wr_valid      (ex_wr_valid),
    .ex_wr_slot       (ex_wr_slot),
    .ex_wr_word       (ex_wr_word),
    .ex_wr_data       (ex_wr_data),
    .out_valid        (out_valid_int),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_sof          (out_sof_int),
    .out_eol          (out_eol_int),
    .out_eof          (out_eof_int),
    .out_rows_done    (out_rows_done),
    .q1_rows_released (q1_rows_released),
    .stripe_done      (stripe_done)
  );

  // Ports show no transfer while their domain is in reset.
  assign in_ready  = in_ready_int && pix_rst_sync_n;
  assign out_valid = out_valid_int && pix_rst_sync_n;

  // The output FIFO's words have no reset, so the flags are held low with
  // out_valid, which keeps them known after a reset.
  assign out_sof = out_sof_int && out_valid;
  assign out_eol = out_eol_int && out_valid;
  assign out_eof = out_eof_int && out_valid;

  // REGISTER RING AND SENSOR
  logic        ring_out_valid_int;
  logic [15:0] sensor_ctrl;
  logic [15:0] sensor_reading;

  dnr_ring #(
    .NODE_ID (NODE_ID)
  ) u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid_int),
    .ring_out_data  (ring_out_data),
    .sensor_ctrl    (sensor_ctrl),
    .sensor_reading (sensor_reading),
    .cfg_data       (ring_cfg_data),
    .cfg_send       (ring_cfg_send),
    .cfg_busy       (ring_cfg_busy),
    .status_data    (ring_status_data)
  );

  assign ring_out_valid = ring_out_valid_int && ring_rst_sync_n;

  thermal_sensor u_sensor (
    .clk     (ring_clk),
    .ctrl    (sensor_ctrl),
    .reading (sensor_reading)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
