// Schedule events of the top, written for scripts/schedule.py
module region_extractor_schedule_probe;

  int file;
  int beats = 0;
  int patch = 0;
  bit record_start = 1'b1;

  initial begin
    string path;
    if (!$value$plusargs("events=%s", path))
      path = "events.txt";
    file = $fopen(path, "w");
  end

  always @(posedge region_extractor_tb.clk) begin
    if (region_extractor_tb.rst_n) begin
      if (region_extractor_tb.pix_valid && region_extractor_tb.pix_ready) begin
        if (beats == region_extractor_tb.patch_first[patch]) begin
          $fwrite(file, "first %0d %0d\n", patch, region_extractor_tb.cycle);
          patch++;
        end
        beats++;
      end

      // Parent banks
      if (region_extractor_tb.dut.u_union_find.u_engine0.accept_merge)
        $fwrite(file, "merge 0 %0d\n", region_extractor_tb.cycle);
      if (region_extractor_tb.dut.u_union_find.u_engine1.accept_merge)
        $fwrite(file, "merge 1 %0d\n", region_extractor_tb.cycle);
      if (region_extractor_tb.dut.u_union_find.u_engine0.flat_start)
        $fwrite(file, "flat_start 0 %0d\n", region_extractor_tb.cycle);
      if (region_extractor_tb.dut.u_union_find.u_engine1.flat_start)
        $fwrite(file, "flat_start 1 %0d\n", region_extractor_tb.cycle);
      if (region_extractor_tb.dut.u_union_find.u_engine0.flat_finish)
        $fwrite(file, "flat_end 0 %0d\n", region_extractor_tb.cycle);
      if (region_extractor_tb.dut.u_union_find.u_engine1.flat_finish)
        $fwrite(file, "flat_end 1 %0d\n", region_extractor_tb.cycle);
      if (region_extractor_tb.dut.u_union_find.u_engine0.lookup_accept)
        $fwrite(file, "lookup 0 %0d\n", region_extractor_tb.cycle);
      if (region_extractor_tb.dut.u_union_find.u_engine1.lookup_accept)
        $fwrite(file, "lookup 1 %0d\n", region_extractor_tb.cycle);

      // Flushes and records
      if (|region_extractor_tb.dut.u_reducer.fl_req)
        $fwrite(file, "flush_req %0d\n", region_extractor_tb.cycle);
      for (int t = 0; t < 4; t++)
        if (region_extractor_tb.dut.u_reducer.fl_valid[t] && region_extractor_tb.dut.u_reducer.fl_last[t])
          $fwrite(file, "flush_last %0d %0d\n", t, region_extractor_tb.cycle);
      if (region_extractor_tb.rec_valid && region_extractor_tb.rec_ready) begin
        if (record_start)
          $fwrite(file, "rec_first %0d\n", region_extractor_tb.cycle);
        if (region_extractor_tb.rec_last)
          $fwrite(file, "rec_last %0d\n", region_extractor_tb.cycle);
        record_start = region_extractor_tb.rec_last;
      end
    end
  end

endmodule

bind region_extractor_tb region_extractor_schedule_probe u_schedule_probe ();
