// One shadow-tag bank: two tag macros, port select and the eight-way compare.
module pf_tag_bank (
  input  logic         clk,

  input  logic         sweep,            // reset sweep writes zero
  input  logic [7:0]   sweep_addr,

  input  logic         lookup_read,      // lookup owns the port at the next edge
  input  logic [7:0]   lookup_word,
  input  logic [27:0]  lookup_tag,       // with the read request

  input  logic         update_read,
  input  logic         update_write,
  input  logic [7:0]   update_word,
  input  logic [239:0] update_data,

  input  logic [239:0] bypass_data,      // modified word waiting for its write
  input  logic         compare_update,   // registered: the read data belongs to an update
  input  logic [27:0]  compare_tag,

  output logic [239:0] ways,
  output logic [7:0]   way_match,
  output logic [7:0]   way_perr,
  output logic [7:0]   bypass_match
);

  // MACRO PORT
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [127:0] write_low;
  logic [127:0] write_high;
  logic [127:0] read_low;
  logic [127:0] read_high;

  assign enable = sweep | lookup_read | update_read | update_write;
  assign write = sweep | update_write;

  always_comb begin
    if (sweep)
      address = sweep_addr;
    else if (lookup_read)
      address = lookup_word;
    else
      address = update_word;
  end

  // Bits 127:120 of each macro are always written as zero.
  assign write_low = sweep ? 128'd0 : {8'd0, update_data[119:0]};
  assign write_high = sweep ? 128'd0 : {8'd0, update_data[239:120]};

  pf_sram_256x128 u_ways_low (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_low),
    .read_data  (read_low)
  );

  pf_sram_256x128 u_ways_high (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_high),
    .read_data  (read_high)
  );

  // LOOKUP TAG
  // Each bank registers its own copy of the lookup tag, so that the compares
  // do not wait for one register's tag to cross the macro row.
  logic [27:0] stage_tag;

  always_ff @(posedge clk) begin
    stage_tag <= lookup_tag;
  end

  // WAY COMPARE AND PARITY
  logic [27:0] tag;

  assign ways = {read_high[119:0], read_low[119:0]};
  assign tag = compare_update ? compare_tag : stage_tag;

  // The lookup chooses between the read and the modified word after the
  // compare, so no mux stands between the macro outputs and the parity.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      way_match[i] = ways[30*i+28] & (ways[30*i +: 28] == tag);
      way_perr[i] = ^ways[30*i +: 30];
      bypass_match[i] = bypass_data[30*i+28] & (bypass_data[30*i +: 28] == stage_tag);
    end
  end

endmodule
