// Flip-flop synchronizer, two stages unless set otherwise
module rx_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic              meta;
  logic [STAGES-1:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta  <= 1'b0;
      stage <= '0;
    end else begin
      meta <= d;
      for (int i = STAGES - 1; i > 1; i--) begin
        stage[i] <= stage[i-1];
      end
      stage[1] <= meta;
    end
  end

  assign q = stage[STAGES-1];

endmodule
