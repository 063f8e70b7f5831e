`timescale 1ps/1ps
// Replaces rtl/sync_bit.sv in the FIFO testbench. A first stage whose input
// changed less than 150 ps before the clock edge resolves to either value.
module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  localparam time WINDOW = 150;

  logic [STAGES-1:0] stage;
  time changed = 0;

  always @(posedge d or negedge d) begin
    changed = $time;
  end

  always @(posedge clk) begin
    logic sample;
    sample = d;
    if ($time - changed < WINDOW && $urandom_range(1)) begin
      sample = !d;
    end
    stage <= {stage[STAGES-2:0], sample};
  end

  assign q = stage[STAGES-1];

endmodule
