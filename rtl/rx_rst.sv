// Reset synchronizers of the core and APB domains and of the crossings between them
module rx_rst (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic prst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic apb_rst_n,
  output logic cross_core_rst_n,
  output logic cross_apb_rst_n,
  output logic core_active
);

  logic both_rst_n;
  logic core_sync_n;
  logic apb_sync_n;
  logic apb_seen_n;
  logic core_seen_n;
  logic cross_core_sync_n;
  logic cross_apb_sync_n;

  assign both_rst_n = rst_n & prst_n;

  // Own resets, asserted at once and released through a synchronizer
  rx_sync u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  rx_sync u_apb_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (1'b1),
    .q     (apb_sync_n)
  );

  // Crossing resets
  // Either reset clears both halves of every crossing, but the other domain's reset must reach
  // running logic only at a clock edge. It is caught by a chain that it clears at once, so that a
  // short pulse is not lost, and that chain is read through a second synchronizer. The handshake
  // toggles take three stages, one more than this path, so a toggle cleared by the reset on the far
  // side is never seen as a request.
  rx_sync u_apb_catch_sync (
    .clk   (clk),
    .rst_n (prst_n),
    .d     (1'b1),
    .q     (apb_seen_n)
  );

  rx_sync u_cross_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_seen_n),
    .q     (cross_core_sync_n)
  );

  rx_sync u_core_catch_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_seen_n)
  );

  rx_sync u_cross_apb_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_seen_n),
    .q     (cross_apb_sync_n)
  );

  // Core reset state seen from the APB side
  assign core_active = cross_apb_sync_n;

  // Test mode bypass to the pins
  assign core_rst_n       = test_mode ? rst_n : core_sync_n;
  assign apb_rst_n        = test_mode ? prst_n : apb_sync_n;
  assign cross_core_rst_n = test_mode ? both_rst_n : cross_core_sync_n;
  assign cross_apb_rst_n  = test_mode ? both_rst_n : cross_apb_sync_n;

endmodule
