// Register clock: clk gated on every other cycle, with its phase output.
module pf_reg_clock (
  input  logic clk,
  input  logic reg_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  output logic clk_reg,
  output logic reg_phase
);

  logic phase;

  // Phase is held at 1 in reset, so clk_reg runs on every clk edge and the
  // register domain takes its synchronous reset. It toggles from then on.
  always_ff @(posedge clk) begin
    if (!reg_rst_n) begin
      phase <= 1'b1;
    end else begin
      phase <= !phase;
    end
  end

  assign reg_phase = phase;

  pf_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en | test_mode),
    .gated_clk   (clk_reg)
  );

endmodule
