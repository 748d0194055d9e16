// Reset synchronizers and the distribution registers of both domains.
module pf_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  output logic [7:0] part_rst_n,      // one per partition and its probe issue
  output logic       east_rst_n,      // arbiter, broadcast, response merge, crossbar
  output logic       west_rst_n,      // core-domain state of the registers
  output logic       reg_west_rst_n   // register domain
);

  logic core_sync;
  logic reg_sync;

  // SYNCHRONIZERS
  pf_sync u_sync_core (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync)
  );

  pf_sync u_sync_reg (
    .clk (clk),
    .d   (reg_rst_n),
    .q   (reg_sync)
  );

  // DISTRIBUTION
  // The register-domain reset is kept on clk. clk_reg is clk gated every
  // other cycle, so a clk register that feeds clk_reg flops is an ordinary
  // one-period path and needs no second synchronizer.
  always_ff @(posedge clk) begin
    part_rst_n <= {8{core_sync}};
    east_rst_n <= core_sync;
    west_rst_n <= core_sync;
    reg_west_rst_n <= reg_sync;
  end

endmodule
