// Union-find request queue of the tile labeler
module tl_eqq (
  input  logic       clk,
  input  logic       rst_n,

  // pushes, slot 1 only together with slot 0
  input  logic [1:0] push_valid,
  input  logic       push_end,
  input  logic       push_cluster,
  input  logic       push_bank,
  input  logic [7:0] push_a0,
  input  logic [7:0] push_b0,
  input  logic [7:0] push_a1,
  input  logic [7:0] push_b1,
  output logic       room_next,

  // request channel
  input  logic       eq_ready,
  output logic       eq_valid,
  output logic       eq_end,
  output logic       eq_cluster,
  output logic       eq_bank,
  output logic [7:0] eq_a,
  output logic [7:0] eq_b
);

  localparam int DEPTH = rx_pkg::UF_QUEUE_DEPTH;
  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  // entry: bank, end, cluster, a, b
  logic [18:0]   entry [DEPTH];
  logic [PW-1:0] wr_ptr;
  logic [PW-1:0] wr_next;
  logic [PW-1:0] rd_ptr;
  logic [CW-1:0] count;
  logic          ready_q;
  logic          pop;
  logic [CW-1:0] pushed;
  logic [CW-1:0] count_next;

  assign wr_next = (wr_ptr == PW'(DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
  assign pop = ready_q && (count != '0);
  assign pushed = CW'(push_valid[0]) + CW'(push_valid[1]);
  assign count_next = count + pushed - CW'(pop);
  assign room_next = (count_next <= CW'(DEPTH - 2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= 19'd0;
      end
    end else begin
      if (push_valid[0]) begin
        entry[wr_ptr] <= {push_bank, push_end, push_cluster, push_a0, push_b0};
      end
      if (push_valid[1]) begin
        entry[wr_next] <= {push_bank, 2'b00, push_a1, push_b1};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      ready_q <= 1'b0;
    end else begin
      ready_q <= eq_ready;
      if (push_valid[1]) begin
        wr_ptr <= (wr_next == PW'(DEPTH - 1)) ? '0 : wr_next + 1'b1;
      end else if (push_valid[0]) begin
        wr_ptr <= wr_next;
      end
      if (pop) begin
        rd_ptr <= (rd_ptr == PW'(DEPTH - 1)) ? '0 : rd_ptr + 1'b1;
      end
      count <= count_next;
    end
  end

  // output register, one beat per cycle while ready was seen two cycles back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      eq_bank <= 1'b0;
      eq_end <= 1'b0;
      eq_cluster <= 1'b0;
      eq_a <= 8'd0;
      eq_b <= 8'd0;
    end else begin
      eq_valid <= pop;
      if (pop) begin
        {eq_bank, eq_end, eq_cluster, eq_a, eq_b} <= entry[rd_ptr];
      end
    end
  end

endmodule
