`timescale 1ns / 1ps

module four_state_tb;

  import hbm_pkg::*;

  localparam int CHANNELS = 8;
  localparam int PCS = 2;
  localparam realtime PERIOD = 0.941;
  localparam realtime PHY_DELAY = 0.3;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 40;
  localparam int CHECK_CYCLES = 256;

  logic clk_core = 0;
  logic clk_phy = 0;
  logic rst_core_n = 0;
  logic rst_phy_n = 0;
  logic rst_cfg_n = 0;
  logic checking = 0;
  int unknowns = 0;

  // inputs
  logic scan_en = 0;
  logic [5:0] scan_in = '0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 0;
  logic s_axil_bready = 0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 0;
  logic s_axil_rready = 0;
  logic [CHANNELS-1:0][PCS-1:0][HALF_BITS-1:0] phy_wr_data = '0;
  logic [CHANNELS-1:0][PCS-1:0] phy_wr_valid = '0;
  logic [CHANNELS-1:0][ROW_WORD_BITS-1:0] phy_row_cmd = '0;
  logic [CHANNELS-1:0] phy_row_valid = '0;
  logic [CHANNELS-1:0][COL_WORD_BITS-1:0] phy_col_cmd = '0;
  logic [CHANNELS-1:0] phy_col_valid = '0;
  logic [CHANNELS-1:0][PCS-1:0][TSV_LANES-1:0] tsv_rd_lane = '0;
  logic [CHANNELS-1:0][PCS-1:0] tsv_rd_valid = '0;
  logic [CHANNELS-1:0][PCS-1:0] tsv_rd_first = '0;

  // outputs
  wire [5:0] scan_out;
  wire cfg_phase;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire [CHANNELS-1:0][PCS-1:0][HALF_BITS-1:0] phy_rd_data;
  wire [CHANNELS-1:0][PCS-1:0] phy_rd_valid;
  wire [CHANNELS-1:0][PCS-1:0] phy_rd_first;
  wire [CHANNELS-1:0] phy_ready;
  wire [CHANNELS-1:0][PCS-1:0][TSV_LANES-1:0] tsv_wr_lane;
  wire [CHANNELS-1:0][PCS-1:0] tsv_wr_valid;
  wire [CHANNELS-1:0][PCS-1:0][ROW_LANE_BITS-1:0] tsv_row_cmd;
  wire [CHANNELS-1:0][PCS-1:0][DIES-1:0] tsv_row_sel;
  wire [CHANNELS-1:0][PCS-1:0][COL_LANE_BITS-1:0] tsv_col_cmd;
  wire [CHANNELS-1:0][PCS-1:0][DIES-1:0] tsv_col_sel;

`define CHANNEL(c) \
    .phy_ch``c``_pc0_wr_data  (phy_wr_data[c][0]), \
    .phy_ch``c``_pc0_wr_valid (phy_wr_valid[c][0]), \
    .phy_ch``c``_pc1_wr_data  (phy_wr_data[c][1]), \
    .phy_ch``c``_pc1_wr_valid (phy_wr_valid[c][1]), \
    .phy_ch``c``_row_cmd      (phy_row_cmd[c]), \
    .phy_ch``c``_row_valid    (phy_row_valid[c]), \
    .phy_ch``c``_col_cmd      (phy_col_cmd[c]), \
    .phy_ch``c``_col_valid    (phy_col_valid[c]), \
    .phy_ch``c``_pc0_rd_data  (phy_rd_data[c][0]), \
    .phy_ch``c``_pc0_rd_valid (phy_rd_valid[c][0]), \
    .phy_ch``c``_pc0_rd_first (phy_rd_first[c][0]), \
    .phy_ch``c``_pc1_rd_data  (phy_rd_data[c][1]), \
    .phy_ch``c``_pc1_rd_valid (phy_rd_valid[c][1]), \
    .phy_ch``c``_pc1_rd_first (phy_rd_first[c][1]), \
    .phy_ch``c``_ready        (phy_ready[c]), \
    .tsv_ch``c``_pc0_wr_lane  (tsv_wr_lane[c][0]), \
    .tsv_ch``c``_pc0_wr_valid (tsv_wr_valid[c][0]), \
    .tsv_ch``c``_pc0_row_cmd  (tsv_row_cmd[c][0]), \
    .tsv_ch``c``_pc0_row_sel  (tsv_row_sel[c][0]), \
    .tsv_ch``c``_pc0_col_cmd  (tsv_col_cmd[c][0]), \
    .tsv_ch``c``_pc0_col_sel  (tsv_col_sel[c][0]), \
    .tsv_ch``c``_pc0_rd_lane  (tsv_rd_lane[c][0]), \
    .tsv_ch``c``_pc0_rd_valid (tsv_rd_valid[c][0]), \
    .tsv_ch``c``_pc0_rd_first (tsv_rd_first[c][0]), \
    .tsv_ch``c``_pc1_wr_lane  (tsv_wr_lane[c][1]), \
    .tsv_ch``c``_pc1_wr_valid (tsv_wr_valid[c][1]), \
    .tsv_ch``c``_pc1_row_cmd  (tsv_row_cmd[c][1]), \
    .tsv_ch``c``_pc1_row_sel  (tsv_row_sel[c][1]), \
    .tsv_ch``c``_pc1_col_cmd  (tsv_col_cmd[c][1]), \
    .tsv_ch``c``_pc1_col_sel  (tsv_col_sel[c][1]), \
    .tsv_ch``c``_pc1_rd_lane  (tsv_rd_lane[c][1]), \
    .tsv_ch``c``_pc1_rd_valid (tsv_rd_valid[c][1]), \
    .tsv_ch``c``_pc1_rd_first (tsv_rd_first[c][1])

  hbm_strip dut (
    .clk_core       (clk_core),
    .clk_phy        (clk_phy),
    .rst_core_n     (rst_core_n),
    .rst_phy_n      (rst_phy_n),
    .rst_cfg_n      (rst_cfg_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cfg_phase      (cfg_phase),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    `CHANNEL(0),
    `CHANNEL(1),
    `CHANNEL(2),
    `CHANNEL(3),
    `CHANNEL(4),
    `CHANNEL(5),
    `CHANNEL(6),
    `CHANNEL(7)
  );

`undef CHANNEL

  // clocks
  always #(PERIOD / 2) clk_core = !clk_core;

  initial begin
    #(PHY_DELAY);
    forever #(PERIOD / 2) clk_phy = !clk_phy;
  end

  // Each output is reported once, at the first edge that sees it unknown.
  string reported [string];

  function automatic void check(string name, logic [31:0] value);
    if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = "";
      unknowns++;
      $display("UNKNOWN %s = %b at %0t", name, value, $time);
    end
  endfunction

  function automatic void check_outputs();
    check("cfg_phase", cfg_phase);
    check("scan_out", scan_out);
    check("s_axil_awready", s_axil_awready);
    check("s_axil_wready", s_axil_wready);
    check("s_axil_bvalid", s_axil_bvalid);
    check("s_axil_bresp", s_axil_bresp);
    check("s_axil_arready", s_axil_arready);
    check("s_axil_rvalid", s_axil_rvalid);
    check("s_axil_rresp", s_axil_rresp);
    for (int c = 0; c < CHANNELS; c++) begin
      check($sformatf("phy_ch%0d_ready", c), phy_ready[c]);
      for (int pc = 0; pc < PCS; pc++) begin
        string prefix;
        prefix = $sformatf("ch%0d_pc%0d", c, pc);
        check({"phy_", prefix, "_rd_valid"}, phy_rd_valid[c][pc]);
        check({"phy_", prefix, "_rd_first"}, phy_rd_first[c][pc]);
        check({"tsv_", prefix, "_wr_valid"}, tsv_wr_valid[c][pc]);
        check({"tsv_", prefix, "_row_sel"}, tsv_row_sel[c][pc]);
        check({"tsv_", prefix, "_col_sel"}, tsv_col_sel[c][pc]);
        check({"tsv_", prefix, "_row_cmd"}, tsv_row_cmd[c][pc]);
        check({"tsv_", prefix, "_col_cmd"}, tsv_col_cmd[c][pc]);
      end
    end
  endfunction

  always @(posedge clk_core) if (checking) check_outputs();
  always @(posedge clk_phy) if (checking) check_outputs();

  // Once the resets are released, the PHY and DRAM sides drive random known
  // values, which the closed channels must discard.
  logic traffic = 0;

  always @(negedge clk_phy) begin
    if (traffic) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int pc = 0; pc < PCS; pc++) begin
          for (int word = 0; word < HALF_BITS; word += 32) phy_wr_data[c][pc][word +: 32] = $urandom;
        end
        phy_wr_valid[c] = 2'($urandom);
        phy_row_cmd[c] = ROW_WORD_BITS'($urandom);
        phy_row_valid[c] = 1'($urandom);
        phy_col_cmd[c] = COL_WORD_BITS'($urandom);
        phy_col_valid[c] = 1'($urandom);
      end
    end
  end

  always @(negedge clk_core) begin
    if (traffic) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int pc = 0; pc < PCS; pc++) begin
          for (int lane = 0; lane < TSV_LANES; lane += 32) tsv_rd_lane[c][pc][lane +: 32] = $urandom;
        end
        tsv_rd_valid[c] = 2'($urandom);
        tsv_rd_first[c] = 2'($urandom);
      end
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(PERIOD / 4);
    rst_core_n = 1;
    rst_phy_n = 1;
    rst_cfg_n = 1;
    traffic = 1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1;
    repeat (CHECK_CYCLES) @(posedge clk_core);
    checking = 0;
    traffic = 0;

    // the row and column commands must also be zero without a select
    if (tsv_row_cmd !== '0 || tsv_col_cmd !== '0) begin
      $display("NONZERO TSV command without a command sent");
      unknowns++;
    end

    if (unknowns == 0) begin
      $display("FOUR STATE PASS: control outputs known for %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $display("FOUR STATE FAIL: %0d outputs unknown or wrong", unknowns);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
