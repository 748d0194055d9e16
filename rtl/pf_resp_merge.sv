// Lookup response: id and slice pipeline merged with the partitions' results.
module pf_resp_merge (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       issue_valid,
  input  logic [7:0] issue_id,
  input  logic [2:0] issue_slice,
  input  logic [7:0] lk_probed,
  input  logic [7:0] lk_inflight,
  output logic [7:0] lr_valid,
  output logic [7:0] lr_id [8],
  output logic [7:0] lr_probed [8],
  output logic [7:0] lr_inflight [8]
);

  // Stage k holds the lookup broadcast k edges earlier. The partitions'
  // results are registered on arrival, in line with the last stage.
  logic [4:0] stage_valid;
  logic [7:0] stage_id [5];
  logic [2:0] stage_slice [5];
  logic [7:0] probed;
  logic [7:0] inflight;
  logic [7:0] out_id;
  logic [7:0] out_probed;
  logic [7:0] out_inflight;

  // ID AND SLICE PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], issue_valid};
    end
    stage_id[0] <= issue_id;
    stage_slice[0] <= issue_slice;
    for (int s = 1; s < 5; s++) begin
      stage_id[s] <= stage_id[s-1];
      stage_slice[s] <= stage_slice[s-1];
    end
  end

  // RESULT AND OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probed <= '0;
      inflight <= '0;
      lr_valid <= '0;
    end else begin
      probed <= lk_probed;
      inflight <= lk_inflight;
      for (int j = 0; j < 8; j++) begin
        lr_valid[j] <= stage_valid[4] && stage_slice[4] == 3'(j);
      end
    end
    out_id <= stage_id[4];
    out_probed <= probed;
    out_inflight <= inflight;
  end

  // One set of id and result registers serves every slice, since a slice
  // reads them only with its own lr_valid.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lr_id[j] = out_id;
      lr_probed[j] = out_probed;
      lr_inflight[j] = out_inflight;
    end
  end

endmodule
