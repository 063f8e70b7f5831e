module write_steering
  import hbm_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic [GROUPS*2*POS_BITS-1:0] map,
  input  logic [HALF_BITS-1:0] data,
  output logic [TSV_LANES-1:0] lanes
);

  logic [TSV_LANES-1:0] steered;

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

    for (genvar j = 0; j < GROUP_LANES; j++) begin : g_lane
      logic failed;
      logic past_first;
      logic past_second;
      logic [1:0] shift;
      logic [2:0] selected;
      logic [2:0] source;

      assign failed = first == POS_BITS'(j) || second == POS_BITS'(j);
      assign past_first = POS_BITS'(j) >= first;
      assign past_second = distinct && POS_BITS'(j) >= second;
      assign shift = {1'b0, past_first} + {1'b0, past_second};

      // select flops only for the data lanes j, j - 1 and j - 2 that exist
      for (genvar k = 0; k < 3; k++) begin : g_source
        if (j - k >= 0 && j - k < LANES) begin : g_data
          logic chosen;

          always_ff @(posedge clk) begin
            chosen <= !failed && shift == 2'(k);
          end

          assign selected[k] = chosen;
          assign source[k] = data[BEATS*(j-k)+g];
        end else begin : g_none
          assign selected[k] = 1'b0;
          assign source[k] = 1'b0;
        end
      end

      assign steered[GROUP_LANES*g+j] = |(selected & source);

      single_source : assert property (
        @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
        !$isunknown(selected) |-> $onehot0(selected)
      );
    end
  end

  // a closed channel drives no write lane, from the edge on which its valid falls
  always_ff @(posedge clk) begin
    lanes <= enable ? steered : '0;
  end

endmodule
