// Testbench of the region_extractor top
`timescale 1ns / 1ps

module region_extractor_tb;

  localparam int MaxBeats = 65536;
  localparam int MaxOut = 16384;
  localparam int MaxPatches = 64;

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrSnap = 12'h004;
  localparam logic [11:0] AddrThresh = 12'h008;
  localparam logic [11:0] AddrStatus = 12'h00C;
  localparam logic [11:0] AddrPatches = 12'h010;
  localparam logic [11:0] AddrRecords = 12'h014;
  localparam logic [11:0] AddrCluster = 12'h018;
  localparam logic [11:0] AddrOverflow = 12'h01C;
  localparam logic [11:0] AddrFraming = 12'h020;
  localparam logic [11:0] AddrStall = 12'h024;
  localparam logic [11:0] AddrSnapStatus = 12'h028;
  localparam logic [11:0] AddrRbAddr = 12'h030;
  localparam logic [11:0] AddrRbDataLo = 12'h034;
  localparam logic [11:0] AddrRbDataHi = 12'h038;

  localparam logic [31:0] IdValue = 32'h52580001;
  localparam logic [15:0] ThreshReset = 16'hE818;

  // Clocks and resets
  real  period_ns = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic prst_n = 1'b0;

  // Pixel stream
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [63:0] pix_data = '0;
  logic        pix_last = 1'b0;

  // Record stream
  logic        rec_valid;
  logic        rec_ready = 1'b0;
  logic [63:0] rec_data;
  logic        rec_last;

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [10:0] scan_out;
  logic        test_mode = 1'b0;

  region_extractor dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_last    (pix_last),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_last    (rec_last),
    .pclk        (pclk),
    .prst_n      (prst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (11'd0),
    .scan_out    (scan_out)
  );

  // pclk is 20 ns with an odd offset, so its edges never line up with clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #7.3;
    forever #10.0 pclk = ~pclk;
  end

  // Case data
  logic [67:0] pix_beats [0:MaxBeats-1];
  logic [15:0] patch_thr [0:MaxPatches-1];
  logic [67:0] rec_expect [0:MaxOut-1];
  logic [31:0] meta [0:2];
  int in_total;
  int out_total;
  int patches;
  int patch_first [0:MaxPatches];
  int patch_out_end [0:MaxPatches-1];
`ifdef BENCH_INTERNAL
  int patch_fg_blocks [0:MaxPatches-1];
`endif

  // Run settings
  string  test_name;
  string  case_name;
  int     seed = 1;
  bit     pixel_gaps = 1'b0;
  bit     random_rec_ready = 1'b0;
  int     errors = 0;
  longint cycle = 0;
  longint watchdog_limit = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    errors++;
    if (errors >= 6) begin
      $display("BENCH FAIL %s: stopping after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // APB master
  bit apb_busy = 1'b0;
`ifdef BENCH_INTERNAL
  int readbacks_done = 0;
  int readbacks_abandoned = 0;
`endif
  int apb_timeout = 4000;

  task automatic apb_lock();
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
  endtask

  task automatic apb_unlock();
    apb_busy = 1'b0;
  endtask

  // Setup phase starts at the next pclk edge, so a call right after a reset rises gives an
  // access in the first cycle after it.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= write ? wdata : 32'($urandom);
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > apb_timeout) begin
        $display("BENCH FAIL %s cycle %0d: APB %s of 0x%03h got no PREADY in %0d pclk cycles", test_name, cycle,
                 write ? "write" : "read", addr, apb_timeout);
        $finish;
      end
    end while (!apb_pready);
    rdata = apb_prdata;
    error = apb_pslverr;
`ifdef BENCH_INTERNAL
    if (!write && (addr == AddrRbDataLo) && !error)
      readbacks_done++;
`endif
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // Completed snapshots since the last reset of either domain, which sets the parity of the
  // snapshot handshake's toggles
  int snaps_since_reset = 0;

  always @(negedge rst_n or negedge prst_n)
    snaps_since_reset = 0;

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, addr, wdata, rdata, error);
    if ((addr == AddrSnap) && !error)
      snaps_since_reset++;
    if (error !== expect_error)
      fail($sformatf("APB write of 0x%08h to 0x%03h: PSLVERR %b, expected %b", wdata, addr, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, input bit expect_error = 1'b0);
    bit error;
    apb_access(1'b0, addr, 32'd0, rdata, error);
    if (error !== expect_error)
      fail($sformatf("APB read of 0x%03h: PSLVERR %b, expected %b", addr, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    if (rdata !== value)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, addr, rdata, value));
  endtask

  task automatic wait_status(input logic [31:0] mask);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(AddrStatus, status);
      polls++;
      if (polls > 500) begin
        fail($sformatf("STATUS stuck at 0x%08h", status));
        return;
      end
    end while ((status & mask) != 0);
  endtask

  // Threshold agent: writes THRESH for the pixel driver while the input is idle
  logic [15:0] thresh_shadow = ThreshReset;
  bit          thresh_request = 1'b0;
  logic [15:0] thresh_wanted = '0;
  int          thresh_writes = 0;

  task automatic write_thresh(input logic [15:0] value);
    apb_write(AddrThresh, {16'd0, value});
    thresh_writes++;
    wait_status(32'h2);
    thresh_shadow = value;
  endtask

  initial begin
    forever begin
      wait (thresh_request);
      apb_lock();
      write_thresh(thresh_wanted);
      apb_unlock();
      thresh_request = 1'b0;
    end
  end

  // Pixel driver
  int  tx_patch = 0;
  int  tx_patches = 0;
  int  tx_beat = -1;
  int  tx_gap = 0;
  bit  tx_enable = 1'b0;
  int  tx_accepted = 0;
  bit  rb_active = 1'b0;
  bit  rb_active_bank = 1'b0;
  longint stall_cycles = 0;
  longint last_activity = 0;

  // Patches paced every pace_cycles from the first, for the schedule figures (0 for no pacing)
  int     pace_cycles = 0;
  longint pace_start = -1;

  function automatic bit patch_may_start();
    if (!tx_enable || (tx_patch >= tx_patches) || thresh_request)
      return 1'b0;
    if (pace_cycles > 0) begin
      if (pace_start < 0)
        pace_start = cycle;
      if (cycle < pace_start + 64'(tx_patch) * pace_cycles)
        return 1'b0;
    end
    if (rb_active && (rb_active_bank == tx_patch[0]))
      return 1'b0;
    if (patch_thr[tx_patch] != thresh_shadow) begin
      thresh_wanted = patch_thr[tx_patch];
      thresh_request = 1'b1;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      tx_beat = -1;
    end else begin
      if (pix_valid && !pix_ready)
        stall_cycles++;
      if (pix_valid && pix_ready) begin
        last_activity = cycle;
        tx_accepted++;
        tx_beat++;
        if (tx_beat == patch_first[tx_patch + 1]) begin
          tx_patch++;
          tx_beat = -1;
        end
      end
      if (!pix_valid || pix_ready) begin
        if ((tx_beat < 0) && patch_may_start())
          tx_beat = patch_first[tx_patch];
        if ((tx_beat >= 0) && (tx_gap == 0)) begin
          pix_valid <= 1'b1;
          pix_data <= pix_beats[tx_beat][63:0];
          pix_last <= pix_beats[tx_beat][64];
          if (pixel_gaps && ($urandom_range(4) == 0))
            tx_gap = $urandom_range(8, 1);
        end else begin
          if (tx_gap > 0)
            tx_gap--;
          pix_valid <= 1'b0;
          pix_data <= {$urandom, $urandom};
          pix_last <= 1'($urandom);
        end
      end
    end
  end

  // Record checker
  int     out_count = 0;
  int     out_target = 0;
  int     records_seen = 0;
  int     trailers_seen = 0;
  int     cluster_seen = 0;
  int     overflow_seen = 0;
  int     framing_seen = 0;
  longint trailer_cycle [0:MaxPatches-1];
  bit          held_valid = 1'b0;
  logic [64:0] held_beat = '0;
  int     reset_edges = 0;

  always @(posedge clk) begin
    logic [67:0] expect_word;
    if (!rst_n) begin
      if (reset_edges < 2)
        reset_edges++;
      else if (pix_ready || rec_valid)
        fail($sformatf("pix_ready %b rec_valid %b during a core reset", pix_ready, rec_valid));
      held_valid = 1'b0;
    end else begin
      if (held_valid && (!rec_valid || ({rec_last, rec_data} !== held_beat)))
        fail($sformatf("record beat changed before it was taken: valid %b beat %h, offered %h", rec_valid,
                       {rec_last, rec_data}, held_beat));
      held_valid = rec_valid && !rec_ready;
      held_beat = {rec_last, rec_data};
      if (rec_valid && rec_ready) begin
        last_activity = cycle;
        if (out_count >= out_target) begin
          fail($sformatf("record beat beyond the %0d expected: last %b data %h", out_target, rec_last, rec_data));
        end else begin
          expect_word = rec_expect[out_count];
          if ({rec_last, rec_data} !== expect_word[64:0])
            fail($sformatf("case %s record beat %0d (patch %0d, beat %0d of a %s): expected last %b data %h, got last %b data %h",
                           case_name, out_count, trailers_seen, out_count % 3,
                           (expect_word[63:62] == 2'b11) ? "trailer" : "record", expect_word[64], expect_word[63:0],
                           rec_last, rec_data));
          if (out_count % 3 == 0) begin
            if (expect_word[63:62] == 2'b01)
              records_seen++;
            if (expect_word[63:62] == 2'b11) begin
              if (expect_word[16])
                cluster_seen++;
              if (expect_word[17])
                overflow_seen++;
              if (expect_word[18] || expect_word[19])
                framing_seen++;
            end
          end
          if (expect_word[64]) begin
            if (trailers_seen < MaxPatches)
              trailer_cycle[trailers_seen] = cycle;
            trailers_seen++;
          end
        end
        out_count++;
      end
    end
  end

  // Record ready
  bit     rec_held = 1'b0;
  int     rec_hold = 0;
  int     backpressure_at = -1;
  longint backpressure_cycles = 0;

  always @(posedge clk) begin
    if (backpressure_at >= 0 && out_count >= backpressure_at) begin
      backpressure_at = -1;
      backpressure_cycles = 2000;
      $display("rec_ready held low for 2000 cycles from cycle %0d, after output beat %0d", cycle, out_count);
    end
    if (backpressure_cycles > 0) begin
      backpressure_cycles--;
      last_activity = cycle;
      rec_ready <= 1'b0;
    end else if (rec_held) begin
      rec_ready <= 1'b0;
    end else if (random_rec_ready) begin
      if (rec_hold == 0)
        rec_hold = $urandom_range(30, 1);
      rec_hold--;
      rec_ready <= (rec_hold % 8) < 5;
    end else begin
      rec_ready <= 1'b1;
    end
  end

  // APB held in its own reset
  int apb_reset_edges = 0;

  always @(posedge pclk) begin
    if (!prst_n) begin
      if (apb_reset_edges < 2)
        apb_reset_edges++;
      else if (apb_pready)
        fail("apb_pready high during an APB reset");
    end
  end

`ifdef BENCH_INTERNAL
  // SRAM accesses, counted at the macro pins by the monitors bound into the kit models. The
  // macros sit inside the design, so the sign-off builds leave the monitors and these counts out.
  longint pixel_reads = 0;
  longint pixel_writes = 0;
  longint feature_accesses = 0;
  longint parent_reads = 0;
  longint parent_writes = 0;

  always @(negedge rst_n) begin
    pixel_reads = 0;
    pixel_writes = 0;
    feature_accesses = 0;
    parent_reads = 0;
    parent_writes = 0;
    readbacks_done = 0;
    readbacks_abandoned = 0;
  end

  // Every tile word is written once and read once by the labeler, and a read-back reads one word.
  // A foreground block costs each feature macro one write and one read, where a new label skips
  // its read and its flush read takes the place of it.
  task automatic check_accesses();
    longint tiles;
    longint fg_blocks;
    tiles = 4 * 64'(trailers_seen);
    fg_blocks = 0;
    for (int p = 0; p < trailers_seen; p++)
      fg_blocks += patch_fg_blocks[p];
    $display("SRAM accesses: pixel %0d writes %0d reads (%0d read-backs), feature %0d for %0d foreground blocks, parent %0d writes %0d reads",
             pixel_writes, pixel_reads, readbacks_done, feature_accesses, fg_blocks, parent_writes, parent_reads);
    if (pixel_writes != 512 * tiles)
      fail($sformatf("pixel banks written %0d times for %0d tiles, expected %0d", pixel_writes, tiles, 512 * tiles));
    if ((pixel_reads < 512 * tiles + readbacks_done) || (pixel_reads > 512 * tiles + readbacks_done + readbacks_abandoned))
      fail($sformatf("pixel banks read %0d times for %0d tiles and %0d read-backs (%0d abandoned), expected %0d",
                     pixel_reads, tiles, readbacks_done, readbacks_abandoned, 512 * tiles + readbacks_done));
    if (feature_accesses != 4 * fg_blocks)
      fail($sformatf("feature macros enabled %0d times for %0d foreground blocks, expected %0d", feature_accesses,
                     fg_blocks, 4 * fg_blocks));
  endtask
`endif

  // Progress watchdog
  bit traffic_done = 1'b0;

  always @(posedge clk) begin
    if (!traffic_done && (cycle - last_activity > 20000)) begin
      $display("BENCH FAIL %s cycle %0d: no progress for 20000 cycles (patch %0d of %0d, beats taken %0d, output %0d of %0d, pix_ready %b, rec_valid %b)",
               test_name, cycle, tx_patch, tx_patches, tx_accepted, out_count, out_target, pix_ready, rec_valid);
      $finish;
    end
  end

  // Case loading
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string base;
    int patch;
    int ends;
    base = {"tests/cases/", case_name};
    if (!file_exists({base, ".meta.hex"}) || !file_exists({base, ".pix.hex"}) ||
        !file_exists({base, ".thr.hex"}) || !file_exists({base, ".rec.hex"})) begin
      $display("BENCH FAIL %s: files of case %s missing under tests/cases", test_name, case_name);
      $finish;
      return;
    end
    $readmemh({base, ".meta.hex"}, meta);
    $readmemh({base, ".pix.hex"}, pix_beats);
    $readmemh({base, ".thr.hex"}, patch_thr);
    $readmemh({base, ".rec.hex"}, rec_expect);
    in_total = meta[0];
    out_total = meta[1];
    patches = meta[2];
    if ((in_total < 1) || (in_total > MaxBeats) || (out_total < 3) || (out_total > MaxOut) || (patches < 1) ||
        (patches > MaxPatches)) begin
      $display("BENCH FAIL %s: case %s has inconsistent sizes (beats in %0d, out %0d, patches %0d)", test_name,
               case_name, in_total, out_total, patches);
      $finish;
      return;
    end

    // Patches end on pix_last, and the output of each ends on rec_last
    patch = 0;
    patch_first[0] = 0;
    for (int i = 0; i < in_total; i++) begin
      if (pix_beats[i][64]) begin
        patch++;
        if (patch <= MaxPatches - 1)
          patch_first[patch] = i + 1;
      end
    end
    ends = 0;
    for (int i = 0; i < out_total; i++) begin
      if (rec_expect[i][64]) begin
        if (ends < MaxPatches)
          patch_out_end[ends] = i + 1;
        ends++;
      end
    end
    if ((patch != patches) || (patch_first[patches] != in_total) || (ends != patches)) begin
      $display("BENCH FAIL %s: case %s has %0d patches but %0d pix_last and %0d rec_last beats", test_name,
               case_name, patches, patch, ends);
      $finish;
    end
`ifdef BENCH_INTERNAL
    for (int p = 0; p < patches; p++)
      patch_fg_blocks[p] = count_fg_blocks(p);
`endif
  endtask

`ifdef BENCH_INTERNAL
  // Foreground blocks of a patch as the core frames it: a short patch padded with zero pixels, a
  // long one cut after beat 2,047
  function automatic int count_fg_blocks(input int patch);
    bit fg [0:127][0:127];
    logic [63:0] word;
    logic [15:0] thr;
    int beat;
    int count;
    thr = patch_thr[patch];
    for (int b = 0; b < 2048; b++) begin
      beat = patch_first[patch] + b;
      word = (beat < patch_first[patch + 1]) ? pix_beats[beat][63:0] : 64'd0;
      for (int k = 0; k < 8; k++)
        fg[b / 16][8 * (b % 16) + k] = ($signed(word[8*k +: 8]) > $signed(thr[7:0])) ||
                                       ($signed(word[8*k +: 8]) < $signed(thr[15:8]));
    end
    count = 0;
    for (int r = 0; r < 64; r++)
      for (int c = 0; c < 64; c++)
        if (fg[2*r][2*c] || fg[2*r][2*c+1] || fg[2*r+1][2*c] || fg[2*r+1][2*c+1])
          count++;
    return count;
  endfunction
`endif

  // Every start after a core reset replays the case from its first patch.
  task automatic clear_core_state();
    tx_patch = 0;
    tx_beat = -1;
    tx_gap = 0;
    tx_accepted = 0;
    out_count = 0;
    records_seen = 0;
    trailers_seen = 0;
    cluster_seen = 0;
    overflow_seen = 0;
    framing_seen = 0;
    stall_cycles = 0;
    held_valid = 1'b0;
    last_activity = cycle;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_output(input int count);
    out_target = count;
    wait (out_count >= count);
    wait_cycles(200);
  endtask

  task automatic send_patches(input int count);
    tx_patches = count;
    tx_enable = 1'b1;
  endtask

  // Snapshot against the bench's own counts, taken while the block is idle
  // The core's stall counter starts when its own reset synchronizer lets go, a few cycles after the
  // pin, so a run that offers pixels at once after a core reset allows for those cycles.
  int stall_slack = 0;

  task automatic check_counters();
    logic [31:0] stall;
`ifdef BENCH_INTERNAL
    check_accesses();
`endif
    apb_lock();
    apb_write(AddrSnap, 32'h1);
    apb_expect(AddrPatches, trailers_seen, "CNT_PATCHES");
    apb_expect(AddrRecords, records_seen, "CNT_RECORDS");
    apb_expect(AddrCluster, cluster_seen, "CNT_CLUSTER");
    apb_expect(AddrOverflow, overflow_seen, "CNT_OVERFLOW");
    apb_expect(AddrFraming, framing_seen, "CNT_FRAMING");
    apb_read(AddrStall, stall);
    if ((stall > 32'(stall_cycles)) || (stall + 32'(stall_slack) < 32'(stall_cycles)))
      fail($sformatf("CNT_STALL (0x024) reads %0d, expected %0d (less at most %0d)", stall, stall_cycles, stall_slack));
    apb_expect(AddrSnapStatus, 32'd0, "SNAP_STATUS");
    apb_unlock();
    $display("counters: patches %0d records %0d cluster %0d overflow %0d framing %0d stall cycles %0d",
             trailers_seen, records_seen, cluster_seen, overflow_seen, framing_seen, stall_cycles);
  endtask

  task automatic start_block();
    #(period_ns * 8.3);
    prst_n = 1'b1;
    #(period_ns * 2.1);
    rst_n = 1'b1;
    apb_lock();
    wait_status(32'h1);
    apb_unlock();
  endtask

  task automatic run_case();
    send_patches(patches);
    wait_output(out_total);
    check_counters();
  endtask

  // Intervals between trailers from the third patch on
  task automatic run_workload();
    longint interval;
    longint worst;
    longint total;
    run_case();
    if (patches < 4) begin
      fail($sformatf("case %s has %0d patches, at least 4 needed for a steady state", case_name, patches));
      return;
    end
    worst = 0;
    total = 0;
    for (int p = 2; p < patches; p++) begin
      interval = trailer_cycle[p] - trailer_cycle[p - 1];
      total += interval;
      if (interval > worst)
        worst = interval;
    end
    $display("patch interval: mean %0d, largest %0d cycles over %0d patches", total / (patches - 2), worst,
             patches - 2);
    $display("FIGURE patch_interval_cycles %0d", worst);
    $display("FIGURE pix_stall_cycles %0d", stall_cycles);
    if (worst > 2560)
      fail($sformatf("patch interval %0d cycles exceeds 2560", worst));
  endtask

  // Seam stores with skewed tiles: the north half of patch 2 must be in before patch 0's trailer
  // leaves, which only happens when NW has run two patches ahead of the tiles waiting for labels.
  int     skew_beats = 0;
  longint skew_north_cycle = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      skew_beats = 0;
      skew_north_cycle = -1;
    end else if (pix_valid && pix_ready) begin
      skew_beats++;
      if ((patches > 2) && (skew_beats == patch_first[2] + 1024))
        skew_north_cycle = cycle;
    end
  end

  task automatic run_seam_skew();
    run_case();
    $display("north half of patch 2 taken at cycle %0d, trailer of patch 0 at cycle %0d", skew_north_cycle,
             trailer_cycle[0]);
    if ((skew_north_cycle < 0) || (skew_north_cycle > trailer_cycle[0]))
      fail("the north tiles did not run two patches ahead, so the seam stores were never skewed");
  endtask

  // Next case of a run from a core reset, because every case starts at patch 0 and label 1
  task automatic restart_with_case(input string name);
    tx_enable = 1'b0;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    case_name = name;
    load_case();
    clear_core_state();
    out_target = out_total;
    watchdog_limit = cycle + 64'(patches) * 12000 + 60000;
    repeat (5) @(posedge pclk);
    rst_n = 1'b1;
    $display("case %s from a core reset at cycle %0d: %0d patches, %0d beats in, %0d beats out", case_name, cycle,
             patches, in_total, out_total);
    apb_lock();
    wait_status(32'h1);
    apb_unlock();
  endtask

  task automatic run_seams();
    run_case();
    restart_with_case("seam_skew");
    run_seam_skew();
  endtask

  // THRESH written while the input is held inside a patch, with the record channel held too. The
  // first patch at a new threshold takes the written pair, and the write has to land after beat 0
  // of the patch before it and ahead of its next beat, so that patch keeps the old pair.
  task automatic run_thresh_write();
    int late;
    int stalled;
    int taken;
    late = 1;
    while ((late < patches) && (patch_thr[late] == patch_thr[0]))
      late++;
    if (late == patches) begin
      fail($sformatf("case %s keeps one threshold, so there is no write to place", case_name));
      return;
    end

    // Hold until the input has stalled for 200 cycles inside that patch. Stalls before its beat 0
    // are not counted, because pix_ready is also low for a while after the reset.
    rec_held = 1'b1;
    send_patches(patches);
    stalled = 0;
    while ((stalled < 200) && (tx_accepted < patch_first[late])) begin
      @(posedge clk);
      if (pix_valid && !pix_ready && (tx_accepted > patch_first[late - 1]))
        stalled++;
      else
        stalled = 0;
    end
    taken = tx_accepted;

    if ((taken > patch_first[late - 1]) && (taken < patch_first[late])) begin
      apb_lock();
      write_thresh(patch_thr[late]);
      apb_unlock();
      $display("THRESH 0x%04h reached the core at cycle %0d, with beats 0 to %0d of patch %0d taken", thresh_shadow,
               cycle, taken - patch_first[late - 1] - 1, late - 1);
      if (tx_accepted != taken)
        fail($sformatf("%0d beats taken while THRESH was on its way to the core", tx_accepted - taken));
    end else begin
      fail($sformatf("input held after %0d beats, outside patch %0d (beats %0d to %0d), so the write would not test the patch boundary",
                     taken, late - 1, patch_first[late - 1], patch_first[late] - 1));
    end

    rec_held = 1'b0;
    wait_output(out_total);
    check_counters();
  endtask

  task automatic run_thresh_boundary();
    run_thresh_write();
    restart_with_case("thresh_short");
    run_thresh_write();
  endtask

  // Sign-off allows twelve runs, so threshold goes on with the thresh_boundary cases
  task automatic run_threshold();
    run_case();
    restart_with_case("thresh_held");
    run_thresh_boundary();
  endtask

  task automatic run_backpressure();
    backpressure_at = patch_out_end[0] + 3;
    run_case();
  endtask

  // Read-back window
  function automatic logic [63:0] tile_word(input int patch, input int tile, input int addr);
    int beat;
    beat = patch_first[patch] + (64 * (tile / 2) + addr / 8) * 16 + 8 * (tile % 2) + addr % 8;
    return pix_beats[beat][63:0];
  endfunction

  task automatic check_readback(input int patch, input int tile, input int addr);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    expected = tile_word(patch, tile, addr);
    apb_lock();
    apb_write(AddrRbAddr, {20'd0, 2'(tile), 1'(patch), 9'(addr)});
    apb_read(AddrRbDataLo, low);
    apb_read(AddrRbDataHi, high);
    apb_unlock();
    if ({high, low} !== expected)
      fail($sformatf("read-back of patch %0d tile %0d word %0d: expected %h, got %h", patch, tile, addr, expected,
                     {high, low}));
  endtask

  task automatic run_apb();
    logic [31:0] value;
    logic [11:0] unmapped [0:4];
    int checked;
    unmapped = '{12'h02C, 12'h03C, 12'h040, 12'h400, 12'hFFC};
    apb_lock();

    // Reset values
    apb_expect(AddrId, IdValue, "ID");
    apb_expect(AddrThresh, {16'd0, ThreshReset}, "THRESH");
    apb_expect(AddrStatus, 32'd0, "STATUS");
    apb_expect(AddrPatches, 32'd0, "CNT_PATCHES");
    apb_expect(AddrRecords, 32'd0, "CNT_RECORDS");
    apb_expect(AddrCluster, 32'd0, "CNT_CLUSTER");
    apb_expect(AddrOverflow, 32'd0, "CNT_OVERFLOW");
    apb_expect(AddrFraming, 32'd0, "CNT_FRAMING");
    apb_expect(AddrStall, 32'd0, "CNT_STALL");
    apb_expect(AddrSnapStatus, 32'd0, "SNAP_STATUS");
    apb_expect(AddrRbAddr, 32'd0, "RB_ADDR");
    apb_expect(AddrRbDataHi, 32'd0, "RB_DATA_HI");
    apb_expect(AddrSnap, 32'd0, "SNAP");

    // Writable fields only
    apb_write(AddrRbAddr, 32'hFFFFFFFF);
    apb_expect(AddrRbAddr, 32'h00000FFF, "RB_ADDR");
    apb_write(AddrRbAddr, 32'h00000000);
    write_thresh(16'h1234);
    apb_write(AddrThresh, 32'hA5A50000 | 32'(ThreshReset));
    thresh_writes++;
    wait_status(32'h2);
    thresh_shadow = ThreshReset;
    apb_expect(AddrThresh, {16'd0, ThreshReset}, "THRESH");

    // Read-only registers ignore writes without an error
    apb_write(AddrId, 32'h0);
    apb_write(AddrStatus, 32'hFFFFFFFF);
    apb_write(AddrPatches, 32'hFFFFFFFF);
    apb_expect(AddrId, IdValue, "ID");
    apb_expect(AddrPatches, 32'd0, "CNT_PATCHES");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      logic [11:0] addr;
      addr = unmapped[i];
      apb_read(addr, value, 1'b1);
      if (value !== 32'd0)
        fail($sformatf("unmapped 0x%03h reads 0x%08h", addr, value));
      apb_write(addr, 32'hFFFFFFFF, 1'b1);
    end
    apb_expect(AddrThresh, {16'd0, ThreshReset}, "THRESH after unmapped writes");
    apb_expect(AddrRbAddr, 32'd0, "RB_ADDR after unmapped writes");
    apb_unlock();

    // Read-back of the first two patches while the input is idle
    send_patches((patches < 2) ? patches : 2);
    wait (tx_patch == tx_patches);
    for (int p = 0; p < tx_patches; p++)
      for (int t = 0; t < 4; t++)
        for (int k = 0; k < 3; k++)
          check_readback(p, t, (k == 0) ? 0 : (k == 1) ? 511 : $urandom_range(510, 1));

    // Read-back of the previous patch while the next one streams in
    checked = 0;
    tx_patches = patches;
    for (int p = 2; p < patches; p++) begin
      wait ((tx_patch > p) || ((tx_patch == p) && (tx_beat >= 0)));
      rb_active_bank = 1'((p - 1) % 2);
      rb_active = 1'b1;
      if (tx_patch != p) begin
        rb_active = 1'b0;
        continue;
      end
      for (int t = 0; t < 4; t++) begin
        check_readback(p - 1, t, $urandom_range(511));
        checked++;
      end
      rb_active = 1'b0;
    end
    $display("read-backs during traffic %0d", checked);

    // Snapshot while NW and NE label the fourth patch
    if (patches > 3) begin
      wait ((tx_patch > 3) || ((tx_patch == 3) && (tx_beat >= patch_first[3] + 1500)));
      if (tx_patch == 3) begin
        apb_lock();
        apb_write(AddrSnap, 32'h1);
        apb_read(AddrSnapStatus, value);
        if ((value[1:0] !== 2'b11) || (value[11:8] !== 4'd0) || (value[31:12] !== 20'd0))
          fail($sformatf("SNAP_STATUS 0x%08h while NW and NE label a tile", value));
        apb_read(AddrPatches, value);
        if ((value < 32'(trailers_seen)) || (value > 32'(tx_patch + 1)))
          fail($sformatf("CNT_PATCHES %0d mid-traffic, with %0d patches out and %0d started", value,
                         trailers_seen, tx_patch + 1));
        apb_unlock();
      end else begin
        fail("could not take a snapshot during the fourth patch");
      end
    end
    wait_output(out_total);
    check_counters();
    apb_lock();
    apb_expect(AddrStatus, 32'd0, "STATUS");
    apb_unlock();
  endtask

  // An even then an odd number of THRESH writes, each followed by a core reset in mid-traffic
  // The reset lands on a pending access to a core resource: an RB_DATA_LO read or a SNAP
  task automatic core_reset(input bit pending_readback, input int replay);
    logic [31:0] value;
    bit error;
    bit still_pending;
    apb_lock();
    if (pending_readback)
      apb_write(AddrRbAddr, {20'd0, 2'd1, 1'b0, 9'd5});
    fork
      apb_access(!pending_readback, pending_readback ? AddrRbDataLo : AddrSnap, 32'h1, value, error);
      begin
        wait (apb_psel && apb_penable);
        #3.0;
        still_pending = !apb_pready;
        rst_n = 1'b0;
      end
    join
    if (!still_pending)
      fail($sformatf("the %s completed before the core reset could land on it",
                     pending_readback ? "RB_DATA_LO read" : "SNAP"));
    if (!error || (pending_readback && (value !== 32'd0)))
      fail($sformatf("%s pending across a core reset ended with PSLVERR %b data 0x%08h",
                     pending_readback ? "RB_DATA_LO read" : "SNAP", error, value));
    $display("core reset at cycle %0d after %0d THRESH writes, %0d output beats checked", cycle, thresh_writes,
             out_count);
    tx_enable = 1'b0;

    // Core resources refuse while the core is in reset
    repeat (4) @(posedge pclk);
    apb_read(AddrStatus, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h during a core reset", value));
    apb_write(AddrSnap, 32'h1, 1'b1);
    apb_read(AddrRbDataLo, value, 1'b1);
    clear_core_state();
    wait_cycles(10);

    // The replay is offered from the first cycle after the reset, so pix_ready alone holds it
    // back until the core has its configuration.
    send_patches(replay);
    #(period_ns * 0.4);
    rst_n = 1'b1;

    // Both accesses start before STATUS[0] can have fallen
    apb_write(AddrSnap, 32'h1, 1'b1);
    apb_expect(AddrThresh, {16'd0, thresh_shadow}, "THRESH after a core reset");
    wait_status(32'h1);
    apb_write(AddrSnap, 32'h1);
    apb_expect(AddrPatches, 32'd0, "CNT_PATCHES after a core reset");
    wait_status(32'h3);
    apb_unlock();
  endtask

  task automatic run_reset_core();
    logic [15:0] first;
    int lead_patches;
    first = patch_thr[0];
    if (first == ThreshReset) begin
      fail($sformatf("case %s starts at the reset threshold, so a core copy lost to the reset would go unseen",
                     case_name));
      return;
    end

    stall_slack = 4;

    // Two writes, the last one the case's first threshold
    apb_lock();
    write_thresh(first ^ 16'h0101);
    write_thresh(first);
    apb_unlock();
    lead_patches = 1;
    while ((lead_patches < patches) && (lead_patches < 2) && (patch_thr[lead_patches] == first))
      lead_patches++;
    send_patches(lead_patches);
    out_target = patch_out_end[patches - 1];
    wait ((tx_patch == lead_patches - 1) && (tx_beat >= patch_first[lead_patches - 1] + 700));
    if (thresh_writes % 2 != 0)
      fail("odd number of THRESH writes before the first core reset");
    core_reset(1'b1, (patches < 3) ? patches : 3);

    // Replay from the first patch with the threshold left in THRESH
    out_target = patch_out_end[tx_patches - 1];
    wait (tx_patch == tx_patches);

    // Odd count, last value the case's first threshold, then a reset while the replay is still
    // in flight and the first patch streams in again
    apb_lock();
    if (thresh_shadow != first)
      write_thresh(first);
    if (thresh_writes % 2 == 0)
      write_thresh(first);
    apb_unlock();
    tx_enable = 1'b0;
    tx_patch = 0;
    send_patches(1);
    wait ((tx_patch == 0) && (tx_beat >= 700));
    core_reset(1'b0, (patches < 2) ? patches : 2);
    wait_output(patch_out_end[tx_patches - 1]);
    check_counters();
    test_mode_core_pulse();
  endtask

  // In test mode rst_n reaches the core and both halves of the crossings without synchronizers, so
  // a pulse can fall between two pclk edges. The snapshot must keep its values over it. An odd
  // number of snapshots first leaves the snapshot acknowledge toggle at 1, which the pulse has to
  // clear on the pclk side as well.
  task automatic test_mode_core_pulse();
    int patches_seen;
    int records_out;
    patches_seen = trailers_seen;
    records_out = records_seen;
    tx_enable = 1'b0;
    apb_lock();
    if (snaps_since_reset % 2 == 0)
      apb_write(AddrSnap, 32'h1);
    test_mode = 1'b1;
    @(posedge clk);
    #(period_ns * 0.05);
    rst_n = 1'b0;
    #(period_ns * 0.15);
    rst_n = 1'b1;
    clear_core_state();
    repeat (4) @(posedge pclk);
    test_mode = 1'b0;
    apb_expect(AddrPatches, patches_seen, "CNT_PATCHES after a core reset pulse in test mode");
    apb_expect(AddrRecords, records_out, "CNT_RECORDS after a core reset pulse in test mode");
    wait_status(32'h1);
    apb_write(AddrSnap, 32'h1);
    apb_expect(AddrPatches, 32'd0, "CNT_PATCHES after a core reset pulse in test mode and a SNAP");
    apb_expect(AddrRecords, 32'd0, "CNT_RECORDS after a core reset pulse in test mode and a SNAP");
    apb_unlock();
  endtask

  // An ID read set up while prst_n is low waits across the release. The slave leaves reset on the
  // second pclk edge after prst_n rises and answers on the third, so PREADY is seen on the fourth
  // edge, or on the second in test mode.
  task automatic release_apb_reset(input int expected_edges);
    int edges;
    repeat (2) @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= AddrId;
    @(posedge pclk);
    apb_penable <= 1'b1;
    repeat (2) @(posedge pclk);
    #4.0;
    prst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge pclk);
      edges++;
    end while (!apb_pready && (edges < 20));
    if ((edges != expected_edges) || (apb_prdata !== IdValue) || (apb_pslverr !== 1'b0))
      fail($sformatf("ID read waiting across the APB reset release: PREADY on pclk edge %0d (expected %0d), data 0x%08h, PSLVERR %b",
                     edges, expected_edges, apb_prdata, apb_pslverr));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // APB reset while the core streams. Traffic and counters carry on, registers return to reset.
  task automatic run_reset_apb();
    int target;
    logic [31:0] value;
    realtime pulse_start;
    realtime pulse_length;
    realtime pulse_shortest;
    realtime pulse_longest;
    target = (patches > 3) ? 3 : patches - 1;
    send_patches(patches);
    out_target = out_total;
    wait ((tx_patch == target) && (tx_beat >= patch_first[target] + 700));
    rb_active_bank = 1'((target - 1) % 2);
    rb_active = 1'b1;
    apb_lock();

    // The reset lands on a pending RB_DATA_LO read, which the master abandons with it
    apb_write(AddrRbAddr, {20'd0, 2'd1, 1'((target - 1) % 2), 9'd9});
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= AddrRbDataLo;
    apb_pwrite <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    #3.0;
    if (apb_pready)
      fail("the RB_DATA_LO read completed before the APB reset could land on it");
    prst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
`ifdef BENCH_INTERNAL
    readbacks_abandoned++;
`endif
    $display("APB reset at cycle %0d during patch %0d", cycle, target);
    thresh_shadow = ThreshReset;
    release_apb_reset(4);
    apb_expect(AddrThresh, {16'd0, ThreshReset}, "THRESH after an APB reset");
    apb_expect(AddrPatches, 32'd0, "CNT_PATCHES after an APB reset");
    apb_expect(AddrRbAddr, 32'd0, "RB_ADDR after an APB reset");
    apb_expect(AddrId, IdValue, "ID after an APB reset");
    apb_unlock();

    // The next read-back must return its own word, not the abandoned one
    check_readback(target - 1, 2, 300);
    check_readback(target - 1, 1, 9);
    rb_active = 1'b0;
    wait_output(out_total);
    check_counters();

    // APB resets at every phase of a pending SNAP, each followed at once by a SNAP that must
    // complete normally with the core's counts. The pin rises 4 ns after the fifth pclk edge, so
    // every pulse lasts 85 to 103 ns, above the 80 ns that a reset pin must stay low.
    pulse_shortest = 1.0e9;
    pulse_longest = 0.0;
    apb_lock();
    for (int step = 0; step < 12; step++) begin
      @(posedge pclk);
      apb_psel <= 1'b1;
      apb_paddr <= AddrSnap;
      apb_pwrite <= 1'b1;
      apb_pwdata <= 32'h1;
      @(posedge pclk);
      apb_penable <= 1'b1;
      #(3.0 + 9.0 * step);
      if (apb_pready)
        fail($sformatf("the SNAP completed before APB reset %0d could land on it", step));
      prst_n = 1'b0;
      pulse_start = $realtime;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      repeat (5) @(posedge pclk);
      #4.0;
      prst_n = 1'b1;
      pulse_length = $realtime - pulse_start;
      if (pulse_length < pulse_shortest)
        pulse_shortest = pulse_length;
      if (pulse_length > pulse_longest)
        pulse_longest = pulse_length;
      apb_write(AddrSnap, 32'h1);
      apb_expect(AddrPatches, trailers_seen, "CNT_PATCHES after an APB reset under a SNAP");
      apb_expect(AddrRecords, records_seen, "CNT_RECORDS after an APB reset under a SNAP");
    end
    $display("APB reset pulses under a SNAP: %0.1f to %0.1f ns", pulse_shortest, pulse_longest);
    if (pulse_shortest < 80.0)
      fail($sformatf("APB reset pulse of %0.1f ns, below 80 ns", pulse_shortest));

    // Test mode takes prst_n straight from the pin
    test_mode = 1'b1;
    @(posedge pclk);
    #4.0;
    prst_n = 1'b0;
    release_apb_reset(2);
    repeat (4) @(posedge pclk);
    test_mode = 1'b0;
    apb_expect(AddrId, IdValue, "ID after test mode");

    // A test-mode pulse between two pclk edges, after an odd number of snapshots has left the
    // snapshot acknowledge toggle at 1. The core side clears the toggle at once, and no pclk edge
    // falls in the pulse, so a synchronizer stage that kept its 1 would pass a stale acknowledge
    // and reload the cleared snapshot with the core's last one.
    if (snaps_since_reset % 2 == 0)
      apb_write(AddrSnap, 32'h1);
    apb_expect(AddrPatches, trailers_seen, "CNT_PATCHES before a short APB reset in test mode");
    test_mode = 1'b1;
    @(posedge pclk);
    #4.0;
    prst_n = 1'b0;
    #3.0;
    prst_n = 1'b1;
    repeat (6) @(posedge pclk);
    test_mode = 1'b0;
    apb_expect(AddrPatches, 32'd0, "CNT_PATCHES after a short APB reset in test mode");
    apb_expect(AddrRecords, 32'd0, "CNT_RECORDS after a short APB reset in test mode");
    apb_write(AddrSnap, 32'h1);
    apb_expect(AddrPatches, trailers_seen, "CNT_PATCHES after a short APB reset in test mode and a SNAP");
    apb_expect(AddrRecords, records_seen, "CNT_RECORDS after a short APB reset in test mode and a SNAP");
    apb_unlock();
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pace=%d", pace_cycles));
    void'($urandom(seed));

    case (test_name)
      "basic":            case_name = "basic";
      "workload":         case_name = "workload";
      "seams":            case_name = "seams";
      "threshold":        case_name = "threshold";
      "thresh_boundary":  case_name = "thresh_held";
      "framing":          case_name = "framing";
      "wrap":             case_name = "wrap";
      "backpressure":     case_name = "dense";
      "cluster_overflow": case_name = "cluster_overflow";
      "reset_core":       case_name = "reset";
      "reset_apb":        case_name = "threshold";
      "apb":              case_name = "basic";
      "throttle":         case_name = "seams";
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    load_case();
    $display("test %s case %s: %0d patches, %0d beats in, %0d beats out", test_name, case_name, patches,
             in_total, out_total);

    if (test_name == "throttle") begin
      pixel_gaps = 1'b1;
      random_rec_ready = 1'b1;
    end

    watchdog_limit = 64'(patches) * 12000 + 60000;
    fork
      begin
        wait (cycle > watchdog_limit);
        $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
        $finish;
      end
    join_none

    start_block();
    last_activity = cycle;
    out_target = out_total;

    case (test_name)
      "workload":        run_workload();
      "backpressure":    run_backpressure();
      "seams":           run_seams();
      "threshold":       run_threshold();
      "thresh_boundary": run_thresh_boundary();
      "reset_core":      run_reset_core();
      "reset_apb":       run_reset_apb();
      "apb":             run_apb();
      default:           run_case();
    endcase

    traffic_done = 1'b1;
    if (errors == 0) begin
      $display("%s: %0d cycles", test_name, cycle);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule

`ifdef BENCH_INTERNAL
// Access counter at the pins of one SRAM macro, bound into the kit's model so that it finds every
// macro in the RTL and in a netlist alike
module region_extractor_sram_monitor #(
  parameter int KIND = 0
) (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN
);

  always @(posedge A_CLK) begin
    if (region_extractor_tb.rst_n && A_MEN) begin
      case (KIND)
        0: if (A_WEN) region_extractor_tb.pixel_writes++; else region_extractor_tb.pixel_reads++;
        1: region_extractor_tb.feature_accesses++;
        default: if (A_WEN) region_extractor_tb.parent_writes++; else region_extractor_tb.parent_reads++;
      endcase
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist region_extractor_sram_monitor #(.KIND(0)) u_access_monitor (.A_CLK, .A_MEN, .A_WEN);
bind RM_IHPSG13_1P_256x64_c2_bm_bist region_extractor_sram_monitor #(.KIND(1)) u_access_monitor (.A_CLK, .A_MEN, .A_WEN);
bind RM_IHPSG13_1P_1024x16_c2_bm_bist region_extractor_sram_monitor #(.KIND(2)) u_access_monitor (.A_CLK, .A_MEN, .A_WEN);
`endif
