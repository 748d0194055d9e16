// Victim intake: port registers, ready, entry allocation and beat pairing.
module pf_vic_intake (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         init_done_next,

  input  logic         vic_valid,
  output logic         vic_ready,
  input  logic [37:0]  vic_addr,
  input  logic         vic_dirty,
  input  logic [127:0] vic_data,

  input  logic         free_any,
  input  logic [4:0]   free_entry,

  output logic         alloc_valid,
  output logic [4:0]   alloc_entry,
  output logic [37:0]  alloc_addr,
  output logic         alloc_dirty,

  output logic         word_valid,
  output logic         word_index,
  output logic [255:0] word_data,
  output logic [4:0]   word_entry,
  output logic [37:0]  word_addr,
  output logic [7:0]   word_slice,       // one-hot home slice of the line
  output logic         word_dirty,
  output logic         line_tail,

  output logic         victim_waiting,
  output logic         evt_victim
);

  // PORT REGISTERS
  logic         valid_q;
  logic [37:0]  addr_q;
  logic         dirty_q;
  logic [127:0] data_q;

  always_ff @(posedge clk) begin
    valid_q <= vic_valid;
    addr_q <= vic_addr;
    dirty_q <= vic_dirty;
    data_q <= vic_data;
  end

  // ACCEPTANCE
  logic       ready_shown;   // ready as the core saw it at the sampling edge
  logic [1:0] beat;
  logic [1:0] beat_next;
  logic       accept;
  logic       transfer;
  logic       open_if_transfer;
  logic       open_if_idle;
  logic       ready_next;

  assign accept = valid_q & ready_shown;
  assign beat_next = beat + 2'(accept);
  assign victim_waiting = valid_q & ~ready_shown;

  // Ready may fall only once the line is complete, and the port register
  // learns of a beat one edge late. The transfer at the coming edge is
  // therefore taken from the port itself, through one gate and a mux ahead
  // of the ready register, which fits the core pins' input budget.
  assign transfer = vic_valid & vic_ready;
  assign open_if_transfer = beat_next != 2'd3;
  assign open_if_idle = beat_next != 2'd0;
  assign ready_next = init_done_next & (free_any | (transfer ? open_if_transfer : open_if_idle));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vic_ready <= 1'b0;
      ready_shown <= 1'b0;
      beat <= 2'd0;
      evt_victim <= 1'b0;
    end
    else begin
      vic_ready <= ready_next;
      ready_shown <= vic_ready;
      beat <= beat_next;
      evt_victim <= accept & (beat == 2'd3);
    end
  end

  // ENTRY ALLOCATION
  logic [4:0] line_entry;
  logic [7:0] line_slice;

  assign alloc_valid = accept & (beat == 2'd0);
  assign alloc_entry = free_entry;
  assign alloc_addr = addr_q;
  assign alloc_dirty = dirty_q;

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      line_entry <= free_entry;
      line_slice <= 8'd1 << addr_q[2:0];
    end
  end

  // BEAT PAIRING
  logic         low_clk;
  logic [127:0] low_q;

  pf_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (accept & ~beat[0]),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_q <= data_q;
  end

  assign word_valid = accept & beat[0];
  assign word_index = beat[1];
  assign word_data = {data_q, low_q};
  assign word_entry = line_entry;
  assign word_addr = addr_q;
  assign word_slice = line_slice;
  assign word_dirty = dirty_q;
  assign line_tail = (beat == 2'd3) | (accept & (beat == 2'd2));

endmodule
