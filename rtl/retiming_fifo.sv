module retiming_fifo #(
  parameter int DEPTH = hbm_pkg::FIFO_DEPTH,
  parameter int DATA_BITS = 1,
  parameter int FLAG_BITS = 1,
  parameter bit ALIGN_FIRST = 1'b0
) (
  input  logic scan_en,
  input  logic write_clk,
  input  logic write_reset,
  input  logic [DATA_BITS-1:0] write_data,
  input  logic [FLAG_BITS-1:0] write_flags,
  input  logic read_clk,
  input  logic read_reset,
  output logic [DATA_BITS-1:0] read_data,
  output logic [FLAG_BITS-1:0] read_flags,
  output logic read_running,
  output logic read_slip
);

  localparam int ENTRIES = 2 * DEPTH;
  localparam int WORD_BITS = FLAG_BITS + DATA_BITS;

  logic [DEPTH-1:0] write_pointer;
  logic [ENTRIES-1:0] write_enable;
  logic [ENTRIES-1:0][WORD_BITS-1:0] entries;

  fifo_writer #(.DEPTH(DEPTH)) u_writer (
    .clk     (write_clk),
    .reset   (write_reset),
    .pointer (write_pointer),
    .enable  (write_enable)
  );

  // storage, one gated clock per half slot
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic gated_clk;
    logic [WORD_BITS-1:0] word;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable[e]),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= {write_flags, write_data};
    end

    assign entries[e] = word;
  end

  fifo_reader #(
    .DEPTH       (DEPTH),
    .DATA_BITS   (DATA_BITS),
    .FLAG_BITS   (FLAG_BITS),
    .ALIGN_FIRST (ALIGN_FIRST)
  ) u_reader (
    .clk           (read_clk),
    .reset         (read_reset),
    .write_pointer (write_pointer),
    .entries       (entries),
    .data          (read_data),
    .flags         (read_flags),
    .running       (read_running),
    .slip          (read_slip)
  );

endmodule
