module event_sync (
  input  logic source_clk,
  input  logic source_reset,
  input  logic source_event,
  input  logic dest_clk,
  input  logic dest_reset,
  output logic dest_event
);

  logic toggle;
  logic toggle_sync;
  logic toggle_seen;

  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      toggle <= 1'b0;
    end else begin
      toggle <= toggle ^ source_event;
    end
  end

  sync_bit #(.STAGES(2)) u_sync (
    .clk (dest_clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge dest_clk) begin
    toggle_seen <= toggle_sync;
    dest_event <= !dest_reset && toggle_sync != toggle_seen;
  end

endmodule
