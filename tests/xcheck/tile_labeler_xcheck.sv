`timescale 1ns / 1ps

// Four-state check of the partition control outputs after reset
module tile_labeler_xcheck;

  localparam int RESET_CYCLES = 5;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // inputs held idle
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [1:0]   scan_in = 2'b00;
  logic         px_valid = 1'b0;
  logic [63:0]  px_data = 64'd0;
  logic         px_last = 1'b0;
  logic [7:0]   cfg_thr_hi = 8'h18;
  logic [7:0]   cfg_thr_lo = 8'hE8;
  logic         eq_ready = 1'b1;
  logic         edge_ready = 1'b1;
  logic         fl_req = 1'b0;
  logic         fl_bank = 1'b0;
  logic         fl_release = 1'b0;
  logic         fl_ready = 1'b1;
  logic         rb_req = 1'b0;
  logic         rb_bank = 1'b0;
  logic [8:0]   rb_addr = 9'd0;

  // outputs
  logic [1:0]   scan_out;
  logic         px_ready;
  logic         eq_valid;
  logic         eq_end;
  logic         eq_cluster;
  logic         eq_bank;
  logic [7:0]   eq_a;
  logic [7:0]   eq_b;
  logic         edge_valid;
  logic         edge_bank;
  logic         edge_last;
  logic [1:0]   edge_side;
  logic [4:0]   edge_index;
  logic [7:0]   edge_label;
  logic [1:0]   edge_pix;
  logic         st_busy;
  logic         st_alloc_wait;
  logic         st_frame_err;
  logic         fl_valid;
  logic         fl_last;
  logic [7:0]   fl_label;
  logic [127:0] fl_data;
  logic         rb_ready;
  logic         rb_valid;
  logic [63:0]  rb_data;

  tile_labeler dut (.*);

  // checker
  int    cycle = -RESET_CYCLES;
  bit    checking = 1'b0;
  int    unknowns = 0;
  string first_unknown = "";

  task automatic check(input logic value, input string name);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknowns == 0) begin
        first_unknown = $sformatf("%s is %b at cycle %0d after reset", name, value, cycle);
      end
      unknowns++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check(px_ready, "px_ready");
      check(eq_valid, "eq_valid");
      check(eq_end, "eq_end");
      check(eq_cluster, "eq_cluster");
      check(eq_bank, "eq_bank");
      check(edge_valid, "edge_valid");
      check(edge_bank, "edge_bank");
      check(edge_last, "edge_last");
      check(st_busy, "st_busy");
      check(st_alloc_wait, "st_alloc_wait");
      check(st_frame_err, "st_frame_err");
      check(fl_valid, "fl_valid");
      check(fl_last, "fl_last");
      check(rb_ready, "rb_ready");
      check(rb_valid, "rb_valid");
    end
  end

  // sequence
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;

    repeat (RUN_CYCLES) begin
      @(posedge clk);
      cycle++;
      checking = cycle >= SETTLE_CYCLES;
    end
    @(negedge clk);

    if (unknowns == 0) begin
      $display("XCHECK PASS tile_labeler: 15 control outputs known from cycle %0d to %0d after reset",
               SETTLE_CYCLES, RUN_CYCLES);
    end else begin
      $display("XCHECK FAIL tile_labeler: %s (%0d unknown samples)", first_unknown, unknowns);
    end
    $finish(0);
  end

endmodule
