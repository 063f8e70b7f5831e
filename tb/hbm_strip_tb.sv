`timescale 1ns / 1ps

module hbm_strip_tb;

  import hbm_ref_pkg::*;
  import hbm_bench_pkg::*;

  realtime period;
  realtime half_high;
  realtime half_low;
  realtime drive_delay;
  realtime phy_stretch;
  int period_ps;
  int phase_ps;
  int seed;
  string test_name;

  logic clk_core;
  logic clk_phy;
  logic rst_core_n;
  logic rst_phy_n;
  logic rst_cfg_n;
  wire cfg_phase;
  logic scan_en;
  logic [5:0] scan_in;
  wire [5:0] scan_out;

  wire [11:0] s_axil_awaddr;
  wire s_axil_awvalid;
  wire s_axil_awready;
  wire [31:0] s_axil_wdata;
  wire [3:0] s_axil_wstrb;
  wire s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_bready;
  wire [11:0] s_axil_araddr;
  wire s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire s_axil_rready;

  logic [CHANNELS-1:0][PCS-1:0][HALF_BITS-1:0] phy_wr_data;
  logic [CHANNELS-1:0][PCS-1:0] phy_wr_valid;
  logic [CHANNELS-1:0][24:0] phy_row_cmd;
  logic [CHANNELS-1:0] phy_row_valid;
  logic [CHANNELS-1:0][16:0] phy_col_cmd;
  logic [CHANNELS-1:0] phy_col_valid;
  wire [CHANNELS-1:0][PCS-1:0][HALF_BITS-1:0] phy_rd_data;
  wire [CHANNELS-1:0][PCS-1:0] phy_rd_valid;
  wire [CHANNELS-1:0][PCS-1:0] phy_rd_first;
  wire [CHANNELS-1:0] phy_ready;

  wire [CHANNELS-1:0][PCS-1:0][TSV_LANES-1:0] tsv_wr_lane;
  wire [CHANNELS-1:0][PCS-1:0] tsv_wr_valid;
  wire [CHANNELS-1:0][PCS-1:0][20:0] tsv_row_cmd;
  wire [CHANNELS-1:0][PCS-1:0][3:0] tsv_row_sel;
  wire [CHANNELS-1:0][PCS-1:0][12:0] tsv_col_cmd;
  wire [CHANNELS-1:0][PCS-1:0][3:0] tsv_col_sel;
  logic [CHANNELS-1:0][PCS-1:0][TSV_LANES-1:0] tsv_rd_lane;
  logic [CHANNELS-1:0][PCS-1:0] tsv_rd_valid;
  logic [CHANNELS-1:0][PCS-1:0] tsv_rd_first;

  hbm_strip dut (
    .clk_core              (clk_core),
    .clk_phy               (clk_phy),
    .rst_core_n            (rst_core_n),
    .rst_phy_n             (rst_phy_n),
    .rst_cfg_n             (rst_cfg_n),
    .cfg_phase             (cfg_phase),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .phy_ch0_pc0_wr_data    (phy_wr_data[0][0]),
    .phy_ch0_pc0_wr_valid   (phy_wr_valid[0][0]),
    .phy_ch0_pc1_wr_data    (phy_wr_data[0][1]),
    .phy_ch0_pc1_wr_valid   (phy_wr_valid[0][1]),
    .phy_ch0_row_cmd        (phy_row_cmd[0]),
    .phy_ch0_row_valid      (phy_row_valid[0]),
    .phy_ch0_col_cmd        (phy_col_cmd[0]),
    .phy_ch0_col_valid      (phy_col_valid[0]),
    .phy_ch0_pc0_rd_data    (phy_rd_data[0][0]),
    .phy_ch0_pc0_rd_valid   (phy_rd_valid[0][0]),
    .phy_ch0_pc0_rd_first   (phy_rd_first[0][0]),
    .phy_ch0_pc1_rd_data    (phy_rd_data[0][1]),
    .phy_ch0_pc1_rd_valid   (phy_rd_valid[0][1]),
    .phy_ch0_pc1_rd_first   (phy_rd_first[0][1]),
    .phy_ch0_ready          (phy_ready[0]),
    .tsv_ch0_pc0_wr_lane    (tsv_wr_lane[0][0]),
    .tsv_ch0_pc0_wr_valid   (tsv_wr_valid[0][0]),
    .tsv_ch0_pc0_row_cmd    (tsv_row_cmd[0][0]),
    .tsv_ch0_pc0_row_sel    (tsv_row_sel[0][0]),
    .tsv_ch0_pc0_col_cmd    (tsv_col_cmd[0][0]),
    .tsv_ch0_pc0_col_sel    (tsv_col_sel[0][0]),
    .tsv_ch0_pc0_rd_lane    (tsv_rd_lane[0][0]),
    .tsv_ch0_pc0_rd_valid   (tsv_rd_valid[0][0]),
    .tsv_ch0_pc0_rd_first   (tsv_rd_first[0][0]),
    .tsv_ch0_pc1_wr_lane    (tsv_wr_lane[0][1]),
    .tsv_ch0_pc1_wr_valid   (tsv_wr_valid[0][1]),
    .tsv_ch0_pc1_row_cmd    (tsv_row_cmd[0][1]),
    .tsv_ch0_pc1_row_sel    (tsv_row_sel[0][1]),
    .tsv_ch0_pc1_col_cmd    (tsv_col_cmd[0][1]),
    .tsv_ch0_pc1_col_sel    (tsv_col_sel[0][1]),
    .tsv_ch0_pc1_rd_lane    (tsv_rd_lane[0][1]),
    .tsv_ch0_pc1_rd_valid   (tsv_rd_valid[0][1]),
    .tsv_ch0_pc1_rd_first   (tsv_rd_first[0][1]),
    .phy_ch1_pc0_wr_data    (phy_wr_data[1][0]),
    .phy_ch1_pc0_wr_valid   (phy_wr_valid[1][0]),
    .phy_ch1_pc1_wr_data    (phy_wr_data[1][1]),
    .phy_ch1_pc1_wr_valid   (phy_wr_valid[1][1]),
    .phy_ch1_row_cmd        (phy_row_cmd[1]),
    .phy_ch1_row_valid      (phy_row_valid[1]),
    .phy_ch1_col_cmd        (phy_col_cmd[1]),
    .phy_ch1_col_valid      (phy_col_valid[1]),
    .phy_ch1_pc0_rd_data    (phy_rd_data[1][0]),
    .phy_ch1_pc0_rd_valid   (phy_rd_valid[1][0]),
    .phy_ch1_pc0_rd_first   (phy_rd_first[1][0]),
    .phy_ch1_pc1_rd_data    (phy_rd_data[1][1]),
    .phy_ch1_pc1_rd_valid   (phy_rd_valid[1][1]),
    .phy_ch1_pc1_rd_first   (phy_rd_first[1][1]),
    .phy_ch1_ready          (phy_ready[1]),
    .tsv_ch1_pc0_wr_lane    (tsv_wr_lane[1][0]),
    .tsv_ch1_pc0_wr_valid   (tsv_wr_valid[1][0]),
    .tsv_ch1_pc0_row_cmd    (tsv_row_cmd[1][0]),
    .tsv_ch1_pc0_row_sel    (tsv_row_sel[1][0]),
    .tsv_ch1_pc0_col_cmd    (tsv_col_cmd[1][0]),
    .tsv_ch1_pc0_col_sel    (tsv_col_sel[1][0]),
    .tsv_ch1_pc0_rd_lane    (tsv_rd_lane[1][0]),
    .tsv_ch1_pc0_rd_valid   (tsv_rd_valid[1][0]),
    .tsv_ch1_pc0_rd_first   (tsv_rd_first[1][0]),
    .tsv_ch1_pc1_wr_lane    (tsv_wr_lane[1][1]),
    .tsv_ch1_pc1_wr_valid   (tsv_wr_valid[1][1]),
    .tsv_ch1_pc1_row_cmd    (tsv_row_cmd[1][1]),
    .tsv_ch1_pc1_row_sel    (tsv_row_sel[1][1]),
    .tsv_ch1_pc1_col_cmd    (tsv_col_cmd[1][1]),
    .tsv_ch1_pc1_col_sel    (tsv_col_sel[1][1]),
    .tsv_ch1_pc1_rd_lane    (tsv_rd_lane[1][1]),
    .tsv_ch1_pc1_rd_valid   (tsv_rd_valid[1][1]),
    .tsv_ch1_pc1_rd_first   (tsv_rd_first[1][1]),
    .phy_ch2_pc0_wr_data    (phy_wr_data[2][0]),
    .phy_ch2_pc0_wr_valid   (phy_wr_valid[2][0]),
    .phy_ch2_pc1_wr_data    (phy_wr_data[2][1]),
    .phy_ch2_pc1_wr_valid   (phy_wr_valid[2][1]),
    .phy_ch2_row_cmd        (phy_row_cmd[2]),
    .phy_ch2_row_valid      (phy_row_valid[2]),
    .phy_ch2_col_cmd        (phy_col_cmd[2]),
    .phy_ch2_col_valid      (phy_col_valid[2]),
    .phy_ch2_pc0_rd_data    (phy_rd_data[2][0]),
    .phy_ch2_pc0_rd_valid   (phy_rd_valid[2][0]),
    .phy_ch2_pc0_rd_first   (phy_rd_first[2][0]),
    .phy_ch2_pc1_rd_data    (phy_rd_data[2][1]),
    .phy_ch2_pc1_rd_valid   (phy_rd_valid[2][1]),
    .phy_ch2_pc1_rd_first   (phy_rd_first[2][1]),
    .phy_ch2_ready          (phy_ready[2]),
    .tsv_ch2_pc0_wr_lane    (tsv_wr_lane[2][0]),
    .tsv_ch2_pc0_wr_valid   (tsv_wr_valid[2][0]),
    .tsv_ch2_pc0_row_cmd    (tsv_row_cmd[2][0]),
    .tsv_ch2_pc0_row_sel    (tsv_row_sel[2][0]),
    .tsv_ch2_pc0_col_cmd    (tsv_col_cmd[2][0]),
    .tsv_ch2_pc0_col_sel    (tsv_col_sel[2][0]),
    .tsv_ch2_pc0_rd_lane    (tsv_rd_lane[2][0]),
    .tsv_ch2_pc0_rd_valid   (tsv_rd_valid[2][0]),
    .tsv_ch2_pc0_rd_first   (tsv_rd_first[2][0]),
    .tsv_ch2_pc1_wr_lane    (tsv_wr_lane[2][1]),
    .tsv_ch2_pc1_wr_valid   (tsv_wr_valid[2][1]),
    .tsv_ch2_pc1_row_cmd    (tsv_row_cmd[2][1]),
    .tsv_ch2_pc1_row_sel    (tsv_row_sel[2][1]),
    .tsv_ch2_pc1_col_cmd    (tsv_col_cmd[2][1]),
    .tsv_ch2_pc1_col_sel    (tsv_col_sel[2][1]),
    .tsv_ch2_pc1_rd_lane    (tsv_rd_lane[2][1]),
    .tsv_ch2_pc1_rd_valid   (tsv_rd_valid[2][1]),
    .tsv_ch2_pc1_rd_first   (tsv_rd_first[2][1]),
    .phy_ch3_pc0_wr_data    (phy_wr_data[3][0]),
    .phy_ch3_pc0_wr_valid   (phy_wr_valid[3][0]),
    .phy_ch3_pc1_wr_data    (phy_wr_data[3][1]),
    .phy_ch3_pc1_wr_valid   (phy_wr_valid[3][1]),
    .phy_ch3_row_cmd        (phy_row_cmd[3]),
    .phy_ch3_row_valid      (phy_row_valid[3]),
    .phy_ch3_col_cmd        (phy_col_cmd[3]),
    .phy_ch3_col_valid      (phy_col_valid[3]),
    .phy_ch3_pc0_rd_data    (phy_rd_data[3][0]),
    .phy_ch3_pc0_rd_valid   (phy_rd_valid[3][0]),
    .phy_ch3_pc0_rd_first   (phy_rd_first[3][0]),
    .phy_ch3_pc1_rd_data    (phy_rd_data[3][1]),
    .phy_ch3_pc1_rd_valid   (phy_rd_valid[3][1]),
    .phy_ch3_pc1_rd_first   (phy_rd_first[3][1]),
    .phy_ch3_ready          (phy_ready[3]),
    .tsv_ch3_pc0_wr_lane    (tsv_wr_lane[3][0]),
    .tsv_ch3_pc0_wr_valid   (tsv_wr_valid[3][0]),
    .tsv_ch3_pc0_row_cmd    (tsv_row_cmd[3][0]),
    .tsv_ch3_pc0_row_sel    (tsv_row_sel[3][0]),
    .tsv_ch3_pc0_col_cmd    (tsv_col_cmd[3][0]),
    .tsv_ch3_pc0_col_sel    (tsv_col_sel[3][0]),
    .tsv_ch3_pc0_rd_lane    (tsv_rd_lane[3][0]),
    .tsv_ch3_pc0_rd_valid   (tsv_rd_valid[3][0]),
    .tsv_ch3_pc0_rd_first   (tsv_rd_first[3][0]),
    .tsv_ch3_pc1_wr_lane    (tsv_wr_lane[3][1]),
    .tsv_ch3_pc1_wr_valid   (tsv_wr_valid[3][1]),
    .tsv_ch3_pc1_row_cmd    (tsv_row_cmd[3][1]),
    .tsv_ch3_pc1_row_sel    (tsv_row_sel[3][1]),
    .tsv_ch3_pc1_col_cmd    (tsv_col_cmd[3][1]),
    .tsv_ch3_pc1_col_sel    (tsv_col_sel[3][1]),
    .tsv_ch3_pc1_rd_lane    (tsv_rd_lane[3][1]),
    .tsv_ch3_pc1_rd_valid   (tsv_rd_valid[3][1]),
    .tsv_ch3_pc1_rd_first   (tsv_rd_first[3][1]),
    .phy_ch4_pc0_wr_data    (phy_wr_data[4][0]),
    .phy_ch4_pc0_wr_valid   (phy_wr_valid[4][0]),
    .phy_ch4_pc1_wr_data    (phy_wr_data[4][1]),
    .phy_ch4_pc1_wr_valid   (phy_wr_valid[4][1]),
    .phy_ch4_row_cmd        (phy_row_cmd[4]),
    .phy_ch4_row_valid      (phy_row_valid[4]),
    .phy_ch4_col_cmd        (phy_col_cmd[4]),
    .phy_ch4_col_valid      (phy_col_valid[4]),
    .phy_ch4_pc0_rd_data    (phy_rd_data[4][0]),
    .phy_ch4_pc0_rd_valid   (phy_rd_valid[4][0]),
    .phy_ch4_pc0_rd_first   (phy_rd_first[4][0]),
    .phy_ch4_pc1_rd_data    (phy_rd_data[4][1]),
    .phy_ch4_pc1_rd_valid   (phy_rd_valid[4][1]),
    .phy_ch4_pc1_rd_first   (phy_rd_first[4][1]),
    .phy_ch4_ready          (phy_ready[4]),
    .tsv_ch4_pc0_wr_lane    (tsv_wr_lane[4][0]),
    .tsv_ch4_pc0_wr_valid   (tsv_wr_valid[4][0]),
    .tsv_ch4_pc0_row_cmd    (tsv_row_cmd[4][0]),
    .tsv_ch4_pc0_row_sel    (tsv_row_sel[4][0]),
    .tsv_ch4_pc0_col_cmd    (tsv_col_cmd[4][0]),
    .tsv_ch4_pc0_col_sel    (tsv_col_sel[4][0]),
    .tsv_ch4_pc0_rd_lane    (tsv_rd_lane[4][0]),
    .tsv_ch4_pc0_rd_valid   (tsv_rd_valid[4][0]),
    .tsv_ch4_pc0_rd_first   (tsv_rd_first[4][0]),
    .tsv_ch4_pc1_wr_lane    (tsv_wr_lane[4][1]),
    .tsv_ch4_pc1_wr_valid   (tsv_wr_valid[4][1]),
    .tsv_ch4_pc1_row_cmd    (tsv_row_cmd[4][1]),
    .tsv_ch4_pc1_row_sel    (tsv_row_sel[4][1]),
    .tsv_ch4_pc1_col_cmd    (tsv_col_cmd[4][1]),
    .tsv_ch4_pc1_col_sel    (tsv_col_sel[4][1]),
    .tsv_ch4_pc1_rd_lane    (tsv_rd_lane[4][1]),
    .tsv_ch4_pc1_rd_valid   (tsv_rd_valid[4][1]),
    .tsv_ch4_pc1_rd_first   (tsv_rd_first[4][1]),
    .phy_ch5_pc0_wr_data    (phy_wr_data[5][0]),
    .phy_ch5_pc0_wr_valid   (phy_wr_valid[5][0]),
    .phy_ch5_pc1_wr_data    (phy_wr_data[5][1]),
    .phy_ch5_pc1_wr_valid   (phy_wr_valid[5][1]),
    .phy_ch5_row_cmd        (phy_row_cmd[5]),
    .phy_ch5_row_valid      (phy_row_valid[5]),
    .phy_ch5_col_cmd        (phy_col_cmd[5]),
    .phy_ch5_col_valid      (phy_col_valid[5]),
    .phy_ch5_pc0_rd_data    (phy_rd_data[5][0]),
    .phy_ch5_pc0_rd_valid   (phy_rd_valid[5][0]),
    .phy_ch5_pc0_rd_first   (phy_rd_first[5][0]),
    .phy_ch5_pc1_rd_data    (phy_rd_data[5][1]),
    .phy_ch5_pc1_rd_valid   (phy_rd_valid[5][1]),
    .phy_ch5_pc1_rd_first   (phy_rd_first[5][1]),
    .phy_ch5_ready          (phy_ready[5]),
    .tsv_ch5_pc0_wr_lane    (tsv_wr_lane[5][0]),
    .tsv_ch5_pc0_wr_valid   (tsv_wr_valid[5][0]),
    .tsv_ch5_pc0_row_cmd    (tsv_row_cmd[5][0]),
    .tsv_ch5_pc0_row_sel    (tsv_row_sel[5][0]),
    .tsv_ch5_pc0_col_cmd    (tsv_col_cmd[5][0]),
    .tsv_ch5_pc0_col_sel    (tsv_col_sel[5][0]),
    .tsv_ch5_pc0_rd_lane    (tsv_rd_lane[5][0]),
    .tsv_ch5_pc0_rd_valid   (tsv_rd_valid[5][0]),
    .tsv_ch5_pc0_rd_first   (tsv_rd_first[5][0]),
    .tsv_ch5_pc1_wr_lane    (tsv_wr_lane[5][1]),
    .tsv_ch5_pc1_wr_valid   (tsv_wr_valid[5][1]),
    .tsv_ch5_pc1_row_cmd    (tsv_row_cmd[5][1]),
    .tsv_ch5_pc1_row_sel    (tsv_row_sel[5][1]),
    .tsv_ch5_pc1_col_cmd    (tsv_col_cmd[5][1]),
    .tsv_ch5_pc1_col_sel    (tsv_col_sel[5][1]),
    .tsv_ch5_pc1_rd_lane    (tsv_rd_lane[5][1]),
    .tsv_ch5_pc1_rd_valid   (tsv_rd_valid[5][1]),
    .tsv_ch5_pc1_rd_first   (tsv_rd_first[5][1]),
    .phy_ch6_pc0_wr_data    (phy_wr_data[6][0]),
    .phy_ch6_pc0_wr_valid   (phy_wr_valid[6][0]),
    .phy_ch6_pc1_wr_data    (phy_wr_data[6][1]),
    .phy_ch6_pc1_wr_valid   (phy_wr_valid[6][1]),
    .phy_ch6_row_cmd        (phy_row_cmd[6]),
    .phy_ch6_row_valid      (phy_row_valid[6]),
    .phy_ch6_col_cmd        (phy_col_cmd[6]),
    .phy_ch6_col_valid      (phy_col_valid[6]),
    .phy_ch6_pc0_rd_data    (phy_rd_data[6][0]),
    .phy_ch6_pc0_rd_valid   (phy_rd_valid[6][0]),
    .phy_ch6_pc0_rd_first   (phy_rd_first[6][0]),
    .phy_ch6_pc1_rd_data    (phy_rd_data[6][1]),
    .phy_ch6_pc1_rd_valid   (phy_rd_valid[6][1]),
    .phy_ch6_pc1_rd_first   (phy_rd_first[6][1]),
    .phy_ch6_ready          (phy_ready[6]),
    .tsv_ch6_pc0_wr_lane    (tsv_wr_lane[6][0]),
    .tsv_ch6_pc0_wr_valid   (tsv_wr_valid[6][0]),
    .tsv_ch6_pc0_row_cmd    (tsv_row_cmd[6][0]),
    .tsv_ch6_pc0_row_sel    (tsv_row_sel[6][0]),
    .tsv_ch6_pc0_col_cmd    (tsv_col_cmd[6][0]),
    .tsv_ch6_pc0_col_sel    (tsv_col_sel[6][0]),
    .tsv_ch6_pc0_rd_lane    (tsv_rd_lane[6][0]),
    .tsv_ch6_pc0_rd_valid   (tsv_rd_valid[6][0]),
    .tsv_ch6_pc0_rd_first   (tsv_rd_first[6][0]),
    .tsv_ch6_pc1_wr_lane    (tsv_wr_lane[6][1]),
    .tsv_ch6_pc1_wr_valid   (tsv_wr_valid[6][1]),
    .tsv_ch6_pc1_row_cmd    (tsv_row_cmd[6][1]),
    .tsv_ch6_pc1_row_sel    (tsv_row_sel[6][1]),
    .tsv_ch6_pc1_col_cmd    (tsv_col_cmd[6][1]),
    .tsv_ch6_pc1_col_sel    (tsv_col_sel[6][1]),
    .tsv_ch6_pc1_rd_lane    (tsv_rd_lane[6][1]),
    .tsv_ch6_pc1_rd_valid   (tsv_rd_valid[6][1]),
    .tsv_ch6_pc1_rd_first   (tsv_rd_first[6][1]),
    .phy_ch7_pc0_wr_data    (phy_wr_data[7][0]),
    .phy_ch7_pc0_wr_valid   (phy_wr_valid[7][0]),
    .phy_ch7_pc1_wr_data    (phy_wr_data[7][1]),
    .phy_ch7_pc1_wr_valid   (phy_wr_valid[7][1]),
    .phy_ch7_row_cmd        (phy_row_cmd[7]),
    .phy_ch7_row_valid      (phy_row_valid[7]),
    .phy_ch7_col_cmd        (phy_col_cmd[7]),
    .phy_ch7_col_valid      (phy_col_valid[7]),
    .phy_ch7_pc0_rd_data    (phy_rd_data[7][0]),
    .phy_ch7_pc0_rd_valid   (phy_rd_valid[7][0]),
    .phy_ch7_pc0_rd_first   (phy_rd_first[7][0]),
    .phy_ch7_pc1_rd_data    (phy_rd_data[7][1]),
    .phy_ch7_pc1_rd_valid   (phy_rd_valid[7][1]),
    .phy_ch7_pc1_rd_first   (phy_rd_first[7][1]),
    .phy_ch7_ready          (phy_ready[7]),
    .tsv_ch7_pc0_wr_lane    (tsv_wr_lane[7][0]),
    .tsv_ch7_pc0_wr_valid   (tsv_wr_valid[7][0]),
    .tsv_ch7_pc0_row_cmd    (tsv_row_cmd[7][0]),
    .tsv_ch7_pc0_row_sel    (tsv_row_sel[7][0]),
    .tsv_ch7_pc0_col_cmd    (tsv_col_cmd[7][0]),
    .tsv_ch7_pc0_col_sel    (tsv_col_sel[7][0]),
    .tsv_ch7_pc0_rd_lane    (tsv_rd_lane[7][0]),
    .tsv_ch7_pc0_rd_valid   (tsv_rd_valid[7][0]),
    .tsv_ch7_pc0_rd_first   (tsv_rd_first[7][0]),
    .tsv_ch7_pc1_wr_lane    (tsv_wr_lane[7][1]),
    .tsv_ch7_pc1_wr_valid   (tsv_wr_valid[7][1]),
    .tsv_ch7_pc1_row_cmd    (tsv_row_cmd[7][1]),
    .tsv_ch7_pc1_row_sel    (tsv_row_sel[7][1]),
    .tsv_ch7_pc1_col_cmd    (tsv_col_cmd[7][1]),
    .tsv_ch7_pc1_col_sel    (tsv_col_sel[7][1]),
    .tsv_ch7_pc1_rd_lane    (tsv_rd_lane[7][1]),
    .tsv_ch7_pc1_rd_valid   (tsv_rd_valid[7][1]),
    .tsv_ch7_pc1_rd_first   (tsv_rd_first[7][1])
  );

  axil_master u_axil (
    .clk_core       (clk_core),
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
    .s_axil_rready  (s_axil_rready)
  );

  register_model registers;
  phy_driver drivers [CHANNELS];
  random_source test_rng;
  random_source phy_rng;
  random_source core_rng;

  longint core_edges = 0;
  longint phy_edges = 0;
  realtime last_phy_edge = 0;
  realtime core_rise = -1;
  realtime phy_rise = -1;

  // checks switched by the test sequence
  bit control_checks = 0;
  bit lenient = 0;
  bit cfg_phase_watch = 0;
  bit cfg_phase_low = 0;
  bit [CHANNELS-1:0] tsv_quiet = '0;
  bit [CHANNELS-1:0] read_quiet = '0;
  bit [CHANNELS-1:0] ready_low = '0;
  logic last_cfg_phase = 0;

  // throughput window
  bit measuring = 0;
  longint measure_core_from = 0;
  longint measure_phy_from = 0;
  int measure_cycles = 0;
  longint window_bursts [CHANNELS][PCS];

  int run_latency = 0;
  int bursts_figure = -1;

  // channel registers as the slices hold them, edge by edge
  typedef struct {
    longint due;
    taken_write_t write;
  } landing_t;

  register_model slice_registers;
  landing_t landings [$];
  longint cfg_clear_edge [CHANNELS];
  bit [3:0][CHANNELS-1:0] enable_history;
  logic [CHANNELS-1:0][PCS-1:0][TSV_LANES-1:0] idle_now;
  logic [CHANNELS-1:0][PCS-1:0][TSV_LANES-1:0] idle_history [4];
  longint change_edge [CHANNELS];
  string change_cause [CHANNELS];
  longint lanes_first_high [CHANNELS][PCS];
  longint lanes_last_high [CHANNELS][PCS];
  longint valid_last_high [CHANNELS][PCS];
  bit scan_pulsing = 0;

  // next values driven into the design
  logic [CHANNELS-1:0][PCS-1:0][TSV_LANES-1:0] next_rd_lane;
  logic [CHANNELS-1:0][PCS-1:0] next_rd_valid;
  logic [CHANNELS-1:0][PCS-1:0] next_rd_first;
  logic [CHANNELS-1:0][PCS-1:0][HALF_BITS-1:0] next_wr_data;
  logic [CHANNELS-1:0][PCS-1:0] next_wr_valid;
  logic [CHANNELS-1:0][24:0] next_row_cmd;
  logic [CHANNELS-1:0] next_row_valid;
  logic [CHANNELS-1:0][16:0] next_col_cmd;
  logic [CHANNELS-1:0] next_col_valid;

  function automatic realtime ps(int value);
    return value / 1000.0;
  endfunction

  // TSV side

  function automatic void observe_tsv(int channel, int pc, longint cycle);
    dram_model dram;
    lane_checker lane;
    bundle_t seen;
    bundle_t found;
    logic write_valid;
    logic [3:0] row_sel;
    logic [3:0] col_sel;
    logic [20:0] row_cmd;
    logic [12:0] col_cmd;
    logic [TSV_LANES-1:0] lanes;
    longint landed;
    bit idle_high;

    dram = drivers[channel].drams[pc];
    lane = drivers[channel].lanes[pc];
    write_valid = tsv_wr_valid[channel][pc];
    row_sel = tsv_row_sel[channel][pc];
    col_sel = tsv_col_sel[channel][pc];
    row_cmd = tsv_row_cmd[channel][pc];
    col_cmd = tsv_col_cmd[channel][pc];
    lanes = tsv_wr_lane[channel][pc];

    if ($isunknown({write_valid, row_sel, col_sel})) begin
      fail($sformatf("%s TSV select or write valid unknown", lane.name()));
      return;
    end
    if (tsv_quiet[channel] && (write_valid || row_sel != 0 || col_sel != 0))
      fail($sformatf("%s TSV side active while the channel is closed or in reset: selects %b %b, write valid %b",
                     lane.name(), row_sel, col_sel, write_valid));
    if (row_sel == 0 && row_cmd !== '0)
      fail($sformatf("%s row command field %06h without a select", lane.name(), row_cmd));
    if (col_sel == 0 && col_cmd !== '0)
      fail($sformatf("%s column command field %04h without a select", lane.name(), col_cmd));
    if (row_sel != 0 && !$onehot(row_sel))
      fail($sformatf("%s row select %b not one-hot", lane.name(), row_sel));
    if (col_sel != 0 && !$onehot(col_sel))
      fail($sformatf("%s column select %b not one-hot", lane.name(), col_sel));

    seen.cycle = cycle;
    seen.epoch = 0;
    seen.lossable = 0;
    seen.row_valid = row_sel != 0;
    seen.row_fields = row_cmd;
    seen.row_select = row_sel;
    seen.column_valid = col_sel != 0;
    seen.column_fields = col_cmd;
    seen.column_select = col_sel;
    seen.write_valid = write_valid;
    seen.write_half = '0;
    idle_high = 0;
    if (write_valid) begin
      if ($isunknown(lanes) && !lenient)
        fail($sformatf("%s write lanes unknown", lane.name()));
      seen.write_half = dram.receive(lanes, 0, idle_high);
    end

    // a half steered with the other maps is tried when the loaded ones fail
    if (!empty_bundle(seen)) begin
      bit matched;
      landed = dram.bursts_written;
      matched = lane.match(seen, cycle, lenient || write_valid && dram.other, found);
      if (!matched && write_valid && dram.other) begin
        seen.write_half = dram.receive(lanes, 1, idle_high);
        matched = lane.match(seen, cycle, lenient, found);
      end
      if (idle_high && !lenient)
        fail($sformatf("%s failed or spare write lane not low", lane.name()));
      if (matched)
        dram.accept(seen, cycle, !found.lossable && !lenient, core_rng);
      if (measuring && cycle >= measure_core_from && cycle < measure_core_from + measure_cycles)
        window_bursts[channel][pc] += dram.bursts_written - landed;
    end
    dram.expire(cycle, lenient);
  endfunction

  // write lanes

  // A register write reaches slice C 2 + C clk_cfg edges after the edge that
  // takes it. The configuration reset passes two synchronizer stages and the
  // divider's register, reaches slice C C + 1 edges later and clears MODE and
  // the maps on the edge after that.
  localparam int LAND_AFTER_TAKE = 4;
  localparam int CLEAR_AFTER_PIN = 4;

  function automatic tsv_t idle_lanes(map_vector_t vector, int pc);
    tsv_t idle;
    for (int group = 0; group < GROUPS; group++) begin
      int low;
      int high;
      lane_map_t map;
      sort_positions(get_position(vector, pc, 0, group, 0), get_position(vector, pc, 0, group, 1), low, high);
      map = write_lane_map(low, high);
      for (int j = 0; j < GROUP_LANES; j++)
        idle[GROUP_LANES * group + j] = map[j] == NO_LANE;
    end
    return idle;
  endfunction

  // everything that lands on the edge before this one, cycle being this edge's number
  function automatic void land_registers(longint cycle);
    bit [CHANNELS-1:0] was_enabled;
    enable_history = {enable_history[2:0], enable_history[0]};
    for (int age = 3; age > 0; age--)
      idle_history[age] = idle_history[age - 1];
    idle_history[0] = idle_now;
    if (u_axil.taken_writes.size() == 0 && landings.size() == 0 && cfg_clear_edge[CHANNELS - 1] < 0)
      return;
    was_enabled = enable_history[0];

    while (u_axil.taken_writes.size() > 0 && u_axil.taken_writes[0].taken_time < $realtime - ps(1)) begin
      landing_t landing;
      longint taken_edge;
      register_kind_t kind;
      int channel;
      int index;
      landing.write = u_axil.taken_writes.pop_front();
      decode_address(landing.write.address, kind, channel, index);
      taken_edge = cycle - longint'($rtoi(($realtime - landing.write.taken_time) / period + 0.5));
      landing.due = taken_edge + LAND_AFTER_TAKE + 2 * channel;
      if (kind == REG_MODE)
        change_cause[channel] = $sformatf("MODE write taken at clk_core edge %0d", taken_edge);
      landings.push_back(landing);
    end

    for (int index = 0; index < landings.size(); index++)
      if (landings[index].due <= cycle - 1) begin
        register_kind_t kind;
        int channel;
        int word;
        decode_address(landings[index].write.address, kind, channel, word);
        void'(slice_registers.write(landings[index].write.address, landings[index].write.data,
                                    landings[index].write.strobe));
        if (kind == REG_MAP)
          for (int pc = 0; pc < PCS; pc++)
            idle_now[channel][pc] = idle_lanes(slice_registers.map[channel], pc);
        landings.delete(index);
        index--;
      end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (cfg_clear_edge[channel] >= 0 && cfg_clear_edge[channel] <= cycle - 1) begin
        slice_registers.mode[channel] = MODE_RESET;
        slice_registers.map[channel] = '1;
        for (int pc = 0; pc < PCS; pc++)
          idle_now[channel][pc] = idle_lanes(slice_registers.map[channel], pc);
        cfg_clear_edge[channel] = -1;
      end
      if (slice_registers.enabled(channel) != was_enabled[channel])
        change_edge[channel] = cycle - 1;
      enable_history[0][channel] = slice_registers.enabled(channel);
    end
    idle_history[0] = idle_now;
  endfunction

  // The lanes seen at this edge left on the edge before. The tile registers
  // ENABLE once, and its lane registers load 0 from the next edge on, as the
  // write valid does. The map passes three registers.
  function automatic void check_write_lanes(longint cycle);
    bit [CHANNELS-1:0] closed;
    bit [CHANNELS-1:0] last_open;
    bit [CHANNELS-1:0] first_open;
    longint left;
    left = cycle - 1;
    closed = ~enable_history[2];
    last_open = ~enable_history[1] & enable_history[2];
    first_open = enable_history[2] & ~enable_history[3];

    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (closed[channel] && (tsv_wr_lane[channel] !== '0 || tsv_wr_valid[channel] !== '0 ||
                              tsv_row_sel[channel] !== '0 || tsv_col_sel[channel] !== '0))
        for (int pc = 0; pc < PCS; pc++) begin
          if (tsv_wr_lane[channel][pc] !== '0)
            fail($sformatf("ch%0d pc%0d write lanes %038h after clk_core edge %0d, with the channel closed",
                           channel, pc, tsv_wr_lane[channel][pc], left));
          if (tsv_wr_valid[channel][pc] !== 1'b0 || tsv_row_sel[channel][pc] !== '0 ||
              tsv_col_sel[channel][pc] !== '0)
            fail($sformatf("ch%0d pc%0d write valid or select high after clk_core edge %0d, with the channel closed",
                           channel, pc, left));
        end

      // the PHY drives random data in every cycle, valid or not
      if (last_open[channel] || first_open[channel])
        for (int pc = 0; pc < PCS; pc++)
          if (tsv_wr_lane[channel][pc] === '0)
            fail($sformatf("ch%0d pc%0d write lanes all low after clk_core edge %0d, the %s open", channel, pc,
                           left, last_open[channel] ? "last" : "first"));

      // edges around the last change, for the report
      if (left >= change_edge[channel] - 2 && left <= change_edge[channel] + 3)
        for (int pc = 0; pc < PCS; pc++) begin
          if (tsv_wr_lane[channel][pc] !== '0) begin
            if (lanes_first_high[channel][pc] <= change_edge[channel])
              lanes_first_high[channel][pc] = left;
            lanes_last_high[channel][pc] = left;
          end
          if (tsv_wr_valid[channel][pc] === 1'b1)
            valid_last_high[channel][pc] = left;
        end
    end

    if ((tsv_wr_lane & idle_history[3]) !== '0)
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int pc = 0; pc < PCS; pc++)
          if ((tsv_wr_lane[channel][pc] & idle_history[3][channel][pc]) !== '0)
            fail($sformatf("ch%0d pc%0d failed or spare write lanes %038h high after clk_core edge %0d", channel,
                           pc, tsv_wr_lane[channel][pc] & idle_history[3][channel][pc], left));
  endfunction

  function automatic void report_edges(int channel);
    string text;
    bit enabled;
    enabled = slice_registers.enabled(channel);
    text = $sformatf("ch%0d ENABLE %s on clk_core edge %0d (%s)", channel, enabled ? "set" : "cleared",
                     change_edge[channel], change_cause[channel]);
    for (int pc = 0; pc < PCS; pc++)
      if (enabled)
        text = {text, $sformatf(", pc%0d lanes first high after edge %0d", pc, lanes_first_high[channel][pc])};
      else
        text = {text, $sformatf(", pc%0d lanes last high after edge %0d, valid after %0d", pc,
                                lanes_last_high[channel][pc], valid_last_high[channel][pc])};
    $display("%s", text);
  endfunction

  // A pulse between clock edges gates the lanes and nothing else. A clk_phy
  // rise inside the pulse would load every FIFO slot through the open gates,
  // so the pulse keeps 160 ps clear of the next one.
  task automatic scan_pulse();
    logic [CHANNELS-1:0][PCS-1:0][TSV_LANES-1:0] held;
    @(posedge clk_core);
    #(ps(40));
    if (phy_rise + period - $realtime < ps(160)) begin
      @(posedge clk_phy);
      #(ps(40));
    end
    held = tsv_wr_lane;
    scan_en = 1;
    #(ps(50));
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int pc = 0; pc < PCS; pc++)
        if (tsv_wr_lane[channel][pc] !== '0)
          fail($sformatf("%s write lanes %038h with scan_en high", drivers[channel].lanes[pc].name(),
                         tsv_wr_lane[channel][pc]));
    scan_en = 0;
    #(ps(10));
    if (tsv_wr_lane !== held)
      fail("write lanes changed across a scan_en pulse");
  endtask

  always @(posedge clk_core) begin : core_side
    longint cycle;
    cycle = core_edges;
    core_edges <= core_edges + 1;
    land_registers(cycle);
    if (control_checks)
      check_write_lanes(cycle);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int pc = 0; pc < PCS; pc++) begin
        bit valid;
        bit first;
        tsv_t lanes;
        if (control_checks)
          observe_tsv(channel, pc, cycle);
        if (phy_ready[channel] === 1'b1)
          drivers[channel].drams[pc].spurious = 0;
        drive_read(drivers[channel].drams[pc], drivers[channel].lanes[pc], cycle + 1, $realtime + period, core_rng,
                   valid, first, lanes);
        next_rd_valid[channel][pc] = valid;
        next_rd_first[channel][pc] = first;
        next_rd_lane[channel][pc] = lanes;
      end

    if (control_checks) begin
      if ($isunknown(cfg_phase))
        fail("cfg_phase unknown");
      if (cfg_phase_low && cfg_phase !== 1'b0)
        fail("cfg_phase high while the configuration logic is in reset");
      if (cfg_phase_watch && cfg_phase === last_cfg_phase)
        fail("cfg_phase did not alternate");
    end
    last_cfg_phase = cfg_phase;

    #(drive_delay);
    tsv_rd_lane = next_rd_lane;
    tsv_rd_valid = next_rd_valid;
    tsv_rd_first = next_rd_first;
  end

  // PHY side

  always @(posedge clk_phy) begin : phy_side
    longint cycle;
    cycle = phy_edges + 1;
    phy_edges <= phy_edges + 1;
    last_phy_edge <= $realtime;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic ready;
      ready = phy_ready[channel];
      if (control_checks) begin
        if ($isunknown(ready))
          fail($sformatf("ch%0d phy_ready unknown", channel));
        if (ready_low[channel] && ready !== 1'b0)
          fail($sformatf("ch%0d phy_ready high while the channel is closed or in reset", channel));
        for (int pc = 0; pc < PCS; pc++) begin
          lane_checker lane;
          longint delivered;
          lane = drivers[channel].lanes[pc];
          if (read_quiet[channel] && phy_rd_valid[channel][pc] !== 1'b0)
            fail($sformatf("%s read half on the PHY side while the channel is closed or in reset", lane.name()));
          delivered = lane.reads_delivered;
          lane.read_sample(phy_rd_valid[channel][pc], phy_rd_first[channel][pc], phy_rd_data[channel][pc],
                           last_phy_edge, period, lenient);
          if (measuring && phy_edges >= measure_phy_from && phy_edges < measure_phy_from + measure_cycles)
            window_bursts[channel][pc] += lane.reads_delivered - delivered;
        end
      end
      drivers[channel].step(cycle, ready);
      next_row_valid[channel] = drivers[channel].row_valid;
      next_row_cmd[channel] = drivers[channel].row_command;
      next_col_valid[channel] = drivers[channel].column_valid;
      next_col_cmd[channel] = drivers[channel].column_command;
      for (int pc = 0; pc < PCS; pc++) begin
        next_wr_valid[channel][pc] = drivers[channel].write_valid[pc];
        next_wr_data[channel][pc] = drivers[channel].write_half[pc];
      end
    end

    #(drive_delay);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (drivers[channel].first_write_due && phy_ready[channel] === 1'b1) begin
        drivers[channel].start_first_write(cycle);
        next_row_valid[channel] = drivers[channel].row_valid;
        next_row_cmd[channel] = drivers[channel].row_command;
        next_col_valid[channel] = drivers[channel].column_valid;
        next_col_cmd[channel] = drivers[channel].column_command;
      end
    phy_row_valid = next_row_valid;
    phy_row_cmd = next_row_cmd;
    phy_col_valid = next_col_valid;
    phy_col_cmd = next_col_cmd;
    phy_wr_valid = next_wr_valid;
    phy_wr_data = next_wr_data;
  end

  // clocks

  always @(posedge clk_core)
    core_rise = $realtime;

  always @(posedge clk_phy)
    phy_rise = $realtime;

  function automatic bit near(realtime a, realtime b);
    return a - b < ps(1) / 2.0 && b - a < ps(1) / 2.0;
  endfunction

  // a clock edge in this time step, whether its process has run yet or not
  function automatic bit on_clock_edge();
    return near($realtime, core_rise) || near($realtime, core_rise + period) || near($realtime, phy_rise) ||
           near($realtime, phy_rise + period);
  endfunction

  task automatic run_core_clock();
    clk_core = 0;
    forever begin
      #(half_low) clk_core = 1;
      #(half_high) clk_core = 0;
    end
  endtask

  // a stretch holds clk_phy low, which moves its phase or stops it for whole cycles
  task automatic run_phy_clock();
    clk_phy = 0;
    #(ps(phase_ps));
    forever begin
      #(half_low) clk_phy = 1;
      #(half_high) clk_phy = 0;
      if (phy_stretch > 0) begin
        #(phy_stretch);
        phy_stretch = 0;
      end
    end
  endtask

  task automatic watchdog();
    fork
      begin
        #(period * 120000);
        fail("watchdog: the run did not end");
        $display("BENCH FAIL watchdog");
        $finish;
      end
      forever begin
        @(posedge clk_core);
        if (error_count >= 200) begin
          $display("BENCH FAIL %0d mismatches, run stopped", error_count);
          $finish;
        end
      end
    join_none
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_phy(int cycles);
    repeat (cycles) @(posedge clk_phy);
  endtask

  task automatic wait_ready(bit [CHANNELS-1:0] channels, int limit);
    int waited;
    waited = 0;
    while ((phy_ready & channels) !== channels) begin
      if (waited == limit) begin
        fail($sformatf("phy_ready did not rise within %0d cycles (%b of %b)", limit, phy_ready, channels));
        return;
      end
      @(posedge clk_phy);
      waited++;
    end
  endtask

  // phy_ready rise

  // Edge 1 is the first clk_phy edge after the call, and channel C is due
  // step * C edges later than channel 0.
  task automatic watch_ready_rise(bit [CHANNELS-1:0] channels, int earliest, int latest, int step, string reference);
    bit [CHANNELS-1:0] waiting;
    string edges;
    waiting = channels;
    edges = "";
    for (int count = 1; waiting != '0; count++) begin
      @(posedge clk_phy);
      #(drive_delay);
      for (int channel = 0; channel < CHANNELS; channel++)
        if (waiting[channel]) begin
          int first;
          int last;
          first = earliest + step * channel;
          last = latest + step * channel;
          if (phy_ready[channel] === 1'b1) begin
            waiting[channel] = 0;
            edges = {edges, $sformatf(" ch%0d:%0d", channel, count)};
            if (count < first)
              fail($sformatf("ch%0d phy_ready rose at clk_phy edge %0d after %s, edge %0d at the earliest", channel,
                             count, reference, first));
          end else if (count >= last) begin
            waiting[channel] = 0;
            edges = {edges, $sformatf(" ch%0d:late", channel)};
            fail($sformatf("ch%0d phy_ready still low at clk_phy edge %0d after %s, edge %0d at the latest", channel,
                           count, reference, last));
          end
        end
    end
    $display("phy_ready rose after %s at clk_phy edge%s", reference, edges);
  endtask

  // register access

  function automatic axil_request_t write_request(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    axil_request_t request;
    request.do_write = 1;
    request.write_address = address;
    request.write_data = data;
    request.strobe = strobe;
    request.aw_delay = 0;
    request.w_delay = 0;
    request.b_delay = 0;
    request.do_read = 0;
    request.read_address = '0;
    request.ar_delay = 0;
    request.r_delay = 0;
    return request;
  endfunction

  function automatic axil_request_t read_request(bit [11:0] address);
    axil_request_t request;
    request = write_request('0, '0, '0);
    request.do_write = 0;
    request.do_read = 1;
    request.read_address = address;
    return request;
  endfunction

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axil_result_t result;
    bit [1:0] expected;
    u_axil.transfer(write_request(address, data, strobe), result);
    expected = registers.write(address, data, strobe);
    if (!result.dropped && result.bresp !== expected)
      fail($sformatf("write %03h: response %0d, expected %0d", address, result.bresp, expected));
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    axil_result_t result;
    u_axil.transfer(read_request(address), result);
    data = result.rdata;
    response = result.rresp;
  endtask

  task automatic check_register(bit [11:0] address);
    bit [31:0] data;
    bit [31:0] expected;
    bit [1:0] response;
    bit [1:0] expected_response;
    axi_read(address, data, response);
    expected_response = registers.read(address, expected);
    if (response !== expected_response || data !== expected)
      fail($sformatf("read %03h: %08h response %0d, expected %08h response %0d", address, data, response, expected,
                     expected_response));
  endtask

  task automatic read_count(int channel, int kind, output int pc0, output int pc1);
    bit [31:0] data;
    bit [1:0] response;
    axi_read(register_address(channel, OFFSET_PARITY_COUNT + 4 * kind), data, response);
    if (response !== RESP_OKAY)
      fail($sformatf("ch%0d counter read answered %0d", channel, response));
    pc0 = int'(data[15:0]);
    pc1 = int'(data[31:16]);
  endtask

  // repair maps

  function automatic map_vector_t two_failure_map(int adjacent_percent);
    map_vector_t vector;
    vector = '1;
    for (int pc = 0; pc < PCS; pc++)
      for (int direction = 0; direction < 2; direction++)
        for (int group = 0; group < GROUPS; group++) begin
          int first;
          int second;
          first = test_rng.below(GROUP_LANES);
          if (test_rng.chance(adjacent_percent))
            second = first == GROUP_LANES - 1 ? first - 1 : first + 1;
          else
            do
              second = test_rng.below(GROUP_LANES);
            while (second == first);
          if (test_rng.chance(50)) begin
            int swap;
            swap = first;
            first = second;
            second = swap;
          end
          vector = set_position(vector, pc, direction, group, 0, 6'(first));
          vector = set_position(vector, pc, direction, group, 1, 6'(second));
        end
    return vector;
  endfunction

  // edge pairs, unsorted pairs, repeats and out-of-range positions, spread over every group
  function automatic map_vector_t corner_map(int channel, int rotation);
    int pairs [20][2] = '{'{0, 1}, '{1, 0}, '{36, 37}, '{37, 36}, '{0, 37}, '{1, 36}, '{36, 0}, '{0, 63},
                          '{37, 63}, '{63, 36}, '{5, 5}, '{38, 5}, '{63, 63}, '{50, 40}, '{20, 21}, '{21, 20},
                          '{10, 20}, '{19, 18}, '{1, 2}, '{35, 36}};
    map_vector_t vector;
    vector = '1;
    for (int pc = 0; pc < PCS; pc++)
      for (int direction = 0; direction < 2; direction++)
        for (int group = 0; group < GROUPS; group++) begin
          int pick;
          pick = ((pc * 2 + direction) * GROUPS + group + rotation + 3 * channel) % 20;
          vector = set_position(vector, pc, direction, group, 0, 6'(pairs[pick][0]));
          vector = set_position(vector, pc, direction, group, 1, 6'(pairs[pick][1]));
        end
    return vector;
  endfunction

  // Pairs of odd positions two apart, unsorted and sorted in turn, walk over
  // every lane, because a lane compare whose constant is wrong in its lowest
  // bit differs only at an odd position. The last rounds put both positions
  // past the last lane, in both orders.
  localparam int WALK_ROUNDS = 23;

  function automatic map_vector_t walking_map(int round);
    int beyond [4][2] = '{'{40, 48}, '{48, 40}, '{38, 56}, '{56, 38}};
    map_vector_t vector;
    vector = '1;
    for (int pc = 0; pc < PCS; pc++)
      for (int direction = 0; direction < 2; direction++)
        for (int group = 0; group < GROUPS; group++) begin
          int step;
          int high;
          int low;
          int first;
          int second;
          step = (round + (pc * 2 + direction) * GROUPS + group) % 19;
          high = 2 * step + 1;
          low = high == 1 ? 37 : high - 2;
          first = round >= 19 ? beyond[round - 19][0] : round % 2 ? low : high;
          second = round >= 19 ? beyond[round - 19][1] : round % 2 ? high : low;
          vector = set_position(vector, pc, direction, group, 0, 6'(first));
          vector = set_position(vector, pc, direction, group, 1, 6'(second));
        end
    return vector;
  endfunction

  task automatic load_maps(int channel, map_vector_t vector);
    for (int word = 0; word < MAP_WORDS; word++)
      axi_write(register_address(channel, OFFSET_MAP + 4 * word), vector[32 * word +: 32]);
    for (int pc = 0; pc < PCS; pc++)
      drivers[channel].drams[pc].load_maps(registers.map[channel]);
  endtask

  // opening and closing channels

  // a reset or a closing port may cut a read burst after its half A has left
  function automatic void allow_cuts(bit [CHANNELS-1:0] channels, bit allowed);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel])
        for (int pc = 0; pc < PCS; pc++)
          drivers[channel].lanes[pc].cut_allowed = allowed;
  endfunction

  task automatic open_channels(bit [CHANNELS-1:0] channels, bit first_write = 0);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel]) begin
        drivers[channel].garbage = 0;
        drivers[channel].first_write_due = first_write && phy_ready[channel] !== 1'b1;
        drivers[channel].first_write_pc = channel % PCS;
        allow_cuts(8'(1 << channel), 0);
        for (int pc = 0; pc < PCS; pc++)
          drivers[channel].drams[pc].other = 0;
        for (int pc = 0; pc < PCS; pc++)
          drivers[channel].drams[pc].spurious = 0;
      end
    wait_core(6);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel]) begin
        tsv_quiet[channel] = 0;
        read_quiet[channel] = 0;
        ready_low[channel] = 0;
        if (phy_ready[channel] !== 1'b1)
          fork
            automatic bit [CHANNELS-1:0] opening = 8'(1 << channel);
            begin
              @(u_axil.write_taken);
              watch_ready_rise(opening, READY_AFTER_MODE, READY_AFTER_MODE_LATEST, 2,
                               "the clk_core edge that took the MODE write");
            end
          join_none
        axi_write(register_address(channel, OFFSET_MODE), registers.mode[channel] | 32'h1);
      end
    wait_ready(channels, 80);
  endtask

  // The register is taken to change no later than the edge that raises
  // bvalid, so the bounds below count from the edge that takes the response.
  task automatic close_channel(int channel, bit send_garbage);
    axil_result_t result;
    drivers[channel].open_window();
    allow_cuts(8'(1 << channel), 1);
    u_axil.transfer(write_request(register_address(channel, OFFSET_MODE), registers.mode[channel] & ~32'h1, 4'hF),
                    result);
    if (registers.write(register_address(channel, OFFSET_MODE), registers.mode[channel] & ~32'h1, 4'hF) !==
        result.bresp)
      fail($sformatf("ch%0d MODE write answered %0d", channel, result.bresp));
    tsv_quiet[channel] = 1;
    for (int pc = 0; pc < PCS; pc++)
      drivers[channel].lanes[pc].flush_expected();
    fork
      begin
        wait_core(4);
        ready_low[channel] = 1;
        wait_core(2);
        for (int pc = 0; pc < PCS; pc++)
          drivers[channel].drams[pc].spurious = 1;
        wait_core(4);
        read_quiet[channel] = 1;
        for (int pc = 0; pc < PCS; pc++)
          drivers[channel].lanes[pc].flush_reads();
        wait_core(4);
        drivers[channel].garbage = send_garbage;
      end
    join_none
  endtask

  // resets

  // phy_ready rise in clk_phy edges, from a pin's release or from the edge
  // that takes a MODE write setting ENABLE (channel 0, two more per channel)
  localparam int READY_AFTER_PIN = 20;
  localparam int READY_AFTER_PIN_LATEST = 23;
  localparam int READY_AFTER_MODE = 8;
  localparam int READY_AFTER_MODE_LATEST = 9;

  // TSV reads captured at this many clk_core edges after a pin's release never reach the PHY
  localparam int CAPTURES_DROPPED = 12;

  // The pin stays low for hold cycles, at least the four that the Interface
  // document asks for. The configuration reset reaches the channel
  // registers one after another along the register bus, so its bounds are
  // wider than those of the others.
  task automatic pulse_reset(string which, int hold, int new_phase_ps, bit discard_all);
    int quiet_after;
    int read_after;
    bit released;
    quiet_after = which == "cfg" ? 24 : 8;
    read_after = which == "cfg" ? 10 : 0;
    released = 0;

    @(posedge clk_core);
    #(ps(10 + test_rng.below(period_ps / 2)));
    cfg_phase_watch = 0;
    allow_cuts('1, 1);
    for (int channel = 0; channel < CHANNELS; channel++)
      drivers[channel].open_window();
    case (which)
      "core": begin
        rst_core_n = 0;
        registers.clear_counters();
      end
      "phy": rst_phy_n = 0;
      default: begin
        u_axil.abort = 1;
        rst_cfg_n = 0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          cfg_clear_edge[channel] = core_edges + CLEAR_AFTER_PIN + channel;
          if (registers.enabled(channel))
            change_cause[channel] = $sformatf("rst_cfg_n fell before clk_core edge %0d", core_edges);
        end
        registers.reset_cfg();
        for (int channel = 0; channel < CHANNELS; channel++)
          for (int pc = 0; pc < PCS; pc++)
            drivers[channel].drams[pc].expect_other_maps(registers.map[channel]);
      end
    endcase

    // The PHY side enters reset on the fourth clk_phy edge after a tile pin
    // falls (two synchronizer stages, the stretch register and the register
    // that merges both pins), so phy_ready is low in the cycle that the fifth
    // edge ends. A fall in the time step of a clk_phy edge is not judged.
    if (which != "cfg" && !near($realtime, phy_rise) && !near($realtime, phy_rise + period))
      fork
        begin
          wait_phy(4);
          @(posedge clk_phy);
          for (int channel = 0; channel < CHANNELS; channel++)
            if (phy_ready[channel] !== 1'b0)
              fail($sformatf("ch%0d phy_ready high in the cycle that ends with the fifth clk_phy edge after rst_%s_n fell, while the PHY side is in reset",
                             channel, which));
        end
      join_none

    fork
      begin
        #(hold * period + ps(10 + test_rng.below(period_ps / 2)));
        // A release in the time step of a clock edge would leave the edge
        // counts below to the simulator's event order, so it moves by 3 ps.
        if (on_clock_edge())
          #(ps(3));
        case (which)
          "core": rst_core_n = 1;
          "phy": rst_phy_n = 1;
          default: begin
            rst_cfg_n = 1;
            cfg_phase_low = 0;
            u_axil.abort = 0;
          end
        endcase
        released = 1;
        if (which != "cfg") begin
          bit [CHANNELS-1:0] enabled;
          for (int channel = 0; channel < CHANNELS; channel++) begin
            enabled[channel] = registers.mode[channel][0];
            for (int pc = 0; pc < PCS; pc++) begin
              drivers[channel].lanes[pc].dropped_from = $realtime;
              drivers[channel].lanes[pc].dropped_until = $realtime + CAPTURES_DROPPED * period;
            end
          end
          fork
            watch_ready_rise(enabled, READY_AFTER_PIN, READY_AFTER_PIN_LATEST, 0, $sformatf("rst_%s_n rose", which));
          join_none
        end
      end
      begin
        wait_core(4);
        cfg_phase_low = which == "cfg" && !released;
        wait_core(quiet_after - 4);
        tsv_quiet = '1;
        ready_low = '1;
        if (which != "cfg")
          for (int channel = 0; channel < CHANNELS; channel++)
            if (registers.enabled(channel) && tsv_wr_lane[channel] === '0)
              fail($sformatf("ch%0d write lanes cleared by rst_%s_n with ENABLE high", channel, which));
        for (int channel = 0; channel < CHANNELS; channel++)
          for (int pc = 0; pc < PCS; pc++) begin
            if (discard_all) begin
              drivers[channel].lanes[pc].clear_all();
              drivers[channel].drams[pc].writes.delete();
              drivers[channel].drams[pc].reads.delete();
              drivers[channel].drams[pc].frozen = 0;
            end
            drivers[channel].lanes[pc].flush_expected();
          end
        if (discard_all)
          lenient = 0;
        if (new_phase_ps >= 0) begin
          int shift;
          shift = (new_phase_ps - phase_ps + period_ps) % period_ps;
          phy_stretch = ps(shift == 0 ? period_ps : shift);
          phase_ps = new_phase_ps;
        end

        wait_core(read_after);
        read_quiet = '1;
        for (int channel = 0; channel < CHANNELS; channel++)
          for (int pc = 0; pc < PCS; pc++) begin
            drivers[channel].lanes[pc].flush_reads();
            drivers[channel].drams[pc].spurious = 1;
          end
      end
    join
    wait (released);

    // The stretched resets keep the ports quiet for eight cycles after the
    // pin rises. A configuration reset leaves the channels closed until they
    // are opened again.
    if (which != "cfg") begin
      wait_core(7);
      tsv_quiet = '0;
      read_quiet = '0;
      ready_low = '0;
    end
    allow_cuts('1, 0);
  endtask

  // start of every run

  task automatic boot(bit [CHANNELS-1:0] mapped, int map_style, bit enable);
    rst_core_n = 0;
    rst_phy_n = 0;
    rst_cfg_n = 0;
    wait_core(16);
    #(ps(10 + test_rng.below(period_ps - 20)));
    rst_core_n = 1;
    rst_phy_n = 1;
    rst_cfg_n = 1;

    begin
      int waited;
      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
      end while (cfg_phase !== 1'b1 && waited < 64);
      if (cfg_phase !== 1'b1)
        fail("cfg_phase never rose after reset");
    end
    wait_core(24);
    control_checks = 1;
    u_axil.checking = 1;
    cfg_phase_watch = 1;
    ready_low = '1;

    for (int channel = 0; channel < CHANNELS; channel++)
      drivers[channel].preload(64);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (mapped[channel])
        load_maps(channel, map_style == 0 ? two_failure_map(20) : corner_map(channel, 0));
    if (enable) begin
      ready_low = '0;
      for (int channel = 0; channel < CHANNELS; channel++)
        axi_write(register_address(channel, OFFSET_MODE), 32'h3);
      wait_ready('1, 80);
    end
  endtask

  task automatic set_traffic(traffic_t traffic, int burst_percent = 50, int filler_percent = 0,
                             int bad_parity_percent = 0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      drivers[channel].traffic = traffic;
      drivers[channel].burst_percent = burst_percent;
      drivers[channel].filler_percent = filler_percent;
      drivers[channel].bad_parity_percent = bad_parity_percent;
    end
  endtask

  task automatic drain();
    set_traffic(TRAFFIC_OFF);
    wait_core(40);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int pc = 0; pc < PCS; pc++) begin
        lane_checker lane;
        lane = drivers[channel].lanes[pc];
        if (lane.strict_left() != 0)
          fail($sformatf("%s %0d bundles or read bursts never arrived (first expected PHY cycle %0d)", lane.name(),
                         lane.strict_left(), lane.expected.size() > 0 ? lane.expected[0].cycle : -1));
        if (lane.max_latency > run_latency)
          run_latency = lane.max_latency;
      end
  endtask

  // counters at the end of a run: parity exact, slips none
  task automatic final_checks();
    drain();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_register(register_address(channel, OFFSET_PARITY_COUNT));
      check_register(register_address(channel, OFFSET_WR_SLIP_COUNT));
      check_register(register_address(channel, OFFSET_RD_SLIP_COUNT));
    end
  endtask

  function automatic void clear_latency();
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int pc = 0; pc < PCS; pc++) begin
        if (drivers[channel].lanes[pc].max_latency > run_latency)
          run_latency = drivers[channel].lanes[pc].max_latency;
        drivers[channel].lanes[pc].max_latency = 0;
      end
  endfunction

  function automatic int latency_now();
    int latency;
    latency = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int pc = 0; pc < PCS; pc++)
        if (drivers[channel].lanes[pc].max_latency > latency)
          latency = drivers[channel].lanes[pc].max_latency;
    return latency;
  endfunction

  // tests

  task automatic test_workload();
    int window;
    int worst;
    boot('1, 0, 1);
    set_traffic(TRAFFIC_WORKLOAD);
    wait_core(80);

    window = 1600;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int pc = 0; pc < PCS; pc++)
        window_bursts[channel][pc] = 0;
    #(period / 2);
    measure_core_from = core_edges + 1;
    measure_phy_from = phy_edges + 1;
    measure_cycles = window;
    measuring = 1;
    wait_core(window + 20);
    measuring = 0;

    worst = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int pc = 0; pc < PCS; pc++) begin
        longint bursts;
        int cycles_per_100;
        bursts = window_bursts[channel][pc];
        cycles_per_100 = bursts == 0 ? 100 * window : int'((100 * window + bursts / 2) / bursts);
        if (cycles_per_100 > worst)
          worst = cycles_per_100;
      end
    bursts_figure = worst;
    final_checks();
  endtask

  // mid-traffic reset of one domain, then an access at the first ready cycle
  task automatic test_reset(string which);
    int spacing_before [CHANNELS][PCS];
    boot(8'b0100_0010, 0, 1);

    // parity events first, so that kept or cleared counters show
    set_traffic(TRAFFIC_RANDOM, 40, 50, 30);
    wait_core(150);
    drain();
    for (int channel = 0; channel < CHANNELS; channel++)
      check_register(register_address(channel, OFFSET_PARITY_COUNT));

    set_traffic(TRAFFIC_WORKLOAD);
    for (int round = 0; round < 2; round++) begin
      wait_core(100 + test_rng.below(40));
      for (int channel = 0; channel < CHANNELS; channel++) begin
        check_register(register_address(channel, OFFSET_WR_SLIP_COUNT));
        check_register(register_address(channel, OFFSET_RD_SLIP_COUNT));
      end
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int pc = 0; pc < PCS; pc++)
          spacing_before[channel][pc] = int'(drivers[channel].lanes[pc].delta);

      if (which == "cfg") begin
        axil_request_t request;
        axil_result_t result;
        bit done;

        // A write and a read in flight when the reset comes, never answered.
        // The write is a counter clear, which the reset repeats, because a
        // dropped write may or may not have been carried out.
        request = write_request(register_address(2, OFFSET_PARITY_COUNT), 32'(test_rng.next()), 4'hF);
        request.do_read = 1;
        request.read_address = register_address(1, OFFSET_MODE);
        request.b_delay = 1000;
        request.r_delay = 1000;
        done = 0;
        fork
          begin
            u_axil.transfer(request, result);
            done = 1;
          end
        join_none
        repeat (4) u_axil.cfg_edge();
        pulse_reset("cfg", round == 0 ? 40 : 4, -1, 0);
        report_edges(0);
        report_edges(CHANNELS - 1);
        wait (done);
        if (!result.dropped)
          fail("accesses outstanding at the configuration reset were answered");

        // first access after the reset, then the maps again
        check_register(register_address(0, OFFSET_MODE));
        check_register(register_address(5, OFFSET_MAP));
        check_register(register_address(7, OFFSET_PARITY_COUNT));
        wait_core(2);
        cfg_phase_watch = 1;
        for (int channel = 0; channel < CHANNELS; channel++)
          if (channel == 1 || channel == 6)
            load_maps(channel, two_failure_map(20));
          else
            for (int pc = 0; pc < PCS; pc++)
              drivers[channel].drams[pc].load_maps(registers.map[channel]);
        open_channels('1);
      end else begin
        // the second round keeps one channel closed through the reset
        if (round == 1) begin
          close_channel(3, 1);
          wait_core(20);
        end
        pulse_reset(which, round == 0 ? 16 : 4, -1, 0);
        check_register(register_address(6, OFFSET_PARITY_COUNT));
        check_register(register_address(6, OFFSET_MODE));
        check_register(register_address(6, OFFSET_MAP + 8));
        if (round == 1)
          open_channels(8'b0000_1000);
        wait_ready('1, 100);
        cfg_phase_watch = 1;
      end
      wait_core(120);

      // the FIFOs keep running through a configuration reset
      if (which == "cfg")
        for (int channel = 0; channel < CHANNELS; channel++)
          for (int pc = 0; pc < PCS; pc++)
            if (int'(drivers[channel].lanes[pc].delta) != spacing_before[channel][pc])
              fail($sformatf("%s spacing moved from %0d to %0d across the configuration reset",
                             drivers[channel].lanes[pc].name(), spacing_before[channel][pc],
                             drivers[channel].lanes[pc].delta));
    end
    final_checks();
  endtask

  typedef enum {MAPS_CORNER, MAPS_TWO_FAILURES, MAPS_WALK} map_source_t;

  task automatic remap_channels(bit [CHANNELS-1:0] channels, map_source_t source, int round);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel])
        close_channel(channel, 0);
    wait_core(20);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel])
        case (source)
          MAPS_CORNER: load_maps(channel, corner_map(channel, 7));
          MAPS_TWO_FAILURES: load_maps(channel, two_failure_map(30));
          default: load_maps(channel, walking_map(round));
        endcase
    open_channels(channels);
  endtask

  task automatic test_repair();
    boot('1, 1, 1);
    set_traffic(TRAFFIC_RANDOM, 90);
    wait_core(250);
    remap_channels(8'b0000_1111, MAPS_CORNER, 0);
    wait_core(250);
    remap_channels(8'b1111_0000, MAPS_TWO_FAILURES, 0);
    wait_core(250);

    // Map sweep, two channels at a time while the others carry traffic. Every
    // tile has the same steering, so the pair moves along the strip from round
    // to round instead of every channel taking every round.
    for (int round = 0; round < WALK_ROUNDS; round++)
      for (int half = 0; half < 2; half++) begin
        remap_channels(8'b0001_0001 << ((round + 2 * half) % 4), MAPS_WALK, round);
        wait_core(60);
      end
    final_checks();
  endtask

  task automatic test_parity();
    boot('0, 0, 1);
    axi_write(register_address(6, OFFSET_MODE), 32'h1);
    axi_write(register_address(7, OFFSET_MODE), 32'h1);

    set_traffic(TRAFFIC_RANDOM, 40, 60, 30);
    wait_core(300);
    set_traffic(TRAFFIC_OFF);
    wait_core(30);

    // back to back: both words of a cycle bad for one pseudo-channel, then one each
    begin
      longint start;
      start = phy_edges + 4;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        drivers[channel].bad_column_pc = channel % 2;
        drivers[channel].bad_column_from = start;
        drivers[channel].bad_column_to = start + 12;
        drivers[channel].bad_row_pc = channel % 2;
        drivers[channel].bad_row_from = start;
        drivers[channel].bad_row_to = start + 12;
        drivers[channel].bad_row_every = 1;
      end
      wait_phy(20);
      start = phy_edges + 4;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        drivers[channel].bad_column_pc = 0;
        drivers[channel].bad_column_from = start;
        drivers[channel].bad_column_to = start + 12;
        drivers[channel].bad_row_pc = 1;
        drivers[channel].bad_row_from = start;
        drivers[channel].bad_row_to = start + 12;
      end
      wait_phy(20);
    end
    drain();
    for (int channel = 0; channel < CHANNELS; channel++)
      check_register(register_address(channel, OFFSET_PARITY_COUNT));

    // the check switched on and off while idle
    axi_write(register_address(0, OFFSET_MODE), 32'h1);
    axi_write(register_address(6, OFFSET_MODE), 32'h3);
    set_traffic(TRAFFIC_RANDOM, 40, 60, 30);
    wait_core(150);
    final_checks();
  endtask

  // Bad-parity streams give pseudo-channel 0 an event on every clk_core
  // edge and pseudo-channel 1 one on every second edge, shifted by one edge
  // between trials, while a counter is cleared and read. The trials use the
  // nearest and the farthest channel on the register bus.
  localparam int TRIAL_CHANNELS = 2;
  localparam int TRIAL_LENGTH = 360;

  task automatic counter_trial(int offset, bit together, output int live [TRIAL_CHANNELS][PCS],
                               output int total [TRIAL_CHANNELS][PCS], output bit read_after_clear [TRIAL_CHANNELS],
                               output int least [TRIAL_CHANNELS], output int most [TRIAL_CHANNELS]);
    longint start;
    for (int channel = 0; channel < CHANNELS; channel += CHANNELS - 1)
      axi_write(register_address(channel, OFFSET_PARITY_COUNT), '0, 4'hF);

    u_axil.cfg_edge();
    start = phy_edges + 4;
    for (int channel = 0; channel < CHANNELS; channel += CHANNELS - 1) begin
      drivers[channel].bad_column_pc = 0;
      drivers[channel].bad_column_from = start;
      drivers[channel].bad_column_to = start + TRIAL_LENGTH;
      drivers[channel].bad_row_pc = 1;
      drivers[channel].bad_row_from = start + offset;
      drivers[channel].bad_row_to = start + TRIAL_LENGTH;
      drivers[channel].bad_row_every = 2;
    end
    repeat (16) u_axil.cfg_edge();

    for (int index = 0; index < TRIAL_CHANNELS; index++) begin
      bit [11:0] address;
      axil_request_t request;
      axil_result_t result;
      address = register_address(index * (CHANNELS - 1), OFFSET_PARITY_COUNT);
      // the clear acts between its address handshake and its response, the
      // snapshot between the read's address handshake and the read data
      if (together) begin
        request = write_request(address, '0, 4'hF);
        request.do_read = 1;
        request.read_address = address;
        u_axil.transfer(request, result);
        read_after_clear[index] = result.ar_edge >= result.aw_edge;
        least[index] = 0;
        most[index] = int'(2 * (result.r_seen - result.aw_edge) + 1);
      end else begin
        axil_result_t cleared;
        u_axil.transfer(write_request(address, '0, 4'hF), cleared);
        u_axil.transfer(read_request(address), result);
        read_after_clear[index] = 1;
        least[index] = int'(2 * (result.ar_edge - cleared.b_seen) - 1);
        most[index] = int'(2 * (result.r_seen - cleared.aw_edge) + 1);
      end
      live[index][0] = int'(result.rdata[15:0]);
      live[index][1] = int'(result.rdata[31:16]);
    end
    if (phy_edges > start + TRIAL_LENGTH - 40)
      fail("counter trial: the event streams ended before the reads");
    while (phy_edges < start + TRIAL_LENGTH + 40)
      @(posedge clk_phy);

    for (int index = 0; index < TRIAL_CHANNELS; index++) begin
      int channel;
      channel = index * (CHANNELS - 1);
      read_count(channel, COUNT_PARITY, total[index][0], total[index][1]);
      registers.count[channel][COUNT_PARITY][0] = total[index][0];
      registers.count[channel][COUNT_PARITY][1] = total[index][1];
    end
  endtask

  task automatic test_counters();
    bit [3:0] strobes [CHANNELS] = '{4'b0001, 4'b0000, 4'b0100, 4'b1010, 4'b0010, 4'b1000, 4'b1111, 4'b0011};
    boot('0, 0, 1);

    // exact counts and the strobe rule of the clear
    for (int round = 0; round < 2; round++) begin
      longint start;
      start = phy_edges + 4;
      for (int channel = round; channel < CHANNELS; channel += 2) begin
        drivers[channel].bad_column_pc = 0;
        drivers[channel].bad_column_from = start;
        drivers[channel].bad_column_to = start + 7 + channel;
        drivers[channel].bad_row_pc = 1;
        drivers[channel].bad_row_from = start;
        drivers[channel].bad_row_to = start + 10;
        drivers[channel].bad_row_every = 2;
      end
      wait_phy(60);
      for (int channel = round; channel < CHANNELS; channel += 2) begin
        bit [3:0] strobe;
        check_register(register_address(channel, OFFSET_PARITY_COUNT));
        strobe = strobes[channel];
        axi_write(register_address(channel, OFFSET_PARITY_COUNT), 32'(test_rng.next()), strobe);
        check_register(register_address(channel, OFFSET_PARITY_COUNT));
        axi_write(register_address(channel, OFFSET_WR_SLIP_COUNT), 32'(test_rng.next()), 4'(test_rng.next()));
        axi_write(register_address(channel, OFFSET_RD_SLIP_COUNT), 32'(test_rng.next()), 4'(test_rng.next()));
      end
    end

    // clear and read against events on both phases of clk_cfg
    for (int together = 0; together < 2; together++) begin
      int live [2][TRIAL_CHANNELS][PCS];
      int total [2][TRIAL_CHANNELS][PCS];
      bit after [2][TRIAL_CHANNELS];
      int least [2][TRIAL_CHANNELS];
      int most [2][TRIAL_CHANNELS];
      for (int offset = 0; offset < 2; offset++)
        counter_trial(offset, together == 1, live[offset], total[offset], after[offset], least[offset], most[offset]);
      for (int index = 0; index < TRIAL_CHANNELS; index++) begin
        string name;
        string way;
        way = together ? "together" : "in turn";
        name = $sformatf("ch%0d clear and read %s", index * (CHANNELS - 1), way);
        $display("%s: read %0d %0d/%0d, counted %0d %0d/%0d", name, live[0][index][0], live[0][index][1],
                 live[1][index][1], total[0][index][0], total[0][index][1], total[1][index][1]);
        if (live[0][index][0] != live[1][index][0] || total[0][index][0] != total[1][index][0])
          fail($sformatf("%s: the same event stream counted %0d/%0d and %0d/%0d", name, live[0][index][0],
                         total[0][index][0], live[1][index][0], total[1][index][0]));
        if (live[0][index][1] + live[1][index][1] != live[0][index][0])
          fail($sformatf("%s: alternate streams read %0d and %0d, the full stream %0d", name, live[0][index][1],
                         live[1][index][1], live[0][index][0]));
        if (after[0][index] && (live[0][index][0] < least[0][index] || live[0][index][0] > most[0][index]))
          fail($sformatf("%s: %0d events between clear and read, the handshakes allow %0d to %0d", name,
                         live[0][index][0], least[0][index], most[0][index]));
        // Both the clear and the read act on clk_cfg edges, and the read
        // includes the events counted before its edge, so the clear's own
        // edge is counted and the read's is not.
        if (after[0][index] && after[1][index]) begin
          if (live[0][index][0] % 2 != 0)
            fail($sformatf("%s: %0d events between clear and read, an even number is due", name,
                           live[0][index][0]));
          if (live[0][index][1] != live[1][index][1])
            fail($sformatf("%s: alternate streams read %0d and %0d, the same number is due", name,
                           live[0][index][1], live[1][index][1]));
          if (total[1][index][1] - total[0][index][1] != 0 && total[1][index][1] - total[0][index][1] != 1)
            fail($sformatf("%s: alternate streams counted %0d and %0d in all", name, total[0][index][1],
                           total[1][index][1]));
        end
      end
    end

    set_traffic(TRAFFIC_WORKLOAD);
    wait_core(150);
    final_checks();
  endtask

  task automatic test_axi();
    bit [11:0] unmapped [$];
    boot('0, 0, 0);

    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_register(register_address(channel, OFFSET_MODE));
      check_register(register_address(channel, OFFSET_PARITY_COUNT));
      if (channel == 0 || channel == CHANNELS - 1) begin
        for (int word = 0; word < MAP_WORDS; word++)
          check_register(register_address(channel, OFFSET_MAP + 4 * word));
        check_register(register_address(channel, OFFSET_WR_SLIP_COUNT));
        check_register(register_address(channel, OFFSET_RD_SLIP_COUNT));
      end
    end

    // random MODE writes below may open channels
    ready_low = '0;

    // Unmapped addresses answer SLVERR and change nothing. Several of them
    // alias a MODE register if address bits above 8 were ignored.
    unmapped = '{12'h01C, 12'h02C, 12'h03C, 12'h05C, 12'h1FC, 12'h200, 12'h240, 12'h3FC, 12'h400, 12'h800,
                 12'hFFC, 12'h7C1};
    foreach (unmapped[index]) begin
      axi_write(unmapped[index], 32'(test_rng.next()), 4'hF);
      check_register(unmapped[index]);
    end
    for (int channel = 0; channel < 3; channel++) begin
      check_register(register_address(channel == 2 ? CHANNELS - 1 : channel, OFFSET_MODE));
      check_register(register_address(channel == 2 ? CHANNELS - 1 : channel, OFFSET_MAP));
    end

    // byte strobes and ignored address bits
    for (int index = 0; index < 12; index++) begin
      bit [11:0] address;
      address = register_address(test_rng.below(CHANNELS), 4 * test_rng.below(7)) | 12'(test_rng.below(4));
      axi_write(address, 32'(test_rng.next()), 4'(test_rng.next()));
      check_register(address ^ 12'(test_rng.below(4)));
    end

    // W before AW and AW before W, with slow response takers
    for (int index = 0; index < 6; index++) begin
      axil_request_t request;
      axil_result_t result;
      bit [1:0] expected;
      request = write_request(register_address(test_rng.below(CHANNELS), OFFSET_MAP + 4 * test_rng.below(6)),
                              32'(test_rng.next()), 4'hF);
      request.aw_delay = index % 2 == 0 ? test_rng.below(4) : 0;
      request.w_delay = index % 2 == 0 ? 0 : test_rng.below(4);
      request.b_delay = test_rng.below(4);
      u_axil.transfer(request, result);
      expected = registers.write(request.write_address, request.write_data, request.strobe);
      if (result.bresp !== expected)
        fail($sformatf("write %03h: response %0d", request.write_address, result.bresp));
      request = read_request(request.write_address);
      request.r_delay = test_rng.below(4);
      u_axil.transfer(request, result);
      begin
        bit [31:0] data;
        void'(registers.read(request.read_address, data));
        if (result.rdata !== data)
          fail($sformatf("read %03h after a slow write: %08h, expected %08h", request.read_address, result.rdata,
                         data));
      end
    end

    // write and read of one register presented together
    for (int index = 0; index < 10; index++) begin
      axil_request_t request;
      axil_result_t result;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [1:0] read_response;
      bit [1:0] write_response;
      bit [11:0] address;
      address = index < 8 ? register_address(test_rng.below(CHANNELS), 4 + 4 * test_rng.below(6))
                          : 12'h3C0 + 12'(4 * index);
      request = write_request(address, 32'(test_rng.next()), 4'(test_rng.next()));
      request.do_read = 1;
      request.read_address = index == 9 ? register_address(1, OFFSET_MODE) : address;
      request.aw_delay = index >= 4 && index < 8 ? test_rng.below(3) : 0;
      request.w_delay = request.aw_delay;
      request.ar_delay = index >= 4 && index < 8 ? test_rng.below(3) : 0;
      request.b_delay = test_rng.below(3);
      request.r_delay = test_rng.below(3);
      read_response = registers.read(request.read_address, old_value);
      u_axil.transfer(request, result);
      write_response = registers.write(address, request.write_data, request.strobe);
      read_response = registers.read(request.read_address, new_value);
      if (result.bresp !== write_response)
        fail($sformatf("write %03h with a read: response %0d", address, result.bresp));
      if (result.rresp !== read_response)
        fail($sformatf("read %03h with a write: response %0d", request.read_address, result.rresp));
      if (result.ar_edge >= result.aw_edge) begin
        if (result.rdata !== new_value)
          fail($sformatf("read %03h with the write first: %08h, expected %08h", address, result.rdata, new_value));
        if (result.b_seen > result.r_seen)
          fail($sformatf("read %03h answered before the write ahead of it", address));
      end else begin
        if (result.rdata !== old_value)
          fail($sformatf("read %03h ahead of the write: %08h, expected %08h", address, result.rdata, old_value));
        if (result.r_seen > result.b_seen)
          fail($sformatf("write %03h answered before the read ahead of it", address));
      end
    end

    // traffic through whatever maps the random writes left
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int pc = 0; pc < PCS; pc++)
        drivers[channel].drams[pc].load_maps(registers.map[channel]);
    open_channels('1);
    set_traffic(TRAFFIC_WORKLOAD);
    wait_core(150);
    final_checks();
  endtask

  task automatic test_phase();
    int phases [$];
    boot(8'b1000_0001, 0, 1);
    phases = '{phase_ps, 28, period_ps / 4, period_ps / 2, 3 * period_ps / 4, period_ps - 28};
    set_traffic(TRAFFIC_WORKLOAD);
    foreach (phases[index]) begin
      if (index > 0) begin
        pulse_reset("phy", 16, phases[index], 0);
        wait_ready('1, 100);
        cfg_phase_watch = 1;
      end
      begin
        realtime core_edge;
        int measured;
        @(posedge clk_core);
        core_edge = $realtime;
        @(posedge clk_phy);
        measured = $rtoi(($realtime - core_edge) * 1000.0 + 0.5);
        if (measured != phases[index])
          fail($sformatf("testbench: clk_phy phase %0d ps, %0d ps intended", measured, phases[index]));
      end
      clear_latency();
      wait_core(150);
      $display("clk_phy phase %0d ps: read latency %0d cycles", phases[index], latency_now());
    end
    final_checks();
  endtask

  task automatic test_slip();
    boot(8'b0001_1000, 0, 1);
    set_traffic(TRAFFIC_WORKLOAD);
    wait_core(150);

    // stop clk_phy for four cycles, which leaves garbage until the PHY reset
    lenient = 1;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int pc = 0; pc < PCS; pc++)
        drivers[channel].drams[pc].frozen = 1;
    @(posedge clk_phy);
    phy_stretch = 4 * period;
    wait_core(60);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int kind = COUNT_WR_SLIP; kind <= COUNT_RD_SLIP; kind++) begin
        int pc0;
        int pc1;
        string side;
        side = kind == COUNT_WR_SLIP ? "write" : "read";
        read_count(channel, kind, pc0, pc1);
        if (channel == 0)
          $display("ch0 %s slips counted: %0d, %0d", side, pc0, pc1);
        if (pc0 == 0 || pc1 == 0 || pc0 > 4 || pc1 > 4)
          fail($sformatf("ch%0d %s slips counted %0d and %0d, 1 to 4 due", channel, side, pc0, pc1));
        registers.count[channel][kind][0] = pc0;
        registers.count[channel][kind][1] = pc1;
      end

    pulse_reset("phy", 16, -1, 1);
    wait_ready('1, 100);
    cfg_phase_watch = 1;

    // a clear leaves the other counters of its channel
    for (int channel = 0; channel < CHANNELS; channel++) begin
      axi_write(register_address(channel, OFFSET_PARITY_COUNT), '0, 4'hF);
      check_register(register_address(channel, OFFSET_WR_SLIP_COUNT));
      check_register(register_address(channel, OFFSET_RD_SLIP_COUNT));
      axi_write(register_address(channel, OFFSET_WR_SLIP_COUNT), '0, 4'hF);
      check_register(register_address(channel, OFFSET_RD_SLIP_COUNT));
      axi_write(register_address(channel, OFFSET_RD_SLIP_COUNT), '0, 4'hF);
    end
    wait_core(200);
    final_checks();
  endtask

  task automatic test_enable();
    bit [CHANNELS-1:0] closing;
    boot('0, 0, 0);

    scan_pulsing = 1;
    fork
      while (scan_pulsing) begin
        wait_core(23);
        scan_pulse();
      end
    join_none

    // closed from reset: nothing passes, phy_ready stays low
    tsv_quiet = '1;
    read_quiet = '1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      drivers[channel].garbage = 1;
      for (int pc = 0; pc < PCS; pc++)
        drivers[channel].drams[pc].spurious = 1;
    end
    wait_core(80);

    // maps first, then ENABLE, one channel at a time
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel % 2 == 1)
        load_maps(channel, two_failure_map(20));
      open_channels(8'(1 << channel));
    end
    set_traffic(TRAFFIC_WORKLOAD);
    wait_core(150);

    // Two channels closed during traffic, given new maps and opened again.
    // Pseudo-channel 0 writes back to back and pseudo-channel 1 not at all,
    // so that a half leaves on the first edge after the close on one and
    // none on the other.
    closing = 8'b0010_0100;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (closing[channel])
        drivers[channel].traffic = TRAFFIC_WRITES;
    wait_core(20);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (closing[channel])
        close_channel(channel, 1);
    wait_core(100);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (closing[channel]) begin
        report_edges(channel);
        load_maps(channel, two_failure_map(50));
        drivers[channel].traffic = TRAFFIC_WORKLOAD;
      end

    // a write burst in the first phy_ready cycle of each
    open_channels(closing, 1);
    wait_core(150);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (closing[channel]) begin
        dram_model dram;
        address_t address;
        dram = drivers[channel].drams[drivers[channel].first_write_pc];
        address = drivers[channel].first_write_address;
        report_edges(channel);
        if (drivers[channel].first_write_due)
          fail($sformatf("ch%0d no write in the first phy_ready cycle", channel));
        else if (!dram.known(address) || dram.stored_a[address] != drivers[channel].first_write_half[0] ||
                 dram.stored_b[address] != drivers[channel].first_write_half[1])
          fail($sformatf("ch%0d pc%0d write in the first phy_ready cycle did not arrive whole", channel,
                         drivers[channel].first_write_pc));
      end
    scan_pulsing = 0;
    final_checks();
  endtask

  // run

  initial begin : main
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.941176;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // whole picoseconds, so that both clocks keep exactly the same period
    period_ps = $rtoi(period * 1000.0 + 0.5);
    period = ps(period_ps);
    half_high = ps(period_ps / 2);
    half_low = ps(period_ps - period_ps / 2);
    drive_delay = ps(period_ps / 5);
    phy_stretch = 0;

    test_rng = new(64'(seed));
    phy_rng = new(64'(seed) + 64'd1000);
    core_rng = new(64'(seed) + 64'd2000);
    phase_ps = 19 + test_rng.below(period_ps - 38);
    registers = new();
    slice_registers = new();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      drivers[channel] = new(channel, registers, phy_rng);
      cfg_clear_edge[channel] = -1;
      change_edge[channel] = -1;
      change_cause[channel] = "reset";
      for (int pc = 0; pc < PCS; pc++) begin
        idle_now[channel][pc] = idle_lanes('1, pc);
        lanes_first_high[channel][pc] = -1;
        lanes_last_high[channel][pc] = -1;
        valid_last_high[channel][pc] = -1;
      end
    end
    u_axil.configure(drive_delay, 64'(seed) + 64'd3000);

    rst_core_n = 0;
    rst_phy_n = 0;
    rst_cfg_n = 0;
    scan_en = 0;
    scan_in = '0;
    phy_wr_data = '0;
    phy_wr_valid = '0;
    phy_row_cmd = '0;
    phy_row_valid = '0;
    phy_col_cmd = '0;
    phy_col_valid = '0;
    tsv_rd_lane = '0;
    tsv_rd_valid = '0;
    tsv_rd_first = '0;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int pc = 0; pc < PCS; pc++)
        window_bursts[channel][pc] = 0;

    enable_history = '0;
    for (int age = 0; age < 4; age++)
      idle_history[age] = idle_now;
    $timeformat(-9, 3, " ns", 12);
    $display("test %s, seed %0d, period %0d ps, clk_phy phase %0d ps", test_name, seed, period_ps, phase_ps);
    if (check_read_rule() != 0)
      fail("reference model: the read rule and the inverted write map differ");

    fork
      run_core_clock();
      run_phy_clock();
    join_none
    watchdog();

    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset("core");
      "reset_phy": test_reset("phy");
      "reset_cfg": test_reset("cfg");
      "repair": test_repair();
      "parity": test_parity();
      "counters": test_counters();
      "axi": test_axi();
      "phase": test_phase();
      "slip": test_slip();
      "enable": test_enable();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE read_latency_cycles %0d", run_latency);
    if (bursts_figure >= 0)
      $display("FIGURE cycles_per_100_bursts %0d", bursts_figure);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", error_count);
    $finish;
  end

endmodule
