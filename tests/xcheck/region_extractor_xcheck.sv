`timescale 1ns / 1ps

// Four-state check of the top control outputs after each reset
module region_extractor_xcheck;

  localparam int RESET_CYCLES = 5;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  // clocks and resets
  // pclk is offset by 3 ns so that its edges never meet those of clk.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic prst_n = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #3;
    forever #10 pclk = ~pclk;
  end

  // inputs held idle
  logic        pix_valid = 1'b0;
  logic [63:0] pix_data = 64'd0;
  logic        pix_last = 1'b0;
  logic        rec_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [10:0] scan_in = 11'd0;

  // outputs
  logic        pix_ready;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_last;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [10:0] scan_out;

  region_extractor dut (.*);

  // checker
  int    cycle = -RESET_CYCLES;
  bit    checking = 1'b0;
  int    unknowns = 0;
  string phase = "power-on reset";
  string first_unknown = "";

  task automatic check(input logic value, input string name);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknowns == 0) begin
        first_unknown = $sformatf("%s is %b at cycle %0d after the %s", name, value, cycle, phase);
      end
      unknowns++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check(pix_ready, "pix_ready");
      check(rec_valid, "rec_valid");
      check(rec_last, "rec_last");
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      check(apb_pready, "apb_pready");
      check(apb_pslverr, "apb_pslverr");
    end
  end

  task automatic run(input string name);
    phase = name;
    cycle = 0;
    repeat (RUN_CYCLES) begin
      @(posedge clk);
      cycle++;
      if (cycle == SETTLE_CYCLES) begin
        checking = 1'b1;
      end
    end
  endtask

  // sequence
  // Checking stays on through the core and APB resets alone, because the other domain keeps running.
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    prst_n = 1'b1;
    run("power-on reset");

    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    run("core reset");

    @(negedge pclk);
    prst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge pclk);
    prst_n = 1'b1;
    run("APB reset");
    @(negedge clk);

    if (unknowns == 0) begin
      $display("XCHECK PASS region_extractor: 5 control outputs known from cycle %0d after reset, through %0d cycles after each of 3 resets",
               SETTLE_CYCLES, RUN_CYCLES);
    end else begin
      $display("XCHECK FAIL region_extractor: %s (%0d unknown samples)", first_unknown, unknowns);
    end
    $finish(0);
  end

endmodule
