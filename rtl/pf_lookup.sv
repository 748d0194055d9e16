// Lookup pipeline: bank select, match merge and result registers.
module pf_lookup (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             init_busy,

  input  logic             lk_valid,
  input  logic [37:0]      lk_addr,
  input  logic             lk_own,

  // cycle 3
  output logic             lookup_read,
  output logic [1:0]       lookup_bank,
  output logic [7:0]       lookup_word,
  output logic [37:0]      lookup_addr,
  input  logic             inflight_match,
  input  logic             removal_mask,
  input  logic             notice_match,

  // cycle 4
  input  logic [3:0][7:0]  bank_match,
  input  logic [3:0][7:0]  bank_perr,
  input  logic [3:0]       bypass_select,    // registered: modified word replaces the read
  input  logic [3:0][7:0]  bypass_match,
  input  logic [3:0][7:0]  bypass_perr,

  output logic             lk_probed,
  output logic             lk_inflight,
  output logic             probe_valid,
  output logic             probe_hit,
  output logic             probe_perr,
  output logic             probe_inflight,
  output logic [37:0]      probe_addr,
  output logic             evt_probe,
  output logic             evt_perr,
  output logic [9:0]       evt_perr_set,
  output logic [7:0]       evt_perr_ways
);

  // PORT REGISTERS
  logic lk_valid_q;
  logic lookup_own;

  always_ff @(posedge clk) begin
    lk_valid_q <= lk_valid;
    lookup_addr <= lk_addr;
    lookup_own <= lk_own;
  end

  // CYCLE 3
  assign lookup_read = lk_valid_q & ~init_busy;
  assign lookup_bank = lookup_addr[4:3] ^ lookup_addr[6:5] ^ lookup_addr[8:7];
  assign lookup_word = {lookup_addr[9:5], lookup_addr[2:0]};

  logic        stage_valid;
  logic        stage_foreign;
  logic [1:0]  stage_bank;
  logic [37:0] stage_addr;
  logic        stage_inflight;
  logic        stage_mask;
  logic        stage_notice;

  // A lookup for this core's own miss reports its in-flight bit and parity
  // event but probes nothing, so only a foreign lookup may give the probe
  // terms. The qualifier is settled here to keep it out of cycle 4.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_foreign <= 1'b0;
    end
    else begin
      stage_valid <= lookup_read;
      stage_foreign <= lookup_read & ~lookup_own;
    end
  end

  always_ff @(posedge clk) begin
    stage_bank <= lookup_bank;
    stage_addr <= lookup_addr;
    stage_inflight <= inflight_match;
    stage_mask <= removal_mask;
    stage_notice <= notice_match;
  end

  // CYCLE 4
  logic [7:0] ways_hit;
  logic [7:0] ways_perr;
  logic [3:0][7:0] read_kept;
  logic [3:0][7:0] bypass_kept;
  logic       hit;
  logic       perr;
  logic       probed;

  // Bank and bypass select in one AND-OR, with selects from registers
  logic [3:0] take_read;
  logic [3:0] take_bypass;

  assign take_read = ~bypass_select & (4'd1 << stage_bank);
  assign take_bypass = bypass_select & (4'd1 << stage_bank);

  always_comb begin
    ways_hit = 8'd0;
    ways_perr = 8'd0;
    for (int b = 0; b < 4; b++) begin
      ways_hit |= ({8{take_read[b]}} & bank_match[b]) | ({8{take_bypass[b]}} & bypass_match[b]);
      ways_perr |= ({8{take_read[b]}} & bank_perr[b]) | ({8{take_bypass[b]}} & bypass_perr[b]);
    end
  end

  // The mask is applied per bank before the bank select, which keeps each
  // way's parity one gate from the final OR of the hit.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_kept[b] = {8{take_read[b]}} & bank_match[b] & (bank_perr[b] | {8{~stage_mask}});
      bypass_kept[b] = {8{take_bypass[b]}} & bypass_match[b] & (bypass_perr[b] | {8{~stage_mask}});
    end
  end

  assign hit = (|read_kept) | (|bypass_kept) | stage_notice;
  assign perr = |ways_perr;

  // Any parity error probes by itself, so probed masks the whole hit and
  // adds no gate behind the parity of each way.
  assign probed = (((|ways_hit) & ~stage_mask) | stage_notice | perr) & ~stage_inflight;

  // RESULT REGISTERS
  logic       result_perr;
  logic [7:0] result_perr_ways;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lk_probed <= 1'b0;
      lk_inflight <= 1'b0;
      probe_valid <= 1'b0;
      evt_probe <= 1'b0;
    end
    else begin
      lk_probed <= stage_foreign & probed;
      lk_inflight <= stage_valid & stage_inflight;
      probe_valid <= stage_valid;
      evt_probe <= stage_foreign & probed;
    end
  end

  always_ff @(posedge clk) begin
    probe_hit <= stage_foreign & hit;
    probe_perr <= stage_foreign & perr;
    probe_inflight <= stage_valid & stage_inflight;
    probe_addr <= stage_addr;
    result_perr <= stage_valid & perr;
    result_perr_ways <= {8{stage_valid}} & ways_perr;
  end

  // PARITY EVENT
  // The parity event pulses one edge after its result, so that its
  // registers load from the result registers and not from cycle 4. It reads
  // the unmasked parity, since an own lookup still logs its error.
  always_ff @(posedge clk) begin
    if (!reset_n)
      evt_perr <= 1'b0;
    else
      evt_perr <= probe_valid & result_perr;    // result_perr has no reset
  end

  always_ff @(posedge clk) begin
    evt_perr_set <= probe_addr[9:0];
    evt_perr_ways <= result_perr_ways;
  end

endmodule
