`timescale 1ns/1ps

module lane_timing_tb;

  localparam int TSV_LANES = 152;
  localparam int LANES = 2 * TSV_LANES;
  localparam int GROUPS = 4;
  localparam int GROUP_LANES = 38;
  localparam int DIRECTION_MAP_BITS = 48;
  localparam realtime PERIOD = 0.941;
  localparam int REPORT_LIMIT = 20;

  logic clk_core = 1'b0;
  logic clk_phy = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_phy_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  logic [143:0] phy_pc0_wr_data = '0;
  logic phy_pc0_wr_valid = 1'b0;
  logic [143:0] phy_pc1_wr_data = '0;
  logic phy_pc1_wr_valid = 1'b0;
  logic [24:0] phy_row_cmd = '0;
  logic phy_row_valid = 1'b0;
  logic [16:0] phy_col_cmd = '0;
  logic phy_col_valid = 1'b0;
  wire [143:0] phy_pc0_rd_data;
  wire phy_pc0_rd_valid;
  wire phy_pc0_rd_first;
  wire [143:0] phy_pc1_rd_data;
  wire phy_pc1_rd_valid;
  wire phy_pc1_rd_first;
  wire phy_ready;

  wire [TSV_LANES-1:0] tsv_pc0_wr_lane;
  wire tsv_pc0_wr_valid;
  wire [20:0] tsv_pc0_row_cmd;
  wire [3:0] tsv_pc0_row_sel;
  wire [12:0] tsv_pc0_col_cmd;
  wire [3:0] tsv_pc0_col_sel;
  logic [TSV_LANES-1:0] tsv_pc0_rd_lane = '0;
  logic tsv_pc0_rd_valid = 1'b0;
  logic tsv_pc0_rd_first = 1'b0;
  wire [TSV_LANES-1:0] tsv_pc1_wr_lane;
  wire tsv_pc1_wr_valid;
  wire [20:0] tsv_pc1_row_cmd;
  wire [3:0] tsv_pc1_row_sel;
  wire [12:0] tsv_pc1_col_cmd;
  wire [3:0] tsv_pc1_col_sel;
  logic [TSV_LANES-1:0] tsv_pc1_rd_lane = '0;
  logic tsv_pc1_rd_valid = 1'b0;
  logic tsv_pc1_rd_first = 1'b0;

  logic [191:0] cfg_map = '1;
  logic cfg_enable = 1'b0;
  logic cfg_parity_check = 1'b0;
  wire [1:0] cfg_err_parity;
  wire [1:0] cfg_err_wr_slip;
  wire [1:0] cfg_err_rd_slip;

  hbm_tile dut (.*);

  wire [LANES-1:0] lanes = {tsv_pc1_wr_lane, tsv_pc0_wr_lane};

  // clocks
  // Both run at 941 ps, the period nearest 941.176 ps whose halves fall on 1 ps steps.
  realtime phy_offset = 0.3;

  always begin
    #0.470 clk_core = 1'b1;
    #0.471 clk_core = 1'b0;
  end

  initial begin
    void'($value$plusargs("phy_offset=%f", phy_offset));
    #(phy_offset);
    forever begin
      #0.470 clk_phy = 1'b1;
      #0.471 clk_phy = 1'b0;
    end
  end

  // phy write data
  always @(negedge clk_phy) begin
    #($urandom_range(80) * 1ps);
    phy_pc0_wr_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
    phy_pc1_wr_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
    phy_pc0_wr_valid = $urandom_range(1);
    phy_pc1_wr_valid = $urandom_range(1);
    if (scan_en) scan_in[3:2] = $urandom;
  end

  always @(negedge clk_core) begin
    if (scan_en) scan_in[1:0] = $urandom;
  end

  // +events prints the test's own input edges, against which the timing checks can be read
  always @(scan_en, rst_core_n, rst_phy_n, cfg_enable)
    if ($test$plusargs("events"))
      $display("event %0d ps scan_en %b rst_core_n %b rst_phy_n %b cfg_enable %b", longint'($realtime / 1ps),
               scan_en, rst_core_n, rst_phy_n, cfg_enable);

  // windows in which lanes must be low
  // held covers every lane of a closed channel and every lane in shift; mapped covers the
  // lanes that the write maps mark
  logic held = 1'b0;
  logic mapped = 1'b0;
  realtime held_since;
  realtime mapped_since;
  string held_reason = "";
  logic [LANES-1:0] marked = '0;

  // counts
  int faults = 0;
  int falls = 0;
  int held_cycles = 0;
  int mapped_cycles = 0;
  int cycles = 0;
  longint open_toggles = 0;
  int closes = 0;
  int shifts = 0;
  int resets = 0;

  function automatic string lane_name(int index);
    return index < TSV_LANES ? $sformatf("tsv_pc0_wr_lane[%0d]", index)
                             : $sformatf("tsv_pc1_wr_lane[%0d]", index - TSV_LANES);
  endfunction

  function automatic void fault(int index, string what);
    faults++;
    if (faults <= REPORT_LIMIT)
      $display("LANE FAULT %0.0f ps %s %s (%s)", $realtime * 1000, lane_name(index), what,
               held ? held_reason : "marked");
  endfunction

  // start of the window that a lane is in, the earlier one where both cover it
  function automatic realtime window_start(int index);
    if (held && marked[index] && mapped) return held_since < mapped_since ? held_since : mapped_since;
    return held ? held_since : mapped_since;
  endfunction

  // lane watch
  for (genvar i = 0; i < LANES; i++) begin : g_watch
    wire watched = held || (marked[i] && mapped);
    logic active = 1'b0;
    logic start_value;
    logic last_value;
    realtime since;
    int moves;

    // a lane that is high when its window opens may fall once within the cycle, and never move again
    always @(lanes[i] or watched) begin
      if (!watched) begin
        active = 1'b0;
      end else if (!active) begin
        active = 1'b1;
        start_value = lanes[i];
        since = window_start(i);
        moves = 0;
      end else if (lanes[i] !== last_value) begin
        moves++;
        if (moves == 1 && start_value === 1'b1 && lanes[i] === 1'b0 && $realtime - since < PERIOD)
          falls++;
        else
          fault(i, $sformatf("moved to %b, move %0d since %0.0f ps", lanes[i], moves, since * 1000));
      end
      last_value = lanes[i];
    end

    // The window's start comes from the steps, which set it before they raise the window, so
    // this check sees either no window or its true start on the edge that opens it.
    always @(posedge clk_core) begin
      if (watched && $realtime - window_start(i) > PERIOD - 0.002 && lanes[i] !== 1'b0)
        fault(i, $sformatf("is %b at the clk_core edge", lanes[i]));
    end
  end

  logic [LANES-1:0] last_lanes;

  always @(lanes) begin
    if (!held) open_toggles += $countones(lanes ^ last_lanes);
    last_lanes = lanes;
  end

  always @(posedge clk_core) begin
    cycles++;
    if (held) held_cycles++;
    if (mapped) mapped_cycles++;
  end

  // steps
  task automatic core_edges(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Inputs change near the falling clk_core edge, which keeps them inside the port budgets at
  // both corners, the clock tree's latency included.
  task automatic input_time();
    @(negedge clk_core);
    #($urandom_range(80) * 1ps);
  endtask

  task automatic hold(string reason);
    if (held) begin
      held_reason = {held_reason, ", then ", reason};
    end else begin
      held_reason = reason;
      held_since = $realtime;
      held = 1'b1;
    end
  endtask

  task automatic hold_marked();
    mapped_since = $realtime;
    mapped = 1'b1;
  endtask

  task automatic check_low(logic [LANES-1:0] which, string what);
    for (int i = 0; i < LANES; i++)
      if (which[i] && lanes[i] !== 1'b0) fault(i, $sformatf("is %b at the end of %s", lanes[i], what));
  endtask

  task automatic release_held();
    if (held) check_low('1, held_reason);
    held = 1'b0;
  endtask

  task automatic release_mapped();
    if (mapped && !held) check_low(marked, "the marked window");
    mapped = 1'b0;
  endtask

  task automatic open_channel(int count);
    input_time();
    cfg_enable = 1'b1;
    core_edges(2);
    release_held();
    core_edges(count);
  endtask

  task automatic close_channel(int count);
    input_time();
    cfg_enable = 1'b0;
    core_edges(2);
    hold("closed");
    closes++;
    core_edges(count);
  endtask

  task automatic pulse_resets();
    input_time();
    case ($urandom_range(2))
      0: rst_core_n = 1'b0;
      1: rst_phy_n = 1'b0;
      default: {rst_core_n, rst_phy_n} = 2'b00;
    endcase
    resets++;
    core_edges(4);
    input_time();
    {rst_core_n, rst_phy_n} = 2'b11;
    core_edges(30);
  endtask

  // The chains leave their data in the lane, enable and map registers. The enable register
  // reloads on the first edge after shift and the lanes on the second; the marks take a third.
  task automatic shift(int count);
    input_time();
    scan_en = 1'b1;
    hold("shift");
    shifts++;
    core_edges(count);
    input_time();
    scan_en = 1'b0;
    release_held();
    release_mapped();
    core_edges(2);
    if (!cfg_enable) hold("closed after shift");
    core_edges(1);
    hold_marked();
    pulse_resets();
  endtask

  // two marked lanes in each group of both write maps, none in the read maps
  task automatic draw_maps();
    for (int channel = 0; channel < 2; channel++) begin
      for (int group = 0; group < GROUPS; group++) begin
        int first = $urandom_range(GROUP_LANES - 1);
        int second = $urandom_range(GROUP_LANES - 2);
        int base = 2 * channel * DIRECTION_MAP_BITS + 12 * group;
        if (second >= first) second++;
        cfg_map[base +: 6] = 6'(first);
        cfg_map[base + 6 +: 6] = 6'(second);
        marked[channel * TSV_LANES + GROUP_LANES * group + first] = 1'b1;
        marked[channel * TSV_LANES + GROUP_LANES * group + second] = 1'b1;
      end
    end
  endtask

  // sequence
  int rounds = 24;
  realtime limit;

  initial begin
    void'($value$plusargs("rounds=%d", rounds));
    draw_maps();
    core_edges(16);
    input_time();
    {rst_core_n, rst_phy_n} = 2'b11;
    core_edges(40);
    hold("closed");
    hold_marked();

    for (int round = 0; round < rounds; round++) begin
      open_channel($urandom_range(12, 3));
      if (round % 3 == 1) shift($urandom_range(8, 2));
      close_channel($urandom_range(12, 3));
      if (round % 3 == 2) shift($urandom_range(8, 2));
      if (round % 4 == 3) pulse_resets();
    end
    core_edges(4);
    release_held();
    release_mapped();

    $display("lanes: %0d clk_core cycles, %0d with every lane held, %0d with the marked lanes held",
             cycles, held_cycles, mapped_cycles);
    $display("lanes: %0d closes, %0d shifts, %0d resets, %0d lane falls into a window, %0d toggles while open",
             closes, shifts, resets, falls, open_toggles);
    if (faults)
      $display("LANES HELD FAIL: %0d faults", faults);
    else if (falls == 0 || open_toggles == 0)
      $display("LANES HELD FAIL: no lane carried data, so no close was tried");
    else
      $display("LANES HELD PASS");
    $finish;
  end

  // watchdog
  initial begin
    limit = 20000 * PERIOD;
    void'($value$plusargs("limit_ns=%f", limit));
    #(limit);
    $display("LANES HELD FAIL: still running at %0.0f ps", $realtime * 1000);
    $finish;
  end

endmodule
