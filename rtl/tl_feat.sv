// Feature table of the tile labeler, 256 records of 128 bits in two single-port macros.
// An update reads its record in the second cycle of a step, registers the macro output, adds
// the block in the next second cycle and writes in the first cycle after, so reads and writes
// alternate. The read of the next update comes before that write, so the adder takes the last
// written result instead of the macro output when the labels match. Read slots that labeling
// leaves free go to the flush, and a flush that finds none stalls labeling for one step.
module tl_feat (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phase,

  // update request from the labeler
  input  logic         rq_valid,
  input  logic         rq_new,
  input  logic [7:0]   rq_label,
  input  logic [3:0]   rq_fg,
  input  logic [4:0]   rq_row,
  input  logic [4:0]   rq_col,
  input  logic [2:0]   rq_area,
  input  logic [7:0]   rq_sum_x,
  input  logic [7:0]   rq_sum_y,
  input  logic [9:0]   rq_sum_mag,
  input  logic [7:0]   rq_peak,

  // flush reads
  input  logic         fr_req,
  input  logic [7:0]   fr_label,
  output logic         fr_grant,
  output logic         fr_valid,
  output logic [100:0] fr_data,
  output logic         flush_wait
);

  // macro port registers
  logic         mem_en;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic [63:0]  rdata_lo;
  logic [63:0]  rdata_hi;

  sram_256x64 u_feat_lo (
    .clk   (clk),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[63:0]),
    .rdata (rdata_lo)
  );

  sram_256x64 u_feat_hi (
    .clk   (clk),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[127:64]),
    .rdata (rdata_hi)
  );

  // macro output, registered before any logic
  logic [100:0] dout;

  always_ff @(posedge clk) begin
    dout <= {rdata_hi[36:0], rdata_lo};
  end

  assign fr_data = dout;

  // read slot
  logic label_read;

  assign label_read = rq_valid && !rq_new;
  assign fr_grant = !phase && !label_read && fr_req;
  assign flush_wait = !phase && label_read && fr_req;

  // update in the add stage
  logic       up_valid;
  logic       up_new;
  logic [7:0] up_label;
  logic [3:0] up_fg;
  logic [4:0] up_row;
  logic [4:0] up_col;
  logic [2:0] up_area;
  logic [7:0] up_sum_x;
  logic [7:0] up_sum_y;
  logic [9:0] up_sum_mag;
  logic [7:0] up_peak;
  logic       forward;

  // last result written
  logic         result_valid;
  logic [7:0]   result_label;
  logic [100:0] result;

  // flush read pipeline
  logic [2:0] flush_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= 8'd0;
      forward <= 1'b0;
      flush_pipe <= 3'd0;
    end else begin
      flush_pipe <= {flush_pipe[1:0], fr_grant};
      if (!phase) begin
        mem_we <= 1'b0;
        mem_en <= label_read || fr_req;
        mem_addr <= label_read ? rq_label : fr_label;
        forward <= result_valid && (result_label == up_label);
      end else begin
        mem_we <= up_valid;
        mem_en <= up_valid;
        mem_addr <= up_label;
      end
    end
  end

  assign fr_valid = flush_pipe[2];

  // update pipeline, loaded at the end of each step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
      up_new <= 1'b0;
      up_label <= 8'd0;
      up_fg <= 4'd0;
      up_row <= 5'd0;
      up_col <= 5'd0;
      up_area <= 3'd0;
      up_sum_x <= 8'd0;
      up_sum_y <= 8'd0;
      up_sum_mag <= 10'd0;
      up_peak <= 8'd0;
    end else if (phase) begin
      up_valid <= rq_valid;
      up_new <= rq_new;
      up_label <= rq_label;
      up_fg <= rq_fg;
      up_row <= rq_row;
      up_col <= rq_col;
      up_area <= rq_area;
      up_sum_x <= rq_sum_x;
      up_sum_y <= rq_sum_y;
      up_sum_mag <= rq_sum_mag;
      up_peak <= rq_peak;
    end
  end

  // block bounding box
  logic [5:0] block_xmin;
  logic [5:0] block_xmax;
  logic [5:0] block_ymin;
  logic [5:0] block_ymax;

  assign block_xmin = {up_col, !(up_fg[0] || up_fg[2])};
  assign block_xmax = {up_col, up_fg[1] || up_fg[3]};
  assign block_ymin = {up_row, !(up_fg[0] || up_fg[1])};
  assign block_ymax = {up_row, up_fg[2] || up_fg[3]};

  // add stage
  logic [100:0] base;
  logic [12:0]  base_area;
  logic [17:0]  base_sum_x;
  logic [17:0]  base_sum_y;
  logic [5:0]   base_xmin;
  logic [5:0]   base_xmax;
  logic [5:0]   base_ymin;
  logic [5:0]   base_ymax;
  logic [19:0]  base_sum_mag;
  logic [7:0]   base_peak;
  logic [100:0] sum;

  assign base = forward ? result : dout;
  assign base_area = base[12:0];
  assign base_sum_x = base[30:13];
  assign base_sum_y = base[48:31];
  assign base_xmin = base[54:49];
  assign base_xmax = base[60:55];
  assign base_ymin = base[66:61];
  assign base_ymax = base[72:67];
  assign base_sum_mag = base[92:73];
  assign base_peak = base[100:93];

  always_comb begin
    if (up_new) begin
      sum[12:0] = {10'd0, up_area};
      sum[30:13] = {10'd0, up_sum_x};
      sum[48:31] = {10'd0, up_sum_y};
      sum[54:49] = block_xmin;
      sum[60:55] = block_xmax;
      sum[66:61] = block_ymin;
      sum[72:67] = block_ymax;
      sum[92:73] = {10'd0, up_sum_mag};
      sum[100:93] = up_peak;
    end else begin
      sum[12:0] = base_area + {10'd0, up_area};
      sum[30:13] = base_sum_x + {10'd0, up_sum_x};
      sum[48:31] = base_sum_y + {10'd0, up_sum_y};
      sum[54:49] = (block_xmin < base_xmin) ? block_xmin : base_xmin;
      sum[60:55] = (block_xmax > base_xmax) ? block_xmax : base_xmax;
      sum[66:61] = (block_ymin < base_ymin) ? block_ymin : base_ymin;
      sum[72:67] = (block_ymax > base_ymax) ? block_ymax : base_ymax;
      sum[92:73] = base_sum_mag + {10'd0, up_sum_mag};
      sum[100:93] = (up_peak > base_peak) ? up_peak : base_peak;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_label <= 8'd0;
    end else if (phase && up_valid) begin
      result_valid <= 1'b1;
      result_label <= up_label;
    end
  end

  // wide data, written before it is used
  always_ff @(posedge clk) begin
    if (phase && up_valid) begin
      result <= sum;
    end
  end

  assign mem_wdata = {27'd0, result};

endmodule
