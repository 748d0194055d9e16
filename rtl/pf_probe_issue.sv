// Back-probe queue and output register of one core.
module pf_probe_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        probe_valid,
  input  logic        probe_hit,
  input  logic        probe_perr,
  input  logic        probe_inflight,
  input  logic [37:0] probe_addr,

  output logic        bp_valid,
  input  logic        bp_ready,
  output logic [37:0] bp_addr,
  output logic        bp_perr,

  output logic [3:0]  space            // free places, queue and output register
);

  localparam int DEPTH = 8;

  // ARRIVAL REGISTER
  logic        arrive_valid;
  logic [37:0] arrive_addr;
  logic        arrive_perr;

  // QUEUE
  logic [37:0]      entry_addr_n [DEPTH];
  logic [DEPTH-1:0] entry_perr_n;
  logic [37:0]      bp_addr_n;
  logic             bp_perr_n;
  logic [DEPTH-1:0] write_ptr;     // one-hot
  logic [DEPTH-1:0] read_ptr;      // one-hot
  logic [3:0]       count;

  logic        out_free;
  logic        queue_empty;
  logic        pop;
  logic        push;
  logic        load_arrival;
  logic [37:0] head_addr;
  logic        head_perr;
  logic [3:0]  count_next;
  logic        bp_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= probe_valid && (probe_hit || probe_perr) && !probe_inflight;
    end
    arrive_addr <= probe_addr;
    arrive_perr <= probe_perr;
  end

  // HEAD SELECT
  // The entries and the output register hold the complement, so that each
  // register takes the inverted output of the scan flop before it without
  // an inverter.
  always_comb begin
    head_addr = '0;
    head_perr = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_addr = head_addr | (~entry_addr_n[i] & {38{read_ptr[i]}});
      head_perr = head_perr | (~entry_perr_n[i] & read_ptr[i]);
    end
  end

  // An arrival goes straight to the output register only when the queue is
  // empty, so back-probes of the core keep lookup order.
  assign out_free = !bp_valid || bp_ready;
  assign queue_empty = count == 4'd0;
  assign pop = out_free && !queue_empty;
  assign load_arrival = out_free && queue_empty && arrive_valid;
  assign push = arrive_valid && !load_arrival;
  assign count_next = count + 4'(push) - 4'(pop);
  assign bp_valid_next = out_free ? (pop || load_arrival) : 1'b1;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bp_valid <= 1'b0;
    end else begin
      bp_valid <= bp_valid_next;
    end
    if (out_free && (!queue_empty || arrive_valid)) begin
      bp_addr_n <= queue_empty ? ~arrive_addr : ~head_addr;
      bp_perr_n <= queue_empty ? ~arrive_perr : ~head_perr;
    end
  end

  assign bp_addr = ~bp_addr_n;
  assign bp_perr = ~bp_perr_n;

  // QUEUE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= DEPTH'(1);
      read_ptr <= DEPTH'(1);
      count <= '0;
      space <= 4'(DEPTH + 1);
    end else begin
      if (push) begin
        write_ptr <= {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
      end
      if (pop) begin
        read_ptr <= {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
      end
      count <= count_next;
      space <= 4'(DEPTH + 1) - count_next - 4'(bp_valid_next);
    end
  end

  // The arrival is written at the write pointer whether or not it also goes
  // to the output register; the pointer moves only on a push. This keeps
  // bp_ready off the entry enables.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    pf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (arrive_valid && write_ptr[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [37:0] addr_n;
    logic        perr_n;

    always_ff @(posedge entry_clk) begin
      addr_n <= ~arrive_addr;
      perr_n <= ~arrive_perr;
    end

    assign entry_addr_n[i] = addr_n;
    assign entry_perr_n[i] = perr_n;
  end

endmodule
