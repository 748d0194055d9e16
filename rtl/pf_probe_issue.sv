// Back-probe queue and output register of one core.
module pf_probe_issue (
  input  logic        clk,
  input  logic        rst_n,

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
  logic [37:0]      entry_addr [DEPTH];
  logic [DEPTH-1:0] entry_perr;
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
  always_comb begin
    head_addr = '0;
    head_perr = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_addr = head_addr | (entry_addr[i] & {38{read_ptr[i]}});
      head_perr = head_perr | (entry_perr[i] & read_ptr[i]);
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
    if (pop) begin
      bp_addr <= head_addr;
      bp_perr <= head_perr;
    end else if (load_arrival) begin
      bp_addr <= arrive_addr;
      bp_perr <= arrive_perr;
    end
  end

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

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_ptr[i]) begin
        entry_addr[i] <= arrive_addr;
        entry_perr[i] <= arrive_perr;
      end
    end
  end

endmodule
