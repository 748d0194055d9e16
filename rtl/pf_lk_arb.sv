// Lookup arbiter: slice input buffers and a round robin over the slices.
module pf_lk_arb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  lk_valid,
  output logic [7:0]  lk_ready,
  input  logic [37:0] lk_addr [8],
  input  logic [7:0]  lk_id [8],
  input  logic [2:0]  lk_src [8],

  input  logic [7:0]  init_busy,
  input  logic [7:0]  lk_hold,
  input  logic [3:0]  probe_space [8],

  output logic        issue_valid,
  output logic [37:0] issue_addr,
  output logic [7:0]  issue_id,
  output logic [2:0]  issue_src,
  output logic [2:0]  issue_slice
);

  // SLICE BUFFERS
  logic [7:0]  head_valid;
  logic [37:0] head_addr [8];
  logic [7:0]  head_id [8];
  logic [2:0]  head_src [8];
  logic [7:0]  spare_valid;

  // ISSUE CONDITIONS
  logic       busy;
  logic [1:0] hold_gap;
  logic [3:0] space [8];
  logic [5:0] issue_history;
  logic [2:0] in_flight;
  logic       space_ok;
  logic       run;

  // ROUND ROBIN
  logic [7:0] last_grant;
  logic [7:0] request;
  logic [7:0] masked;
  logic [7:0] grant;
  logic [7:0] accept;
  logic [7:0] advance;
  logic [7:0] spare_next;

  // A lookup issued at an edge reaches the queues' space report six edges
  // later, so the last six issues are counted against the reported space.
  always_comb begin
    space_ok = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (space[k] <= {1'b0, in_flight}) begin
        space_ok = 1'b0;
      end
    end
  end

  // A hold empties two broadcast cycles. Requests raised before the gap has
  // reached the banks come in up to the cycle after it and share it.
  assign run = !busy && hold_gap <= 2'd1 && space_ok;

  // Lowest requester above the last grant, else the lowest requester
  assign request = head_valid & {8{run}};
  assign masked = request & ~((last_grant << 1) - 8'd1);

  always_comb begin
    if (masked != 8'd0) begin
      grant = masked & (~masked + 8'd1);
    end else begin
      grant = request & (~request + 8'd1);
    end
  end

  assign accept = lk_valid & lk_ready;
  assign advance = grant | ~head_valid;
  assign spare_next = (advance & spare_valid & accept) | (~advance & (spare_valid | accept));

  // ISSUE
  always_comb begin
    issue_addr = '0;
    issue_id = '0;
    issue_src = '0;
    issue_slice = '0;
    for (int j = 0; j < 8; j++) begin
      issue_addr = issue_addr | (head_addr[j] & {38{grant[j]}});
      issue_id = issue_id | (head_id[j] & {8{grant[j]}});
      issue_src = issue_src | (head_src[j] & {3{grant[j]}});
      issue_slice = issue_slice | (3'(j) & {3{grant[j]}});
    end
  end

  assign issue_valid = grant != 8'd0;

  // BUFFER UPDATE
  // The head moves up from the spare, or takes the new lookup when the
  // spare is empty. Ready is registered, so it falls once both entries hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      spare_valid <= '0;
      lk_ready <= '0;
    end else begin
      head_valid <= (head_valid & ~advance) | (advance & (spare_valid | accept));
      spare_valid <= spare_next;
      lk_ready <= {8{!busy}} & ~spare_next;
    end
  end

  // The entries are clock gated by their enables.
  for (genvar j = 0; j < 8; j++) begin : g_buffer
    logic head_clk;
    logic spare_clk;

    pf_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (advance[j]),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    pf_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (accept[j]),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    logic [37:0] head_address;
    logic [7:0]  head_lookup_id;
    logic [2:0]  head_source;
    logic [37:0] spare_address;
    logic [7:0]  spare_lookup_id;
    logic [2:0]  spare_source;

    always_ff @(posedge head_clk) begin
      head_address <= spare_valid[j] ? spare_address : lk_addr[j];
      head_lookup_id <= spare_valid[j] ? spare_lookup_id : lk_id[j];
      head_source <= spare_valid[j] ? spare_source : lk_src[j];
    end

    always_ff @(posedge spare_clk) begin
      spare_address <= lk_addr[j];
      spare_lookup_id <= lk_id[j];
      spare_source <= lk_src[j];
    end

    assign head_addr[j] = head_address;
    assign head_id[j] = head_lookup_id;
    assign head_src[j] = head_source;
  end

  // ISSUE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 8'd1;
      busy <= 1'b1;
      hold_gap <= 2'd0;
      issue_history <= '0;
      in_flight <= '0;
    end else begin
      if (issue_valid) begin
        last_grant <= grant;
      end
      busy <= init_busy != 8'd0;
      if (lk_hold != 8'd0 && hold_gap == 2'd0) begin
        hold_gap <= 2'd3;
      end else if (hold_gap != 2'd0) begin
        hold_gap <= hold_gap - 2'd1;
      end
      issue_history <= {issue_history[4:0], issue_valid};
      in_flight <= in_flight + 3'(issue_valid) - 3'(issue_history[5]);
    end
  end

  always_ff @(posedge clk) begin
    space <= probe_space;
  end

endmodule
