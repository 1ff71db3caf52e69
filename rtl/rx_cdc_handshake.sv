// Toggle handshake between two clocks with held request and response data.
// The source holds its request and flips a toggle. The destination sees the synchronized toggle,
// captures the request and, when its user is done, holds the response and flips its own toggle back.
// Each held word is stable from its toggle until the other side has captured it, so the data wires
// go from register to register with only the capture enable in between. Toggles and their
// synchronizers take the crossing reset. The held request and response words take no reset, because a
// word cleared by one domain's reset can still be taken by the other side for a toggle that passed
// just before it.
module rx_cdc_handshake #(
  parameter int                        REQUEST_WIDTH  = 1,
  parameter int                        RESPONSE_WIDTH = 1,
  parameter logic [REQUEST_WIDTH-1:0]  REQUEST_RESET  = '0
) (
  input  logic                        src_clk,
  input  logic                        src_rst_n,
  input  logic                        src_data_rst_n,
  output logic                        src_idle,
  input  logic                        src_start,
  input  logic [REQUEST_WIDTH-1:0]    src_request,
  output logic                        src_done,
  output logic [RESPONSE_WIDTH-1:0]   src_response,
  input  logic                        dst_clk,
  input  logic                        dst_rst_n,
  input  logic                        dst_data_rst_n,
  output logic                        dst_start,
  output logic [REQUEST_WIDTH-1:0]    dst_request,
  input  logic                        dst_done,
  input  logic [RESPONSE_WIDTH-1:0]   dst_response
);

  logic                      src_alive;
  logic                      request_toggle;
  logic [REQUEST_WIDTH-1:0]  request_hold;
  logic                      ack_sync;
  logic                      ack_seen;
  logic                      ack_event;

  logic                      request_sync;
  logic                      request_seen;
  logic                      request_event;
  logic                      dst_pending;
  logic                      ack_toggle;
  logic [RESPONSE_WIDTH-1:0] response_hold;

  // Source side
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_alive      <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      src_alive <= 1'b1;
      if (src_start & src_idle) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_start & src_idle) begin
      request_hold <= src_request;
    end
  end

  rx_sync #(.STAGES(3)) u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign ack_event = ack_sync ^ ack_seen;
  assign src_idle  = src_alive & (request_toggle == ack_seen);

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      ack_seen <= 1'b0;
      src_done <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      src_done <= ack_event;
    end
  end

  // Held response
  always_ff @(posedge src_clk or negedge src_data_rst_n) begin
    if (!src_data_rst_n) begin
      src_response <= '0;
    end else if (ack_event) begin
      src_response <= response_hold;
    end
  end

  // Destination side
  rx_sync #(.STAGES(3)) u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign request_event = request_sync ^ request_seen;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      request_seen <= 1'b0;
      dst_start    <= 1'b0;
    end else begin
      request_seen <= request_sync;
      dst_start    <= request_event;
    end
  end

  always_ff @(posedge dst_clk or negedge dst_data_rst_n) begin
    if (!dst_data_rst_n) begin
      dst_request <= REQUEST_RESET;
    end else if (request_event) begin
      dst_request <= request_hold;
    end
  end

  // A done without a pending request belongs to a request lost in a reset and is dropped
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_pending <= 1'b0;
      ack_toggle  <= 1'b0;
    end else begin
      if (request_event) begin
        dst_pending <= 1'b1;
      end else if (dst_done) begin
        dst_pending <= 1'b0;
      end
      if (dst_done & dst_pending) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_done & dst_pending) begin
      response_hold <= dst_response;
    end
  end

endmodule
