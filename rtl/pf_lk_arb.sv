// Lookup arbiter: one slice port ready at a time, round robin over the slices.
module pf_lk_arb (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  lk_valid,
  output logic [7:0]  lk_ready,
  input  logic [37:0] lk_addr [8],
  input  logic [7:0]  lk_id [8],

  input  logic [7:0]  init_busy,
  input  logic [7:0]  lk_hold,
  input  logic [3:0]  probe_space [8],

  output logic        issue_valid,     // slice input register, loaded at E0
  output logic [37:0] issue_addr,
  output logic [7:0]  issue_id,
  output logic [2:0]  issue_slice
);

  // ISSUE CONDITIONS
  logic       busy;
  logic [1:0] hold_gap;
  logic [5:0] accept_history;
  logic [2:0] accepted_recently;
  logic [2:0] in_flight;
  logic       space_ok;
  logic       run;

  // ROUND ROBIN
  logic [7:0] last_grant;
  logic [7:0] request;
  logic [7:0] masked;
  logic [7:0] grant;
  logic       accept;

  // Ready is registered, so a lookup accepted at edge x+1 was granted its
  // ready at edge x. It is broadcast at x+2 and reaches the probe queues'
  // space report at x+8. Against the report seen before edge x stand the
  // lookups accepted at the six edges before x, the one that the current
  // ready may bring at x, and the new one.
  assign in_flight = accepted_recently + 3'(lk_ready != 8'd0);

  always_comb begin
    space_ok = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (probe_space[k] <= {1'b0, in_flight}) begin
        space_ok = 1'b0;
      end
    end
  end

  assign run = !busy && hold_gap == 2'd0 && space_ok;

  // Lowest requester above the last grant, else the lowest requester. A
  // slice that is being accepted stays a requester, so a slice alone is
  // granted on consecutive edges.
  assign request = lk_valid & {8{run}};
  assign masked = request & ~((last_grant << 1) - 8'd1);

  always_comb begin
    if (masked != 8'd0) begin
      grant = masked & (~masked + 8'd1);
    end else begin
      grant = request & (~request + 8'd1);
    end
  end

  assign accept = (lk_valid & lk_ready) != 8'd0;

  // GRANT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_ready <= '0;
      last_grant <= 8'd1;
      busy <= 1'b1;
      hold_gap <= 2'd0;
      accept_history <= '0;
      accepted_recently <= '0;
    end else begin
      lk_ready <= grant;
      if (grant != 8'd0) begin
        last_grant <= grant;
      end
      busy <= init_busy != 8'd0;
      if (lk_hold != 8'd0) begin
        hold_gap <= 2'd2;
      end else if (hold_gap != 2'd0) begin
        hold_gap <= hold_gap - 2'd1;
      end
      accept_history <= {accept_history[4:0], accept};
      accepted_recently <= accepted_recently + 3'(accept) - 3'(accept_history[5]);
    end
  end

  // SLICE INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= accept;
    end
  end

  // Loaded on every cycle, since the address and id are read only with
  // issue_valid.
  always_ff @(posedge clk) begin
    logic [37:0] addr;
    logic [7:0]  id;
    logic [2:0]  slice;
    addr = '0;
    id = '0;
    slice = '0;
    for (int j = 0; j < 8; j++) begin
      addr = addr | (lk_addr[j] & {38{lk_ready[j]}});
      id = id | (lk_id[j] & {8{lk_ready[j]}});
      slice = slice | (3'(j) & {3{lk_ready[j]}});
    end
    issue_addr <= addr;
    issue_id <= id;
    issue_slice <= slice;
  end

endmodule
