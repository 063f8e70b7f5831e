module hbm_tile
  import hbm_pkg::*;
(
  input  logic clk_core,
  input  logic clk_phy,
  input  logic rst_core_n,
  input  logic rst_phy_n,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,

  input  logic [HALF_BITS-1:0] phy_pc0_wr_data,
  input  logic phy_pc0_wr_valid,
  input  logic [HALF_BITS-1:0] phy_pc1_wr_data,
  input  logic phy_pc1_wr_valid,
  input  logic [ROW_WORD_BITS-1:0] phy_row_cmd,
  input  logic phy_row_valid,
  input  logic [COL_WORD_BITS-1:0] phy_col_cmd,
  input  logic phy_col_valid,
  output logic [HALF_BITS-1:0] phy_pc0_rd_data,
  output logic phy_pc0_rd_valid,
  output logic phy_pc0_rd_first,
  output logic [HALF_BITS-1:0] phy_pc1_rd_data,
  output logic phy_pc1_rd_valid,
  output logic phy_pc1_rd_first,
  output logic phy_ready,

  output logic [TSV_LANES-1:0] tsv_pc0_wr_lane,
  output logic tsv_pc0_wr_valid,
  output logic [ROW_LANE_BITS-1:0] tsv_pc0_row_cmd,
  output logic [DIES-1:0] tsv_pc0_row_sel,
  output logic [COL_LANE_BITS-1:0] tsv_pc0_col_cmd,
  output logic [DIES-1:0] tsv_pc0_col_sel,
  input  logic [TSV_LANES-1:0] tsv_pc0_rd_lane,
  input  logic tsv_pc0_rd_valid,
  input  logic tsv_pc0_rd_first,
  output logic [TSV_LANES-1:0] tsv_pc1_wr_lane,
  output logic tsv_pc1_wr_valid,
  output logic [ROW_LANE_BITS-1:0] tsv_pc1_row_cmd,
  output logic [DIES-1:0] tsv_pc1_row_sel,
  output logic [COL_LANE_BITS-1:0] tsv_pc1_col_cmd,
  output logic [DIES-1:0] tsv_pc1_col_sel,
  input  logic [TSV_LANES-1:0] tsv_pc1_rd_lane,
  input  logic tsv_pc1_rd_valid,
  input  logic tsv_pc1_rd_first,

  input  logic [MAP_BITS-1:0] cfg_map,
  input  logic cfg_enable,
  input  logic cfg_parity_check,
  output logic [1:0] cfg_err_parity,
  output logic [1:0] cfg_err_wr_slip,
  output logic [1:0] cfg_err_rd_slip
);

  localparam int DIRECTION_MAP_BITS = GROUPS * 2 * POS_BITS;

  logic core_pin_in_core;
  logic phy_pin_in_core;
  logic core_pin_in_phy;
  logic phy_pin_in_phy;
  logic core_reset;
  logic phy_reset;

  logic [MAP_BITS-1:0] map;
  logic enable;
  logic parity_check;
  logic enable_phy;
  logic parity_check_phy;

  logic [1:0] wr_running;
  logic [1:0] rd_running;
  logic core_ready;
  logic core_ready_phy;

  logic [ROW_LANE_BITS-1:0] row_fields;
  logic [1:0] row_sid;
  logic [1:0] row_valid;
  logic [COL_LANE_BITS-1:0] col_fields;
  logic [1:0] col_sid;
  logic [1:0] col_valid;
  logic [1:0] parity_error;

  // chains are stitched after placement
  assign scan_out = '0;

  // each pin into both clocks at equal depth
  reset_sync #(.STRETCH(RESET_STRETCH)) u_core_pin_core (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .rst       (core_pin_in_core)
  );

  reset_sync #(.STRETCH(RESET_STRETCH)) u_phy_pin_core (
    .clk       (clk_core),
    .rst_pin_n (rst_phy_n),
    .rst       (phy_pin_in_core)
  );

  reset_sync #(.STRETCH(RESET_STRETCH)) u_core_pin_phy (
    .clk       (clk_phy),
    .rst_pin_n (rst_core_n),
    .rst       (core_pin_in_phy)
  );

  reset_sync #(.STRETCH(RESET_STRETCH)) u_phy_pin_phy (
    .clk       (clk_phy),
    .rst_pin_n (rst_phy_n),
    .rst       (phy_pin_in_phy)
  );

  always_ff @(posedge clk_core) begin
    core_reset <= core_pin_in_core || phy_pin_in_core;
  end

  always_ff @(posedge clk_phy) begin
    phy_reset <= core_pin_in_phy || phy_pin_in_phy;
  end

  // configuration registers
  always_ff @(posedge clk_core) begin
    map <= cfg_map;
    enable <= cfg_enable;
    parity_check <= cfg_parity_check;
  end

  sync_bit #(.STAGES(2)) u_enable_phy (
    .clk (clk_phy),
    .d   (enable),
    .q   (enable_phy)
  );

  sync_bit #(.STAGES(2)) u_parity_check_phy (
    .clk (clk_phy),
    .d   (parity_check),
    .q   (parity_check_phy)
  );

  // ready
  always_ff @(posedge clk_core) begin
    core_ready <= !core_reset && wr_running[0] && wr_running[1];
  end

  sync_bit #(.STAGES(2)) u_core_ready_phy (
    .clk (clk_phy),
    .d   (core_ready),
    .q   (core_ready_phy)
  );

  // phy_ready also takes the inputs of phy_reset, so that it falls on the edge on which
  // phy_reset rises and is low in every cycle in which the PHY side is in reset.
  always_ff @(posedge clk_phy) begin
    phy_ready <= !core_pin_in_phy && !phy_pin_in_phy && !phy_reset
              && enable_phy && core_ready_phy && rd_running[0] && rd_running[1];
  end

  command_decode u_command_decode (
    .clk            (clk_phy),
    .reset          (phy_reset),
    .accept         (phy_ready),
    .parity_check   (parity_check_phy),
    .row_word       (phy_row_cmd),
    .row_word_valid (phy_row_valid),
    .col_word       (phy_col_cmd),
    .col_word_valid (phy_col_valid),
    .row_fields     (row_fields),
    .row_sid        (row_sid),
    .row_valid      (row_valid),
    .col_fields     (col_fields),
    .col_sid        (col_sid),
    .col_valid      (col_valid),
    .parity_error   (parity_error)
  );

  pseudo_channel u_pc0 (
    .clk_core     (clk_core),
    .clk_phy      (clk_phy),
    .core_reset   (core_reset),
    .phy_reset    (phy_reset),
    .scan_en      (scan_en),
    .accept       (phy_ready),
    .phy_wr_data  (phy_pc0_wr_data),
    .phy_wr_valid (phy_pc0_wr_valid),
    .row_fields   (row_fields),
    .row_sid      (row_sid),
    .row_valid    (row_valid[0]),
    .col_fields   (col_fields),
    .col_sid      (col_sid),
    .col_valid    (col_valid[0]),
    .parity_error (parity_error[0]),
    .phy_rd_data  (phy_pc0_rd_data),
    .phy_rd_valid (phy_pc0_rd_valid),
    .phy_rd_first (phy_pc0_rd_first),
    .rd_running   (rd_running[0]),
    .tsv_wr_lane  (tsv_pc0_wr_lane),
    .tsv_wr_valid (tsv_pc0_wr_valid),
    .tsv_row_cmd  (tsv_pc0_row_cmd),
    .tsv_row_sel  (tsv_pc0_row_sel),
    .tsv_col_cmd  (tsv_pc0_col_cmd),
    .tsv_col_sel  (tsv_pc0_col_sel),
    .tsv_rd_lane  (tsv_pc0_rd_lane),
    .tsv_rd_valid (tsv_pc0_rd_valid),
    .tsv_rd_first (tsv_pc0_rd_first),
    .enable       (enable),
    .write_map    (map[0*DIRECTION_MAP_BITS +: DIRECTION_MAP_BITS]),
    .read_map     (map[1*DIRECTION_MAP_BITS +: DIRECTION_MAP_BITS]),
    .err_parity   (cfg_err_parity[0]),
    .err_wr_slip  (cfg_err_wr_slip[0]),
    .err_rd_slip  (cfg_err_rd_slip[0]),
    .wr_running   (wr_running[0])
  );

  pseudo_channel u_pc1 (
    .clk_core     (clk_core),
    .clk_phy      (clk_phy),
    .core_reset   (core_reset),
    .phy_reset    (phy_reset),
    .scan_en      (scan_en),
    .accept       (phy_ready),
    .phy_wr_data  (phy_pc1_wr_data),
    .phy_wr_valid (phy_pc1_wr_valid),
    .row_fields   (row_fields),
    .row_sid      (row_sid),
    .row_valid    (row_valid[1]),
    .col_fields   (col_fields),
    .col_sid      (col_sid),
    .col_valid    (col_valid[1]),
    .parity_error (parity_error[1]),
    .phy_rd_data  (phy_pc1_rd_data),
    .phy_rd_valid (phy_pc1_rd_valid),
    .phy_rd_first (phy_pc1_rd_first),
    .rd_running   (rd_running[1]),
    .tsv_wr_lane  (tsv_pc1_wr_lane),
    .tsv_wr_valid (tsv_pc1_wr_valid),
    .tsv_row_cmd  (tsv_pc1_row_cmd),
    .tsv_row_sel  (tsv_pc1_row_sel),
    .tsv_col_cmd  (tsv_pc1_col_cmd),
    .tsv_col_sel  (tsv_pc1_col_sel),
    .tsv_rd_lane  (tsv_pc1_rd_lane),
    .tsv_rd_valid (tsv_pc1_rd_valid),
    .tsv_rd_first (tsv_pc1_rd_first),
    .enable       (enable),
    .write_map    (map[2*DIRECTION_MAP_BITS +: DIRECTION_MAP_BITS]),
    .read_map     (map[3*DIRECTION_MAP_BITS +: DIRECTION_MAP_BITS]),
    .err_parity   (cfg_err_parity[1]),
    .err_wr_slip  (cfg_err_wr_slip[1]),
    .err_rd_slip  (cfg_err_rd_slip[1]),
    .wr_running   (wr_running[1])
  );

endmodule
