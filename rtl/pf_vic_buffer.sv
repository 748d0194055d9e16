// Victim buffer: line storage, cut-through, output buffer and crossbar port.
module pf_vic_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // crossbar ports
  output logic         l3v_valid,
  output logic [37:0]  l3v_addr,
  output logic         l3v_dirty,
  output logic [4:0]   l3v_entry,
  output logic [255:0] l3v_data,
  output logic         l3v_last,
  input  logic         l3v_credit,
  input  logic [7:0]   l3v_slice_ready,
  output logic [7:0]   slice_ready,

  // paired words from the intake
  input  logic         word_valid,
  input  logic         word_index,
  input  logic [255:0] word_data,
  input  logic [4:0]   word_entry,
  input  logic [37:0]  word_addr,
  input  logic [7:0]   word_slice,
  input  logic         word_dirty,
  input  logic         line_tail,        // the intake waits for or takes the last beat

  // send queue and table
  output logic         queue_push,
  output logic [4:0]   queue_push_entry,
  output logic [2:0]   queue_push_slice,
  output logic         queue_pop,
  output logic [4:0]   queue_pop_position,
  output logic         queue_hide,
  output logic [4:0]   queue_hide_position,
  input  logic         queue_valid,
  input  logic [4:0]   queue_entry,
  input  logic [4:0]   queue_position,
  input  logic [7:0]   queue_slice,      // one-hot
  input  logic [7:0]   queue_slices,
  input  logic         queue_older,      // an older line's slice is ready
  output logic [4:0]   send_read_entry,
  input  logic         send_read_ok,
  input  logic [37:0]  read_addr,
  input  logic         read_dirty
);

  // PORT REGISTERS
  logic credit_q;

  always_ff @(posedge clk) begin
    credit_q <= l3v_credit;
    slice_ready <= l3v_slice_ready;
  end

  // LINE CREDITS
  logic [1:0] credits;
  logic       credit_ok;
  logic       cut_start;
  logic       buffer_start;

  assign credit_ok = credits != 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      credits <= 2'd2;
    else
      credits <= credits - 2'(cut_start | buffer_start) + 2'(credit_q);
  end

  // CUT-THROUGH
  // A line cuts through when its slice is ready and no line for that slice
  // waits in the buffer. Its first word waits in cut_word, and both words
  // leave as the second is paired. Without slice or credit at that point the
  // line falls back to the buffer, so it never waits for a stalled slice.
  logic         word0;
  logic         word1;
  logic         line_cut;
  logic         cut_busy;
  logic         cut_ok;
  logic         cut_now;
  logic         cut_spill;
  logic         beat1_due;
  logic         beat1_cut;
  logic         spill_due;
  logic [4:0]   spill_entry;
  logic [2:0]   spill_slice;
  logic [255:0] cut_word;

  assign word0 = word_valid & ~word_index;
  assign word1 = word_valid & word_index;
  assign cut_ok = (|(word_slice & slice_ready & ~queue_slices)) & ~cut_busy & ~spill_due & ~queue_push;
  assign cut_now = word0 & cut_ok;
  assign cut_start = word1 & line_cut & (|(word_slice & slice_ready)) & credit_ok & ~beat1_due;
  assign cut_spill = word1 & line_cut & ~cut_start;

  // BUFFERED LINES
  // The output buffer holds the oldest buffered line whose slice is ready.
  // It stays in the send queue until it starts, and gives up its place if
  // the slice drops before that or an older line's slice becomes ready.
  logic       ob_busy;
  logic       ob_have0;
  logic       ob_have1;
  logic [1:0] ob_read;         // next word to read, 2 once both are read
  logic [4:0] ob_entry;
  logic [4:0] ob_position;
  logic [7:0] ob_slice;        // one-hot
  logic       ob_meta;         // address and dirty copied from the table
  logic [37:0] ob_addr;
  logic        ob_dirty;
  logic       read_due;
  logic       read_word;
  logic       ob_slice_ready;
  logic       ob_ready;
  logic       take;
  logic       abandon;
  logic       abandoned;       // the choice of the next cycle still hid the line given up

  // The next line is taken as the current one starts, so that buffered
  // lines leave back to back. In the cycle after, the older-line flag still
  // refers to the line that left; a line given up on it is taken again later.
  assign ob_slice_ready = |(ob_slice & slice_ready);
  assign ob_ready = ob_have0 & (ob_have1 | (read_due & read_word));
  assign buffer_start = ob_busy & ob_meta & ob_ready & ob_slice_ready & ~queue_older & credit_ok & ~beat1_due
                        & ~(cut_busy & line_tail);
  assign take = (~ob_busy | buffer_start) & queue_valid & ~abandoned;
  assign abandon = ob_busy & (~ob_slice_ready | queue_older) & ~read_due;

  assign queue_pop = buffer_start;
  assign queue_pop_position = ob_position;
  assign queue_hide = ob_busy;
  assign queue_hide_position = ob_position;
  assign send_read_entry = ob_entry;

  // MACRO PORT
  // Intake writes come first, since their words are not held.
  logic         write_intake;
  logic         write_spill;
  logic         read_now;
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;

  assign write_intake = word_valid & (word_index ? (~line_cut | cut_spill) : ~cut_ok);
  assign write_spill = spill_due & ~word_valid;
  // A read waits whenever the intake pairs a word, written or not, which
  // keeps the cut-through decision off this path.
  assign read_now = ob_busy & ~ob_read[1] & ~word_valid & ~spill_due & ~abandon;
  assign ram_enable = write_intake | write_spill | read_now;
  assign ram_write = write_intake | write_spill;

  // The address follows any intake word, written or not, since no read
  // shares such a cycle.
  always_comb begin
    if (word_valid)
      ram_address = {word_entry, word_index};
    else if (write_spill)
      ram_address = {spill_entry, 1'b0};
    else
      ram_address = {ob_entry, ob_read[0]};
  end

  assign ram_write_data = write_spill ? cut_word : word_data;

  pf_sram_64x256 u_lines (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // SEND QUEUE
  // A line enters the queue at the edge after its last word is written.
  always_ff @(posedge clk) begin
    if (!reset_n)
      queue_push <= 1'b0;
    else
      queue_push <= (word1 & ~line_cut) | write_spill;
  end

  always_ff @(posedge clk) begin
    queue_push_entry <= write_spill ? spill_entry : word_entry;
    queue_push_slice <= write_spill ? spill_slice : word_addr[2:0];
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_cut <= 1'b0;
      cut_busy <= 1'b0;
      spill_due <= 1'b0;
      beat1_due <= 1'b0;
      ob_busy <= 1'b0;
      ob_have0 <= 1'b0;
      ob_have1 <= 1'b0;
      ob_read <= 2'd0;
      ob_meta <= 1'b0;
      read_due <= 1'b0;
    end
    else begin
      if (word0)
        line_cut <= cut_ok;
      if (cut_now)
        cut_busy <= 1'b1;
      else if (word1)
        cut_busy <= 1'b0;
      if (cut_spill)
        spill_due <= 1'b1;
      else if (write_spill)
        spill_due <= 1'b0;
      beat1_due <= cut_start | buffer_start;

      if (take) begin
        ob_busy <= 1'b1;
        ob_have0 <= 1'b0;
        ob_have1 <= 1'b0;
        ob_read <= 2'd0;
        ob_meta <= 1'b0;
      end
      else if (buffer_start || abandon) begin
        ob_busy <= 1'b0;
      end
      else begin
        if (read_now)
          ob_read <= ob_read + 2'd1;
        if (read_due && !read_word)
          ob_have0 <= 1'b1;
        if (read_due && read_word)
          ob_have1 <= 1'b1;
        if (send_read_ok)
          ob_meta <= 1'b1;
      end
      read_due <= read_now;
    end
  end

  // A line given up stays hidden from the choice registered at that edge,
  // which may then hold a younger line of the same slice. No line is taken
  // in the cycle after, so that the given-up line competes again.
  always_ff @(posedge clk) begin
    if (!reset_n)
      abandoned <= 1'b0;
    else
      abandoned <= abandon;
  end

  // A line taken as another starts has its place counted after the pop.
  always_ff @(posedge clk) begin
    if (take) begin
      ob_entry <= queue_entry;
      ob_slice <= queue_slice;
      ob_position <= queue_position - 5'(buffer_start && queue_position > ob_position);
    end
    if (ob_busy && !ob_meta && send_read_ok) begin
      ob_addr <= read_addr;
      ob_dirty <= read_dirty;
    end
    if (read_now)
      read_word <= ob_read[0];
    if (cut_now)
      spill_entry <= word_entry;
    if (cut_now)
      spill_slice <= word_addr[2:0];
    if (cut_start || buffer_start)
      beat1_cut <= cut_start;
  end

  // WORD REGISTERS
  logic         cut_load;
  logic         slot0_load;
  logic         slot1_load;
  logic         cut_clk;
  logic         slot0_clk;
  logic         slot1_clk;
  logic [255:0] slot0;
  logic [255:0] slot1;

  assign cut_load = cut_now | cut_start;
  assign slot0_load = read_due & ~read_word;
  assign slot1_load = read_due & read_word;

  pf_clock_gate u_cut_gate (
    .clk         (clk),
    .enable      (cut_load),
    .test_enable (scan_en),
    .gated_clk   (cut_clk)
  );

  pf_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (slot0_load),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  pf_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (slot1_load),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge cut_clk) begin
    cut_word <= word_data;
  end

  always_ff @(posedge slot0_clk) begin
    slot0 <= ram_read_data;
  end

  always_ff @(posedge slot1_clk) begin
    slot1 <= ram_read_data;
  end

  // CROSSBAR REGISTERS
  logic         data_clk;
  logic         meta_clk;
  logic [255:0] beat_data;

  always_comb begin
    if (beat1_due)
      beat_data = beat1_cut ? cut_word : slot1;
    else
      beat_data = cut_start ? cut_word : slot0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l3v_valid <= 1'b0;
      l3v_last <= 1'b0;
    end
    else begin
      l3v_valid <= cut_start | buffer_start | beat1_due;
      l3v_last <= beat1_due;
    end
  end

  pf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (cut_start | buffer_start | beat1_due),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  pf_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (cut_start | buffer_start),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge data_clk) begin
    l3v_data <= beat_data;
  end

  always_ff @(posedge meta_clk) begin
    l3v_addr <= cut_start ? word_addr : ob_addr;
    l3v_dirty <= cut_start ? word_dirty : ob_dirty;
    l3v_entry <= cut_start ? word_entry : ob_entry;
  end

endmodule
