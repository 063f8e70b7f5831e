module reset_sync #(
  parameter int STRETCH = 8
) (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst
);

  localparam int COUNT_BITS = $clog2(STRETCH + 1);

  logic pin_n_sync;
  logic [COUNT_BITS-1:0] hold_count;

  sync_bit #(.STAGES(2)) u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (pin_n_sync)
  );

  // hold reset for STRETCH cycles after the synchronized release
  always_ff @(posedge clk) begin
    if (!pin_n_sync) begin
      hold_count <= COUNT_BITS'(STRETCH);
      rst <= 1'b1;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
      rst <= 1'b1;
    end else begin
      rst <= 1'b0;
    end
  end

endmodule
