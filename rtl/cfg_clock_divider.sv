module cfg_clock_divider (
  input  logic clk_core,
  input  logic cfg_rst,
  input  logic scan_en,
  output logic phase,
  output logic cfg_phase,
  output logic clk_cfg
);

  // phase and its port copy
  // cfg_phase repeats the phase in a register of its own for the port and is held low in reset.
  always_ff @(posedge clk_core) begin
    if (cfg_rst) begin
      phase <= 1'b0;
      cfg_phase <= 1'b0;
    end else begin
      phase <= !phase;
      cfg_phase <= !phase;
    end
  end

  // clk_cfg of the AXI slave, held open in reset
  clock_gate u_cfg_gate (
    .clk         (clk_core),
    .enable      (phase || cfg_rst),
    .test_enable (scan_en),
    .gclk        (clk_cfg)
  );

endmodule
