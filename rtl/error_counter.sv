module error_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        error_event,
  output logic [15:0] count
);

  logic event_seen;

  // the tile's event is registered first, so the count logic starts from a local flop
  always_ff @(posedge clk) begin
    event_seen <= error_event;
  end

  // a clear and an event on one edge leave a count of 1
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (clear) begin
      count <= {15'b0, event_seen};
    end else if (event_seen && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
