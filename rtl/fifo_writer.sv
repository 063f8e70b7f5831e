module fifo_writer #(
  parameter int DEPTH = hbm_pkg::FIFO_DEPTH
) (
  input  logic clk,
  input  logic reset,
  output logic [DEPTH-1:0] pointer,
  output logic [2*DEPTH-1:0] enable
);

  logic half;
  logic [DEPTH-1:0] slot;

  // free-running slot count, one slot every two cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      half <= 1'b0;
      pointer <= '0;
    end else begin
      half <= !half;
      if (half) begin
        pointer <= {pointer[DEPTH-2:0], !pointer[DEPTH-1]};
      end
    end
  end

  // slot i is held in johnson states i and i + DEPTH
  assign slot[0] = pointer[0] ~^ pointer[DEPTH-1];
  for (genvar i = 1; i < DEPTH; i++) begin : g_slot
    assign slot[i] = pointer[i] ^ pointer[i-1];
  end

  // half slot written this cycle
  for (genvar i = 0; i < DEPTH; i++) begin : g_enable
    assign enable[2*i] = slot[i] && !half;
    assign enable[2*i+1] = slot[i] && half;
  end

  // The assertions are armed once reset has been high for four clk cycles.
  // From a random start, the reset synchronizers can pulse reset for a cycle
  // or two before the pin's reset arrives, which leaves arbitrary state.
  // These flags drive no logic, and synthesis removes them.
  logic [3:0] reset_history = '0;
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset === 1'b1};
    if (&reset_history) checks_armed <= 1'b1;
  end

  pointer_code : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !$isunknown(pointer) |-> $countones(pointer[DEPTH-1:1] ^ pointer[DEPTH-2:0]) <= 1
  );

  single_write : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !$isunknown(enable) |-> $onehot(enable)
  );

endmodule
