// Register ring node with the block's registers and the sensor interface.
module dnr_ring #(
  parameter logic [5:0] NODE_ID = 6'h11
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic [15:0] sensor_ctrl,      // launched on the falling edge
  input  logic [15:0] sensor_reading,   // captured on the falling edge

  output logic [65:0] cfg_data,
  output logic        cfg_send,
  input  logic        cfg_busy,
  input  logic [47:0] status_data
);

  localparam logic [1:0] KIND_READ      = 2'd0;
  localparam logic [1:0] KIND_WRITE     = 2'd1;
  localparam logic [1:0] KIND_READ_DATA = 2'd2;
  localparam logic [1:0] KIND_WRITE_ACK = 2'd3;

  localparam logic [7:0] INDEX_ID             = 8'h00;
  localparam logic [7:0] INDEX_CONTROL        = 8'h01;
  localparam logic [7:0] INDEX_EPS0_Y         = 8'h02;
  localparam logic [7:0] INDEX_EPS0_C         = 8'h03;
  localparam logic [7:0] INDEX_EPS1_Y         = 8'h04;
  localparam logic [7:0] INDEX_EPS1_C         = 8'h05;
  localparam logic [7:0] INDEX_STATUS         = 8'h06;
  localparam logic [7:0] INDEX_STRIPES        = 8'h07;
  localparam logic [7:0] INDEX_DROPPED        = 8'h08;
  localparam logic [7:0] INDEX_SENSOR_CTRL    = 8'h09;
  localparam logic [7:0] INDEX_SENSOR_READING = 8'h0A;

  localparam logic [15:0] BLOCK_ID    = 16'hD4E1;
  localparam logic [15:0] EPS_DEFAULT = 16'h0100;

  logic        frame_valid;
  logic [31:0] frame;
  logic [1:0]  frame_kind;
  logic [5:0]  frame_node;
  logic [7:0]  frame_index;
  logic [15:0] frame_value;
  logic        read_hit;
  logic        write_hit;
  logic [15:0] status_word;
  logic [15:0] stripes_word;
  logic [15:0] dropped_word;
  logic [15:0] read_value;
  logic [31:0] answer;

  logic        register_clk;
  logic [1:0]  control;
  logic [15:0] eps0_y;
  logic [15:0] eps0_c;
  logic [15:0] eps1_y;
  logic [15:0] eps1_c;
  logic [15:0] sensor_setting;   // SENSOR_CTRL as written
  logic [15:0] sensor_sample;    // SENSOR_READING

  // INPUT FRAME

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    frame <= ring_in_data;
  end

  // DECODE

  assign frame_kind  = frame[31:30];
  assign frame_node  = frame[29:24];
  assign frame_index = frame[23:16];
  assign frame_value = frame[15:0];

  assign read_hit  = frame_valid && frame_node == NODE_ID && frame_kind == KIND_READ;
  assign write_hit = frame_valid && frame_node == NODE_ID && frame_kind == KIND_WRITE;

  // READ MUX

  // Bit 1 is the ring side's own view of the configuration transfer.
  assign status_word  = {status_data[47:34], cfg_busy, status_data[32]};
  assign stripes_word = status_data[31:16];
  assign dropped_word = status_data[15:0];

  always_comb begin
    case (frame_index)
      INDEX_ID:             read_value = BLOCK_ID;
      INDEX_CONTROL:        read_value = {14'd0, control};
      INDEX_EPS0_Y:         read_value = eps0_y;
      INDEX_EPS0_C:         read_value = eps0_c;
      INDEX_EPS1_Y:         read_value = eps1_y;
      INDEX_EPS1_C:         read_value = eps1_c;
      INDEX_STATUS:         read_value = status_word;
      INDEX_STRIPES:        read_value = stripes_word;
      INDEX_DROPPED:        read_value = dropped_word;
      INDEX_SENSOR_CTRL:    read_value = sensor_setting;
      INDEX_SENSOR_READING: read_value = sensor_sample;
      default:              read_value = 16'd0;
    endcase
  end

  // OUTPUT FRAME

  always_comb begin
    answer = frame;
    if (read_hit) begin
      answer = {KIND_READ_DATA, frame_node, frame_index, read_value};
    end else if (write_hit) begin
      answer = {KIND_WRITE_ACK, frame_node, frame_index, frame_value};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 32'd0;
    end else begin
      ring_out_valid <= frame_valid;
      if (frame_valid) begin
        ring_out_data <= answer;
      end
    end
  end

  // REGISTER FILE

  clock_gate u_register_gate (
    .clk     (clk),
    .enable  (write_hit || !rst_n),
    .scan_en (scan_en),
    .gclk    (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      control        <= 2'd0;
      eps0_y         <= EPS_DEFAULT;
      eps0_c         <= EPS_DEFAULT;
      eps1_y         <= EPS_DEFAULT;
      eps1_c         <= EPS_DEFAULT;
      sensor_setting <= 16'd0;
    end else if (write_hit) begin
      case (frame_index)
        INDEX_CONTROL:     control        <= frame_value[1:0];
        INDEX_EPS0_Y:      eps0_y         <= frame_value;
        INDEX_EPS0_C:      eps0_c         <= frame_value;
        INDEX_EPS1_Y:      eps1_y         <= frame_value;
        INDEX_EPS1_C:      eps1_c         <= frame_value;
        INDEX_SENSOR_CTRL: sensor_setting <= frame_value;
        default:           ;
      endcase
    end
  end

  // CONFIGURATION

  assign cfg_data = {control, eps0_y, eps0_c, eps1_y, eps1_c};

  // The pulse follows the write by one cycle, so cfg_data already holds the new value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_send <= 1'b0;
    end else begin
      cfg_send <= write_hit && frame_index >= INDEX_CONTROL && frame_index <= INDEX_EPS1_C;
    end
  end

  // SENSOR

  // Both sensor registers run on the falling edge to leave half a period on
  // each side of the sensor, which promises no output hold.
  always_ff @(negedge clk) begin
    if (!rst_n) begin
      sensor_ctrl   <= 16'd0;
      sensor_sample <= 16'd0;
    end else begin
      sensor_ctrl   <= sensor_setting;
      sensor_sample <= sensor_reading;
    end
  end

endmodule
