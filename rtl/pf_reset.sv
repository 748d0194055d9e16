// Reset synchronizers and the distribution registers of both domains.
module pf_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  output logic [7:0] part_rst_n,      // one per partition and its probe issue
  output logic       east_rst_n,      // arbiter, broadcast, response merge, crossbar
  output logic       west_rst_n,      // core-domain state of the registers
  output logic       reg_west_rst_n,  // register domain
  output logic       core_running     // synchronized rst_n, ahead of the distribution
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
  // The core-domain reset takes effect one edge after the synchronizer
  // output falls, and ends with it. The register port closes on that output,
  // so a request that it accepts is complete before any core logic resets.
  logic core_delayed;
  logic core_distributed;

  assign core_running = core_sync;
  assign core_distributed = core_sync | core_delayed;

  always_ff @(posedge clk) begin
    core_delayed <= core_sync;
    part_rst_n <= {8{core_distributed}};
    east_rst_n <= core_distributed;
    west_rst_n <= core_distributed;
    reg_west_rst_n <= reg_sync;
  end

endmodule
