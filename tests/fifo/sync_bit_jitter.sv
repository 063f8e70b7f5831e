`timescale 1ps/1ps
// Replaces rtl/sync_bit.sv in the FIFO testbench. A first stage whose input
// changed less than 150 ps before the clock edge resolves to either value,
// at random unless the testbench sets sync_jitter_pkg::resolution.
package sync_jitter_pkg;
  typedef enum {RANDOM, OLD_VALUE, NEW_VALUE} resolution_t;
  resolution_t resolution = RANDOM;
endpackage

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
    if ($time - changed < WINDOW) begin
      case (sync_jitter_pkg::resolution)
        sync_jitter_pkg::OLD_VALUE: sample = !d;
        sync_jitter_pkg::NEW_VALUE: sample = d;
        default: if ($urandom_range(1)) sample = !d;
      endcase
    end
    stage <= {stage[STAGES-2:0], sample};
  end

  assign q = stage[STAGES-1];

endmodule
