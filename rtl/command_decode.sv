module command_decode
  import hbm_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic accept,
  input  logic parity_check,
  input  logic [ROW_WORD_BITS-1:0] row_word,
  input  logic row_word_valid,
  input  logic [COL_WORD_BITS-1:0] col_word,
  input  logic col_word_valid,
  output logic [ROW_LANE_BITS-1:0] row_fields,
  output logic [1:0] row_sid,
  output logic [1:0] row_valid,
  output logic [COL_LANE_BITS-1:0] col_fields,
  output logic [1:0] col_sid,
  output logic [1:0] col_valid,
  output logic [1:0] parity_error
);

  logic [ROW_WORD_BITS-1:0] row_in;
  logic [COL_WORD_BITS-1:0] col_in;
  logic row_in_valid;
  logic col_in_valid;
  logic row_odd;
  logic col_odd;
  logic row_keep;
  logic col_keep;

  // phy input registers
  always_ff @(posedge clk) begin
    row_in <= row_word;
    col_in <= col_word;
    if (reset) begin
      row_in_valid <= 1'b0;
      col_in_valid <= 1'b0;
    end else begin
      row_in_valid <= accept && row_word_valid;
      col_in_valid <= accept && col_word_valid;
    end
  end

  // parity check
  assign row_odd = ^row_in;
  assign col_odd = ^col_in;
  assign row_keep = row_in_valid && !(parity_check && row_odd);
  assign col_keep = col_in_valid && !(parity_check && col_odd);

  // decode register, split by pseudo-channel
  always_ff @(posedge clk) begin
    row_fields <= row_in[ROW_LANE_BITS-1:0];
    row_sid <= row_in[ROW_SID_LSB +: 2];
    col_fields <= col_in[COL_LANE_BITS-1:0];
    col_sid <= col_in[COL_SID_LSB +: 2];
  end

  for (genvar pc = 0; pc < 2; pc++) begin : g_pc
    logic row_here;
    logic col_here;

    assign row_here = row_in[ROW_PC_BIT] == 1'(pc);
    assign col_here = col_in[COL_PC_BIT] == 1'(pc);

    always_ff @(posedge clk) begin
      if (reset) begin
        row_valid[pc] <= 1'b0;
        col_valid[pc] <= 1'b0;
        parity_error[pc] <= 1'b0;
      end else begin
        row_valid[pc] <= row_keep && row_here;
        col_valid[pc] <= col_keep && col_here;
        parity_error[pc] <= parity_check && ((row_in_valid && row_odd && row_here) || (col_in_valid && col_odd && col_here));
      end
    end
  end

endmodule
