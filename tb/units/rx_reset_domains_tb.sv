// Unit testbench of rx_rst and rx_apb: a reset of one clock domain alone against the running other domain
`timescale 1ns / 1ps

module rx_reset_domains_tb;

  localparam logic [11:0] AddrSnap     = 12'h004;
  localparam logic [11:0] AddrThresh   = 12'h008;
  localparam logic [11:0] AddrStatus   = 12'h00C;
  localparam logic [11:0] AddrPatches  = 12'h010;
  localparam logic [11:0] AddrRbAddr   = 12'h030;
  localparam logic [11:0] AddrRbDataLo = 12'h034;

  localparam logic [15:0] ThreshReset = 16'hE818;

  // pclk is a little slower than 20 ns, so its phase against clk drifts through every value
  localparam real ClkHalf  = 5.0;
  localparam real PclkHalf = 10.0137;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic prst_n = 1'b0;
  logic test_mode = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        cross_core_rst_n;
  logic        cross_apb_rst_n;
  logic        core_active;

  logic [7:0]   cfg_thr_hi;
  logic [7:0]   cfg_thr_lo;
  logic         cfg_valid;
  logic         ev_patch = 1'b0;
  logic [3:0]   rb_req;
  logic [3:0]   rb_bank;
  logic [35:0]  rb_addr;
  logic [3:0]   rb_valid = '0;
  logic [255:0] rb_data = '0;

  rx_rst u_rst (
    .clk              (clk),
    .pclk             (pclk),
    .rst_n            (rst_n),
    .prst_n           (prst_n),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .apb_rst_n        (apb_rst_n),
    .cross_core_rst_n (cross_core_rst_n),
    .cross_apb_rst_n  (cross_apb_rst_n),
    .core_active      (core_active)
  );

  rx_apb u_apb (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .cross_apb_rst_n  (cross_apb_rst_n),
    .core_active      (core_active),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .cross_core_rst_n (cross_core_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .cfg_thr_hi       (cfg_thr_hi),
    .cfg_thr_lo       (cfg_thr_lo),
    .cfg_valid        (cfg_valid),
    .ev_patch         (ev_patch),
    .ev_record        (1'b0),
    .ev_cluster       (1'b0),
    .ev_overflow      (1'b0),
    .ev_framing       (1'b0),
    .ev_stall         (1'b0),
    .st_busy          (4'd0),
    .st_alloc_wait    (4'd0),
    .st_frame_err     (4'd0),
    .rb_req           (rb_req),
    .rb_bank          (rb_bank),
    .rb_addr          (rb_addr),
    .rb_valid         (rb_valid),
    .rb_data          (rb_data)
  );

  initial forever #(ClkHalf) clk = ~clk;

  initial begin
    #3.1;
    forever #(PclkHalf) pclk = ~pclk;
  end

  string  test_name;
  int     errors = 0;
  longint cycle = 0;
  bit     stop_traffic = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // Failures by property: 0 core-domain timing, 1 APB-domain timing, 2 requests and answers,
  // 3 core threshold copy, 4 function
  int max_errors = 10;
  int kind_errors [5] = '{0, 0, 0, 0, 0};

  // Pulses by reset (0 prst_n, 1 rst_n) and length, and how many of them a failure followed
  int pulses_done = 0;
  int last_reset = -1;
  int last_length = 0;
  int last_failed_pulse = -1;
  int pulses_given [2][5];
  int pulses_failed [2][5];

  task automatic fail(input string message, input int kind = 4);
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    errors++;
    kind_errors[kind]++;
    if ((last_reset >= 0) && (last_failed_pulse != pulses_done)) begin
      pulses_failed[last_reset][last_length]++;
      last_failed_pulse = pulses_done;
    end
    if (errors >= max_errors) begin
      report_kinds();
      $display("BENCH FAIL %s: stopping after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic report_kinds();
    $display("failures: core-domain timing %0d, APB-domain timing %0d, requests and answers %0d, core threshold copy %0d, function %0d",
             kind_errors[0], kind_errors[1], kind_errors[2], kind_errors[3], kind_errors[4]);
    for (int reset = 0; reset < 2; reset++) begin
      string line;
      line = (reset == 0) ? "prst_n pulses followed by a failure:" : "rst_n pulses followed by a failure:";
      for (int length = 0; length < 5; length++) begin
        if (length > 0)
          line = {line, ","};
        line = {line, $sformatf(" %0d of %0d at %0.1f ns", pulses_failed[reset][length], pulses_given[reset][length],
                                pulse_lengths[length])};
      end
      $display("%s", line);
    end
  endtask

  // Clock edge times
  realtime clk_edge = -1.0;
  realtime pclk_edge = -1.0;

  always @(posedge clk) clk_edge = $realtime;
  always @(posedge pclk) pclk_edge = $realtime;

  // Core-domain flip-flops may change only at a clk edge while rst_n is high
  task automatic core_change(input string name);
    if (rst_n && ($realtime != clk_edge))
      fail($sformatf("core-domain %s changed between clk edges while rst_n was high (last clk edge %0.3f ns, prst_n %b)",
                     name, clk_edge, prst_n), 0);
  endtask

  task automatic apb_change(input string name);
    if (prst_n && ($realtime != pclk_edge))
      fail($sformatf("pclk-domain %s changed between pclk edges while prst_n was high (last pclk edge %0.3f ns, rst_n %b)",
                     name, pclk_edge, rst_n), 1);
  endtask

  always @(cross_core_rst_n) core_change("cross_core_rst_n");
  always @(cfg_thr_hi or cfg_thr_lo) core_change("cfg_thr_hi/lo");
  always @(cfg_valid) core_change("cfg_valid");
  always @(rb_req or rb_bank or rb_addr) core_change("rb_req/rb_bank/rb_addr");
  always @(u_apb.u_cfg_cdc.dst_start or u_apb.u_cfg_cdc.dst_request) core_change("configuration handshake, core side");
  always @(u_apb.u_snap_cdc.dst_start) core_change("snapshot handshake, core side");
  always @(u_apb.u_readback_cdc.dst_start or u_apb.u_readback_cdc.dst_request)
    core_change("read-back handshake, core side");

  always @(cross_apb_rst_n) apb_change("cross_apb_rst_n");
  always @(core_active) apb_change("core_active");
  always @(apb_pready or apb_pslverr or apb_prdata) apb_change("apb_pready/pslverr/prdata");
  always @(u_apb.u_cfg_cdc.src_idle) apb_change("configuration handshake, APB side");
  always @(u_apb.u_snap_cdc.src_idle or u_apb.u_snap_cdc.src_done) apb_change("snapshot handshake, APB side");
  always @(u_apb.u_readback_cdc.src_idle or u_apb.u_readback_cdc.src_done or u_apb.u_readback_cdc.src_response)
    apb_change("read-back handshake, APB side");

  // Handshake scoreboards
  // A request counts as sent at the source edge that takes it, and the destination may take each
  // sent request at most once and only with its data. An answer is accepted by the source only
  // after the destination has given one for a request it took.
  bit          cfg_in_flight = 1'b0;
  logic [15:0] cfg_sent = ThreshReset;
  bit          snap_in_flight = 1'b0;
  bit          snap_taken = 1'b0;
  bit          snap_answered = 1'b0;
  bit          rb_in_flight = 1'b0;
  bit          rb_taken = 1'b0;
  bit          rb_answered = 1'b0;
  logic [11:0] rb_sent = '0;
  logic [63:0] rb_answer = '0;
  int          cfg_deliveries = 0;
  int          rb_deliveries = 0;
  int          snap_deliveries = 0;

  always @(posedge pclk) begin
    if (u_apb.u_cfg_cdc.src_rst_n && u_apb.u_cfg_cdc.src_start && u_apb.u_cfg_cdc.src_idle) begin
      cfg_in_flight = 1'b1;
      cfg_sent = u_apb.u_cfg_cdc.src_request;
    end
    if (u_apb.u_snap_cdc.src_rst_n && u_apb.u_snap_cdc.src_start && u_apb.u_snap_cdc.src_idle)
      snap_in_flight = 1'b1;
    if (u_apb.u_readback_cdc.src_rst_n && u_apb.u_readback_cdc.src_start && u_apb.u_readback_cdc.src_idle) begin
      rb_in_flight = 1'b1;
      rb_sent = u_apb.u_readback_cdc.src_request;
    end
    if (u_apb.u_snap_cdc.src_done) begin
      if (!snap_answered)
        fail("snapshot handshake: the APB side took an answer that the core never gave", 2);
      snap_answered = 1'b0;
    end
    if (u_apb.u_readback_cdc.src_done) begin
      if (!rb_answered)
        fail("read-back handshake: the APB side took an answer that the core never gave", 2);
      else if (u_apb.u_readback_cdc.src_response !== rb_answer)
        fail($sformatf("read-back handshake: APB side holds %h, the core answered %h",
                       u_apb.u_readback_cdc.src_response, rb_answer), 2);
      rb_answered = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!u_apb.u_snap_cdc.dst_rst_n)
      snap_taken = 1'b0;
    if (!u_apb.u_readback_cdc.dst_rst_n)
      rb_taken = 1'b0;
    if (u_apb.u_cfg_cdc.dst_start) begin
      if (!cfg_in_flight)
        fail($sformatf("configuration handshake: the core took 0x%04h, but no request was in flight",
                       u_apb.u_cfg_cdc.dst_request), 2);
      else if (u_apb.u_cfg_cdc.dst_request !== cfg_sent)
        fail($sformatf("configuration handshake: the core took 0x%04h, the APB side sent 0x%04h",
                       u_apb.u_cfg_cdc.dst_request, cfg_sent), 2);
      cfg_in_flight = 1'b0;
      cfg_deliveries++;
    end
    if (u_apb.u_snap_cdc.dst_start) begin
      if (!snap_in_flight)
        fail("snapshot handshake: the core took a request that was never sent", 2);
      snap_in_flight = 1'b0;
      snap_taken = 1'b1;
      snap_deliveries++;
    end
    if (u_apb.u_snap_cdc.dst_done && snap_taken) begin
      snap_taken = 1'b0;
      snap_answered = 1'b1;
    end
    if (u_apb.u_readback_cdc.dst_start) begin
      if (!rb_in_flight)
        fail($sformatf("read-back handshake: the core took request 0x%03h, but none was in flight",
                       u_apb.u_readback_cdc.dst_request), 2);
      else if (u_apb.u_readback_cdc.dst_request !== rb_sent)
        fail($sformatf("read-back handshake: the core took request 0x%03h, the APB side sent 0x%03h",
                       u_apb.u_readback_cdc.dst_request, rb_sent), 2);
      rb_in_flight = 1'b0;
      rb_taken = 1'b1;
      rb_deliveries++;
    end
    if (u_apb.u_readback_cdc.dst_done && rb_taken) begin
      rb_taken = 1'b0;
      rb_answered = 1'b1;
      rb_answer = u_apb.u_readback_cdc.dst_response;
    end
  end

  // Core copy of THRESH
  // While rst_n is high it may change only at an edge where the handshake delivers a request, so
  // after an APB reset it is the old value or the delivered reset value, never a mixture.
  always @(cfg_thr_hi or cfg_thr_lo) begin
    if (rst_n && !u_apb.u_cfg_cdc.dst_start)
      fail($sformatf("core threshold copy became 0x%02h%02h without a delivered request (prst_n %b)", cfg_thr_lo,
                     cfg_thr_hi, prst_n), 3);
  end

  // Partitions answering read-backs
  // Each tile answers its request 4 cycles later with a word made from its own number and the address.
  function automatic logic [63:0] tile_answer(input int tile, input logic bank, input logic [8:0] addr);
    return {8'hA5, 6'(tile), bank, addr, 8'h3C, 8'(tile * 37), bank, addr, 6'(tile), 8'h96, 7'(addr)};
  endfunction

  int rb_delay [4] = '{0, 0, 0, 0};
  logic rb_bank_held [4];
  logic [8:0] rb_addr_held [4];

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rb_valid <= '0;
      for (int t = 0; t < 4; t++)
        rb_delay[t] = 0;
    end else begin
      rb_valid <= '0;
      for (int t = 0; t < 4; t++) begin
        if (rb_req[t]) begin
          if (rb_delay[t] != 0)
            fail($sformatf("tile %0d got a read-back request while one was pending", t));
          rb_delay[t] = 4;
          rb_bank_held[t] = rb_bank[t];
          rb_addr_held[t] = rb_addr[9*t +: 9];
        end else if (rb_delay[t] > 0) begin
          rb_delay[t]--;
          if (rb_delay[t] == 0) begin
            rb_valid[t] <= 1'b1;
            rb_data[64*t +: 64] <= tile_answer(t, rb_bank_held[t], rb_addr_held[t]);
          end
        end
      end
    end
  end

  // Core events
  int patches_since_reset = 0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_patch <= 1'b0;
      patches_since_reset = 0;
    end else begin
      ev_patch <= ($urandom_range(7) == 0) && !stop_traffic;
      if (ev_patch)
        patches_since_reset++;
    end
  end

  // APB master
  // An access in flight when prst_n falls is abandoned, as a real master would do.
  int accesses = 0;
  int apb_hangs = 0;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit completed);
    int waited;
    completed = 1'b0;
    rdata = '0;
    error = 1'b0;
    @(posedge pclk);
    if (!prst_n)
      return;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk or negedge prst_n);
      if (!prst_n)
        break;
      waited++;
      if (apb_pready) begin
        completed = 1'b1;
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (waited > 2000) begin
        fail($sformatf("APB access to 0x%03h got no PREADY in 2000 pclk cycles", addr));
        apb_hangs++;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    accesses++;
  endtask

  logic [15:0] thresh_values [4] = '{16'h1E21, 16'hD340, 16'hF00A, 16'hC47F};
  logic [11:0] rb_request_word = '0;
  logic [11:0] rb_addr_shadow = '0;
  int          resets_seen = 0;
  int          rb_reads_checked = 0;

  always @(negedge rst_n or negedge prst_n) resets_seen++;

  always @(negedge prst_n) rb_addr_shadow = '0;

  // Random traffic of THRESH writes, read-backs and snapshots
  task automatic apb_traffic();
    logic [31:0] rdata;
    bit error;
    bit completed;
    int resets_before;
    int choice;
    while (!stop_traffic) begin
      if (!prst_n) begin
        @(posedge prst_n);
        continue;
      end
      choice = $urandom_range(5);
      resets_before = resets_seen;
      case (choice)
        0, 1: apb_access(1'b1, AddrThresh, {16'd0, thresh_values[$urandom_range(3)]}, rdata, error, completed);
        2: begin
          rb_request_word = {2'($urandom_range(3)), 1'($urandom_range(1)), 9'($urandom_range(511))};
          apb_access(1'b1, AddrRbAddr, {20'd0, rb_request_word}, rdata, error, completed);
          if (completed && prst_n)
            rb_addr_shadow = rb_request_word;
        end
        3, 4: begin
          apb_access(1'b0, AddrRbDataLo, 32'd0, rdata, error, completed);
          if (completed && !error && (resets_seen == resets_before)) begin
            if (rdata !== tile_answer(rb_addr_shadow[11:10], rb_addr_shadow[9], rb_addr_shadow[8:0])[31:0])
              fail($sformatf("RB_DATA_LO of 0x%03h read 0x%08h with no reset on the way", rb_addr_shadow, rdata));
            rb_reads_checked++;
          end
        end
        default: apb_access(1'b1, AddrSnap, 32'h1, rdata, error, completed);
      endcase
      repeat ($urandom_range(3)) @(posedge pclk);
    end
  endtask

  // Reset pulses
  // Each pulse starts at its own phase against the other clock. Pins must stay low for at least
  // 80 ns (four pclk cycles), so reset_domains keeps to that and reset_short probes below it, down
  // to a fraction of a clk cycle.
  real legal_lengths [5] = '{80.0, 97.3, 133.9, 211.1, 387.3};
  real short_lengths [5] = '{1.7, 6.3, 13.9, 41.1, 79.3};
  real pulse_lengths [5];

  task automatic count_pulse(input int reset, input int length);
    pulses_done++;
    last_reset = reset;
    last_length = length;
    pulses_given[reset][length]++;
  endtask

  task automatic pulse_apb_reset(input int step);
    @(posedge clk);
    #(0.011 + 0.613 * (step % 16));
    prst_n = 1'b0;
    count_pulse(0, step % 5);
    #(pulse_lengths[step % 5]);
    prst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input int step);
    @(posedge pclk);
    #(0.017 + 1.237 * (step % 16));
    rst_n = 1'b0;
    count_pulse(1, (step + 2) % 5);
    #(pulse_lengths[(step + 2) % 5]);
    rst_n = 1'b1;
  endtask

  // Pulse widths at the pins, after the power-on reset
  bit      pulsing = 1'b0;
  realtime core_fall = 0.0;
  realtime apb_fall = 0.0;
  real     core_shortest = 1.0e9;
  real     core_longest = 0.0;
  real     apb_shortest = 1.0e9;
  real     apb_longest = 0.0;

  always @(negedge rst_n) core_fall = $realtime;
  always @(negedge prst_n) apb_fall = $realtime;

  always @(posedge rst_n iff pulsing) begin
    if ($realtime - core_fall < core_shortest)
      core_shortest = $realtime - core_fall;
    if ($realtime - core_fall > core_longest)
      core_longest = $realtime - core_fall;
  end

  always @(posedge prst_n iff pulsing) begin
    if ($realtime - apb_fall < apb_shortest)
      apb_shortest = $realtime - apb_fall;
    if ($realtime - apb_fall > apb_longest)
      apb_longest = $realtime - apb_fall;
  end

  // Quiet check: the core copy and read-backs work after all the pulses
  task automatic final_checks();
    logic [31:0] rdata;
    bit error;
    bit completed;
    int polls;
    apb_access(1'b1, AddrThresh, 32'h0000_B92C, rdata, error, completed);
    polls = 0;
    do begin
      apb_access(1'b0, AddrStatus, 32'd0, rdata, error, completed);
      polls++;
    end while ((rdata[1:0] != 2'b00) && (polls < 200));
    if (rdata[1:0] != 2'b00)
      fail($sformatf("STATUS stuck at 0x%08h after the last reset", rdata));
    repeat (4) @(posedge clk);
    if (({cfg_thr_lo, cfg_thr_hi} !== 16'hB92C) || !cfg_valid)
      fail($sformatf("core copy 0x%02h%02h valid %b after THRESH 0xB92C was written", cfg_thr_lo, cfg_thr_hi, cfg_valid));
    rb_request_word = 12'hA37;
    apb_access(1'b1, AddrRbAddr, {20'd0, rb_request_word}, rdata, error, completed);
    apb_access(1'b0, AddrRbDataLo, 32'd0, rdata, error, completed);
    if (!completed || error || (rdata !== tile_answer(2, 1'b1, 9'h037)[31:0]))
      fail($sformatf("final RB_DATA_LO read: completed %b PSLVERR %b data 0x%08h", completed, error, rdata));
    stop_traffic = 1'b1;
    repeat (8) @(posedge clk);
    apb_access(1'b1, AddrSnap, 32'h1, rdata, error, completed);
    apb_access(1'b0, AddrPatches, 32'd0, rdata, error, completed);
    if (rdata !== 32'(patches_since_reset))
      fail($sformatf("CNT_PATCHES reads %0d, the core counted %0d events", rdata, patches_since_reset));
  endtask

  initial begin
    int pulses;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset_domains";
    case (test_name)
      "reset_domains": pulse_lengths = legal_lengths;
      "reset_short": begin
        // run through every pulse, so that the failures can be told apart by length
        pulse_lengths = short_lengths;
        max_errors = 1000;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    // Every pairing of the 16 phases with the 5 lengths, for each reset
    pulses = 80;
    void'($value$plusargs("pulses=%d", pulses));
    void'($value$plusargs("max_errors=%d", max_errors));
    fork
      begin
        #2000000;
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    join_none

    #91.3;
    prst_n = 1'b1;
    #23.9;
    rst_n = 1'b1;
    repeat (20) @(posedge pclk);

    pulsing = 1'b1;
    fork
      apb_traffic();
      begin
        for (int step = 0; step < pulses; step++) begin
          repeat ($urandom_range(60, 20)) @(posedge clk);
          pulse_apb_reset(step);
        end
        $display("%0d APB reset pulses done at %0.1f ns, %0d configuration, %0d snapshot and %0d read-back deliveries",
                 pulses, $realtime, cfg_deliveries, snap_deliveries, rb_deliveries);
        for (int step = 0; step < pulses; step++) begin
          repeat ($urandom_range(60, 20)) @(posedge clk);
          pulse_core_reset(step);
        end
        $display("%0d core reset pulses done at %0.1f ns, %0d configuration, %0d snapshot and %0d read-back deliveries",
                 pulses, $realtime, cfg_deliveries, snap_deliveries, rb_deliveries);
        stop_traffic = 1'b1;
      end
    join
    stop_traffic = 1'b0;
    repeat (40) @(posedge pclk);
    last_reset = -1;
    final_checks();

    $display("pulse widths at the pins: prst_n %0.1f to %0.1f ns, rst_n %0.1f to %0.1f ns", apb_shortest, apb_longest,
             core_shortest, core_longest);
    $display("APB accesses %0d, read-backs checked %0d", accesses, rb_reads_checked);
    if (rb_reads_checked < 20)
      fail($sformatf("only %0d read-backs were checked", rb_reads_checked));
    report_kinds();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
