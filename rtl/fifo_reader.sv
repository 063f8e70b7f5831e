module fifo_reader #(
  parameter int DEPTH = hbm_pkg::FIFO_DEPTH,
  parameter int DATA_BITS = 1,
  parameter int FLAG_BITS = 1,
  parameter bit ALIGN_FIRST = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic [DEPTH-1:0] write_pointer,
  input  logic [2*DEPTH-1:0][FLAG_BITS+DATA_BITS-1:0] entries,
  output logic [DATA_BITS-1:0] data,
  output logic [FLAG_BITS-1:0] flags,
  output logic running,
  output logic slip
);

  localparam int ENTRIES = 2 * DEPTH;
  localparam int WORD_BITS = FLAG_BITS + DATA_BITS;

  logic [DEPTH-1:0] write_pointer_sync;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] expected_pointer;
  logic read_half;
  logic start;
  logic reading;
  logic mismatch;
  logic mismatch_seen;
  logic slip_now;
  logic [DEPTH-1:0] slot;
  logic [ENTRIES-1:0] select;
  logic [WORD_BITS-1:0] entry;
  logic [FLAG_BITS-1:0] entry_flags;
  logic keep;

  function automatic logic [DEPTH-1:0] step(input logic [DEPTH-1:0] code);
    return {code[DEPTH-2:0], !code[DEPTH-1]};
  endfunction

  for (genvar b = 0; b < DEPTH; b++) begin : g_sync
    sync_bit #(.STAGES(2)) u_sync (
      .clk (clk),
      .d   (write_pointer[b]),
      .q   (write_pointer_sync[b])
    );
  end

  // start once the writer shows one complete slot
  assign start = !running && write_pointer_sync != read_pointer;
  assign reading = running || start;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= write_pointer_sync;
      read_half <= 1'b0;
      running <= 1'b0;
    end else if (reading) begin
      read_half <= !read_half;
      running <= 1'b1;
      if (read_half) begin
        read_pointer <= step(read_pointer);
      end
    end
  end

  // The distance seen at start is kept as the write pointer expected at the
  // current read pointer, so a slip needs a compare and no subtraction.
  assign mismatch = running && write_pointer_sync != expected_pointer;
  assign slip_now = mismatch && mismatch_seen;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      expected_pointer <= write_pointer_sync;
    end else if (slip_now) begin
      expected_pointer <= read_half ? step(write_pointer_sync) : write_pointer_sync;
    end else if (read_half) begin
      expected_pointer <= step(expected_pointer);
    end
  end

  // a single differing cycle is synchronizer jitter
  always_ff @(posedge clk) begin
    if (reset) begin
      mismatch_seen <= 1'b0;
      slip <= 1'b0;
    end else begin
      mismatch_seen <= mismatch && !slip_now;
      slip <= slip_now;
    end
  end

  // read mux
  assign slot[0] = read_pointer[0] ~^ read_pointer[DEPTH-1];
  for (genvar i = 1; i < DEPTH; i++) begin : g_slot
    assign slot[i] = read_pointer[i] ^ read_pointer[i-1];
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_select
    assign select[2*i] = slot[i] && !read_half;
    assign select[2*i+1] = slot[i] && read_half;
  end

  always_comb begin
    entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry = entry | (entries[e] & {WORD_BITS{select[e]}});
    end
  end

  assign entry_flags = entry[WORD_BITS-1:DATA_BITS];

  // drop halves until the first half of a burst, flag 1 marking it
  if (ALIGN_FIRST) begin : g_align
    logic aligned;

    assign keep = entry_flags[0] && (aligned || entry_flags[1]);

    always_ff @(posedge clk) begin
      if (reset) begin
        aligned <= 1'b0;
      end else if (reading && keep) begin
        aligned <= 1'b1;
      end
    end
  end else begin : g_all
    assign keep = 1'b1;
  end

  // output register
  always_ff @(posedge clk) begin
    data <= entry[DATA_BITS-1:0];
    if (reset) begin
      flags <= '0;
    end else begin
      flags <= (reading && keep) ? entry_flags : '0;
    end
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

  sync_code : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !$isunknown(write_pointer_sync) |-> $countones(write_pointer_sync[DEPTH-1:1] ^ write_pointer_sync[DEPTH-2:0]) <= 1
  );

  // A jump of more than one step happens only when this clock stops while
  // the writer runs, and it must then be reported as a slip.
  sync_step : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    $past(running, 3) && $past(write_pointer_sync, 3) != $past(write_pointer_sync, 4)
    && $past(write_pointer_sync, 3) != step($past(write_pointer_sync, 4))
    |-> slip || $past(slip) || $past(slip, 2)
  );

  single_select : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !$isunknown(select) |-> $onehot(select)
  );

endmodule
