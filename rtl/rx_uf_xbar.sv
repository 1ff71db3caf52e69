// Request crossbar from the four tiles and the seam unit to the two bank engines
module rx_uf_xbar (
  input  logic        clk,
  input  logic        rst_n,

  // Request ports 0 to 3 (tiles) and 4 (seam), heads of their queues
  input  logic [4:0]  port_valid,
  output logic [4:0]  port_pop,
  input  logic [4:0]  port_end,
  input  logic [4:0]  port_cluster,
  input  logic [4:0]  port_bank,
  input  logic [49:0] port_a,
  input  logic [49:0] port_b,

  // Hold release
  input  logic [1:0]  flat_done,

  // Bank engines
  output logic [1:0]  req_valid,
  input  logic [1:0]  req_ready,
  output logic [1:0]  req_end,
  output logic [1:0]  req_cluster,
  output logic [5:0]  req_port,
  output logic [19:0] req_a,
  output logic [19:0] req_b
);

  logic [4:0] held [2];
  logic [2:0] pointer [2];
  logic [4:0] eligible [2];
  logic [1:0] grant_valid;
  logic [2:0] grant_port [2];
  logic [1:0] load;
  logic [2:0] candidate;

  // Eligible ports per bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int p = 0; p < 5; p++) begin
        eligible[bank][p] = port_valid[p] && (port_bank[p] == bank[0]) && !held[bank][p];
      end
    end
  end

  // Round robin from the port after the last grant
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      load[bank]        = !req_valid[bank] || req_ready[bank];
      grant_valid[bank] = 1'b0;
      grant_port[bank]  = 3'd0;
      for (int i = 0; i < 5; i++) begin
        candidate = ({1'b0, pointer[bank]} + 4'(i) >= 4'd5) ? 3'({1'b0, pointer[bank]} + 4'(i) - 4'd5) : pointer[bank] + 3'(i);
        if (!grant_valid[bank] && eligible[bank][candidate]) begin
          grant_valid[bank] = load[bank];
          grant_port[bank]  = candidate;
        end
      end
    end
  end

  always_comb begin
    port_pop = 5'd0;
    for (int bank = 0; bank < 2; bank++) begin
      if (grant_valid[bank]) begin
        port_pop[grant_port[bank]] = 1'b1;
      end
    end
  end

  // Output registers, holds and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid   <= 2'b00;
      req_end     <= 2'b00;
      req_cluster <= 2'b00;
      req_port    <= 6'd0;
      req_a       <= 20'd0;
      req_b       <= 20'd0;
      for (int bank = 0; bank < 2; bank++) begin
        held[bank]    <= 5'd0;
        pointer[bank] <= 3'd0;
      end
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (load[bank]) begin
          req_valid[bank] <= grant_valid[bank];
        end
        if (grant_valid[bank]) begin
          req_end[bank]            <= port_end[grant_port[bank]];
          req_cluster[bank]        <= port_cluster[grant_port[bank]];
          req_port[3*bank +: 3]    <= grant_port[bank];
          req_a[10*bank +: 10]     <= port_a[10*grant_port[bank] +: 10];
          req_b[10*bank +: 10]     <= port_b[10*grant_port[bank] +: 10];
          pointer[bank]            <= (grant_port[bank] == 3'd4) ? 3'd0 : grant_port[bank] + 3'd1;
        end
        if (flat_done[bank]) begin
          held[bank] <= 5'd0;
        end else if (grant_valid[bank] && port_end[grant_port[bank]]) begin
          held[bank][grant_port[bank]] <= 1'b1;
        end
      end
    end
  end

endmodule
