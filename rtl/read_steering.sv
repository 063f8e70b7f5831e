module read_steering
  import hbm_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [GROUPS*2*POS_BITS-1:0] map,
  input  logic [TSV_LANES-1:0] lanes,
  output logic [HALF_BITS-1:0] data
);

  logic [HALF_BITS-1:0] steered;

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

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [POS_BITS-1:0] first;
    logic [POS_BITS-1:0] second;
    logic distinct;

    // A position of 38 or more never compares at or below a lane, so only a
    // repeated position needs a check of its own.
    assign first = map[2*POS_BITS*g +: POS_BITS];
    assign second = map[2*POS_BITS*g+POS_BITS +: POS_BITS];
    assign distinct = second != first;

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic past_low;
      logic next_past_high;
      logic [1:0] shift;
      logic [2:0] selected;

      // The positions are not sorted. Lane i is at or above p_lo when it is at
      // or above either position, and lane i + 1 is at or above p_hi when it
      // is at or above two distinct positions.
      assign past_low = POS_BITS'(i) >= first || POS_BITS'(i) >= second;
      assign next_past_high = distinct && POS_BITS'(i + 1) >= first && POS_BITS'(i + 1) >= second;
      assign shift = {1'b0, past_low} + {1'b0, next_past_high};

      always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
          selected[k] <= shift == 2'(k);
        end
      end

      assign steered[BEATS*i+g] = |(selected & lanes[GROUP_LANES*g+i +: 3]);

      single_source : assert property (
        @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
        !$isunknown(selected) |-> $onehot0(selected)
      );
    end
  end

  always_ff @(posedge clk) begin
    data <= steered;
  end

endmodule
