// Four-phase handshake that moves a held register set between two clock domains.
module cdc_handshake #(
  parameter int               WIDTH       = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             src_send,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_pending,
  output logic             dst_commit
);

  logic [WIDTH-1:0] src_hold;   // held set, read by the destination
  logic             src_req;
  logic             src_want;   // a transfer is owed
  logic             ack_seen;
  logic             pull_seen;
  logic             src_start;

  logic [WIDTH-1:0] dst_stage;  // staging copy
  logic             dst_ack;
  logic             dst_pull;   // held from reset until the first commit
  logic             dst_void;   // the source was seen in reset during this transfer
  logic             dst_close;
  logic             dst_take;
  logic             req_seen;
  logic             src_running;

  // SOURCE SYNCHRONIZERS

  // Out of its own reset the source treats ack as high, so it waits until
  // the destination has closed any transfer it still holds open.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_ack),
    .q     (ack_seen)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_pull_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_pull),
    .q     (pull_seen)
  );

  // SOURCE

  assign src_start = !src_req && !ack_seen && (src_want || pull_seen);

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_req  <= 1'b0;
      src_want <= 1'b1;
    end else if (src_start) begin
      src_req  <= 1'b1;
      src_want <= src_send;
    end else begin
      if (src_req && ack_seen) begin
        src_req <= 1'b0;
      end
      if (src_send) begin
        src_want <= 1'b1;
      end
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_start) begin
      src_hold <= src_data;
    end
  end

  // Busy until the handshake that carried the current values has closed.
  assign src_busy = src_send || src_want || src_req || ack_seen || pull_seen;

  // DESTINATION SYNCHRONIZERS

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_req),
    .q     (req_seen)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_running_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_rst_n),
    .q     (src_running)
  );

  // DESTINATION

  assign dst_take = src_running && !dst_ack && req_seen;

  // The commit waits one cycle after req falls because the two synchronizers
  // can resolve a source reset and its req fall one destination cycle apart.
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_ack    <= 1'b0;
      dst_void   <= 1'b1;
      dst_close  <= 1'b0;
      dst_pull   <= 1'b1;
      dst_commit <= 1'b0;
      dst_data   <= RESET_VALUE;
    end else begin
      dst_commit <= 1'b0;

      if (!src_running) begin
        dst_void <= 1'b1;
      end

      if (dst_close) begin
        dst_ack   <= 1'b0;
        dst_close <= 1'b0;
        if (src_running && !dst_void) begin
          dst_data   <= dst_stage;
          dst_commit <= 1'b1;
          dst_pull   <= 1'b0;
        end
      end else if (dst_take) begin
        dst_ack  <= 1'b1;
        dst_void <= 1'b0;
      end else if (dst_ack && !req_seen) begin
        dst_close <= 1'b1;
      end
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_rst_n && dst_take) begin
      dst_stage <= src_hold;
    end
  end

  assign dst_pending = dst_pull;

endmodule
