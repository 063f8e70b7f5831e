module pseudo_channel
  import hbm_pkg::*;
(
  input  logic clk_core,
  input  logic clk_phy,
  input  logic core_reset,
  input  logic phy_reset,
  input  logic scan_en,

  // phy side
  input  logic accept,
  input  logic [HALF_BITS-1:0] phy_wr_data,
  input  logic phy_wr_valid,
  input  logic [ROW_LANE_BITS-1:0] row_fields,
  input  logic [1:0] row_sid,
  input  logic row_valid,
  input  logic [COL_LANE_BITS-1:0] col_fields,
  input  logic [1:0] col_sid,
  input  logic col_valid,
  input  logic parity_error,
  output logic [HALF_BITS-1:0] phy_rd_data,
  output logic phy_rd_valid,
  output logic phy_rd_first,
  output logic rd_running,

  // tsv side
  output logic [TSV_LANES-1:0] tsv_wr_lane,
  output logic tsv_wr_valid,
  output logic [ROW_LANE_BITS-1:0] tsv_row_cmd,
  output logic [DIES-1:0] tsv_row_sel,
  output logic [COL_LANE_BITS-1:0] tsv_col_cmd,
  output logic [DIES-1:0] tsv_col_sel,
  input  logic [TSV_LANES-1:0] tsv_rd_lane,
  input  logic tsv_rd_valid,
  input  logic tsv_rd_first,

  // configuration, clk_core
  input  logic enable,
  input  logic [GROUPS*2*POS_BITS-1:0] write_map,
  input  logic [GROUPS*2*POS_BITS-1:0] read_map,
  output logic err_parity,
  output logic err_wr_slip,
  output logic err_rd_slip,
  output logic wr_running
);

  localparam int WRITE_DATA_BITS = HALF_BITS + ROW_LANE_BITS + 2 + COL_LANE_BITS + 2;

  logic [HALF_BITS-1:0] wr_data_in;
  logic wr_valid_in;
  logic [HALF_BITS-1:0] wr_data_stage;
  logic wr_valid_stage;

  logic [HALF_BITS-1:0] wr_data_out;
  logic [ROW_LANE_BITS-1:0] row_fields_out;
  logic [1:0] row_sid_out;
  logic [COL_LANE_BITS-1:0] col_fields_out;
  logic [1:0] col_sid_out;
  logic wr_valid_out;
  logic row_valid_out;
  logic col_valid_out;
  logic parity_error_out;
  logic row_send;
  logic col_send;

  logic [TSV_LANES-1:0] rd_lane_capture;
  logic rd_valid_capture;
  logic rd_first_capture;
  logic [HALF_BITS-1:0] steered_data;
  logic steered_valid;
  logic steered_first;
  logic rd_slip_phy;
  logic [TSV_LANES-1:0] steered_lanes;

  // phy input registers
  always_ff @(posedge clk_phy) begin
    wr_data_in <= phy_wr_data;
    if (phy_reset) begin
      wr_valid_in <= 1'b0;
    end else begin
      wr_valid_in <= accept && phy_wr_valid;
    end
  end

  // write data waits out the command decode stage
  always_ff @(posedge clk_phy) begin
    wr_data_stage <= wr_data_in;
    if (phy_reset) begin
      wr_valid_stage <= 1'b0;
    end else begin
      wr_valid_stage <= wr_valid_in;
    end
  end

  retiming_fifo #(
    .DATA_BITS (WRITE_DATA_BITS),
    .FLAG_BITS (4)
  ) u_write_fifo (
    .scan_en      (scan_en),
    .write_clk    (clk_phy),
    .write_reset  (phy_reset),
    .write_data   ({col_sid, col_fields, row_sid, row_fields, wr_data_stage}),
    .write_flags  ({parity_error, col_valid, row_valid, wr_valid_stage}),
    .read_clk     (clk_core),
    .read_reset   (core_reset),
    .read_data    ({col_sid_out, col_fields_out, row_sid_out, row_fields_out, wr_data_out}),
    .read_flags   ({parity_error_out, col_valid_out, row_valid_out, wr_valid_out}),
    .read_running (wr_running),
    .read_slip    (err_wr_slip)
  );

  // tsv write registers
  assign row_send = !core_reset && enable && row_valid_out;
  assign col_send = !core_reset && enable && col_valid_out;

  always_ff @(posedge clk_core) begin
    tsv_wr_valid <= !core_reset && enable && wr_valid_out;
    tsv_row_cmd <= row_send ? row_fields_out : '0;
    tsv_col_cmd <= col_send ? col_fields_out : '0;
    for (int d = 0; d < DIES; d++) begin
      tsv_row_sel[d] <= row_send && row_sid_out == 2'(d);
      tsv_col_sel[d] <= col_send && col_sid_out == 2'(d);
    end
  end

  write_steering u_write_steering (
    .clk    (clk_core),
    .reset  (core_reset),
    .enable (enable),
    .map    (write_map),
    .data   (wr_data_out),
    .lanes  (steered_lanes)
  );

  // The lane registers hold every write lane of a closed channel low. In
  // shift they carry the chains, so the ports are held low after them.
  assign tsv_wr_lane = steered_lanes & {TSV_LANES{!scan_en}};

  assign err_parity = parity_error_out;

  // tsv capture registers
  always_ff @(posedge clk_core) begin
    rd_lane_capture <= tsv_rd_lane;
    rd_first_capture <= tsv_rd_first;
    if (core_reset) begin
      rd_valid_capture <= 1'b0;
    end else begin
      rd_valid_capture <= enable && tsv_rd_valid;
    end
  end

  read_steering u_read_steering (
    .clk   (clk_core),
    .reset (core_reset),
    .map   (read_map),
    .lanes (rd_lane_capture),
    .data  (steered_data)
  );

  always_ff @(posedge clk_core) begin
    steered_first <= rd_first_capture;
    if (core_reset) begin
      steered_valid <= 1'b0;
    end else begin
      steered_valid <= rd_valid_capture;
    end
  end

  retiming_fifo #(
    .DATA_BITS   (HALF_BITS),
    .FLAG_BITS   (2),
    .ALIGN_FIRST (1'b1)
  ) u_read_fifo (
    .scan_en      (scan_en),
    .write_clk    (clk_core),
    .write_reset  (core_reset),
    .write_data   (steered_data),
    .write_flags  ({steered_first, steered_valid}),
    .read_clk     (clk_phy),
    .read_reset   (phy_reset),
    .read_data    (phy_rd_data),
    .read_flags   ({phy_rd_first, phy_rd_valid}),
    .read_running (rd_running),
    .read_slip    (rd_slip_phy)
  );

  event_sync u_rd_slip (
    .source_clk   (clk_phy),
    .source_reset (phy_reset),
    .source_event (rd_slip_phy),
    .dest_clk     (clk_core),
    .dest_reset   (core_reset),
    .dest_event   (err_rd_slip)
  );

  // The assertions are armed once core_reset has been high for four clk_core cycles.
  // From a random start, the reset synchronizers can pulse core_reset for a cycle
  // or two before the pin's reset arrives, which leaves arbitrary state.
  // These flags drive no logic, and synthesis removes them.
  logic [3:0] reset_history = '0;
  logic checks_armed = 1'b0;
  always_ff @(posedge clk_core) begin
    reset_history <= {reset_history[2:0], core_reset === 1'b1};
    if (&reset_history) checks_armed <= 1'b1;
  end

  die_select : assert property (
    @(posedge clk_core) disable iff (core_reset !== 1'b0 || !checks_armed)
    !$isunknown({tsv_row_sel, tsv_col_sel}) |-> $onehot0(tsv_row_sel) && $onehot0(tsv_col_sel)
  );

  closed_quiet : assert property (
    @(posedge clk_core) disable iff (core_reset !== 1'b0 || !checks_armed)
    !$past(enable) |-> !tsv_wr_valid && tsv_row_sel == '0 && tsv_col_sel == '0
  );

endmodule
