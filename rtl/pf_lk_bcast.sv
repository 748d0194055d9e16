// Broadcast register of the granted lookup, one depth to every partition.
module pf_lk_bcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_valid,
  input  logic [37:0] issue_addr,
  output logic [7:0]  lk_valid,
  output logic [37:0] lk_addr [8],
  output logic        lookup_event
);

  logic        valid;
  logic [37:0] addr;

  // The address is loaded every cycle, because the partitions read it only
  // with lk_valid and an enable would cost a multiplexer a bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= issue_valid;
    end
    addr <= issue_addr;
  end

  assign lk_valid = {8{valid}};
  assign lookup_event = valid;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lk_addr[k] = addr;
    end
  end

endmodule
