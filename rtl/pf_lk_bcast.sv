// Broadcast register of the granted lookup, one depth to every partition.
module pf_lk_bcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_valid,
  input  logic [37:0] issue_addr,
  input  logic [2:0]  issue_src,
  output logic [7:0]  lk_valid,
  output logic [37:0] lk_addr [8],
  output logic [7:0]  lk_own,
  output logic        lookup_event
);

  logic        valid;
  logic [37:0] addr;
  logic [2:0]  src;

  // The address and requester are loaded every cycle, because the
  // partitions read them only with lk_valid and an enable would cost a
  // multiplexer a bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= issue_valid;
    end
    addr <= issue_addr;
    src <= issue_src;
  end

  // The requester travels as three bits like the address and is decoded
  // after the register, so that placement can put each partition's decoder
  // beside that partition's pins.
  assign lk_own = 8'd1 << src;

  assign lk_valid = {8{valid}};
  assign lookup_event = valid;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lk_addr[k] = addr;
    end
  end

endmodule
