module channel_slice
  import hbm_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                clk_core,
  input  logic                scan_en,

  input  logic                phase_in,
  input  logic                cfg_rst_in,
  input  logic                core_rst_in,
  output logic                phase_out,
  output logic                cfg_rst_out,
  output logic                core_rst_out,

  input  logic                request_in_valid,
  input  logic                request_in_mapped,
  input  logic                request_in_write,
  input  logic [8:2]          request_in_address,
  input  logic [31:0]         request_in_data,
  input  logic [3:0]          request_in_strb,
  output logic                request_out_valid,
  output logic                request_out_mapped,
  output logic                request_out_write,
  output logic [8:2]          request_out_address,
  output logic [31:0]         request_out_data,
  output logic [3:0]          request_out_strb,

  input  logic                return_in_valid,
  input  logic                return_in_write,
  input  logic [31:0]         return_in_data,
  output logic                return_out_valid,
  output logic                return_out_write,
  output logic [31:0]         return_out_data,

  output logic [MAP_BITS-1:0] cfg_map,
  output logic                cfg_enable,
  output logic                cfg_parity_check,
  input  logic [1:0]          cfg_err_parity,
  input  logic [1:0]          cfg_err_wr_slip,
  input  logic [1:0]          cfg_err_rd_slip
);

  // phase and resets, one stage per slice
  // Each phase copy is the inverse of its western neighbour one cycle earlier, which is the
  // divider's phase in every cycle once the chain has filled. The configuration reset travels
  // along the same chain and is released here in the first cycle in which the copy is valid.
  // Until then the gate below is held open.
  logic phase;
  logic cfg_rst;
  logic core_rst;

  always_ff @(posedge clk_core) begin
    phase <= !phase_in;
    cfg_rst <= cfg_rst_in;
    core_rst <= core_rst_in;
  end

  assign phase_out = phase;
  assign cfg_rst_out = cfg_rst;
  assign core_rst_out = core_rst;

  // slice clk_cfg, held open in reset
  logic clk_cfg;

  clock_gate u_cfg_gate (
    .clk         (clk_core),
    .enable      (phase || cfg_rst),
    .test_enable (scan_en),
    .gclk        (clk_cfg)
  );

  // bus stage
  logic select;
  logic [31:0] read_data;

  register_bus_stage #(
    .CHANNEL (CHANNEL)
  ) u_stage (
    .clk                 (clk_cfg),
    .rst                 (cfg_rst),
    .request_in_valid    (request_in_valid),
    .request_in_mapped   (request_in_mapped),
    .request_in_write    (request_in_write),
    .request_in_address  (request_in_address),
    .request_in_data     (request_in_data),
    .request_in_strb     (request_in_strb),
    .request_out_valid   (request_out_valid),
    .request_out_mapped  (request_out_mapped),
    .request_out_write   (request_out_write),
    .request_out_address (request_out_address),
    .request_out_data    (request_out_data),
    .request_out_strb    (request_out_strb),
    .return_in_valid     (return_in_valid),
    .return_in_write     (return_in_write),
    .return_in_data      (return_in_data),
    .return_out_valid    (return_out_valid),
    .return_out_write    (return_out_write),
    .return_out_data     (return_out_data),
    .select              (select),
    .read_data           (read_data)
  );

  // channel registers
  channel_registers u_registers (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .cfg_rst          (cfg_rst),
    .core_rst         (core_rst),
    .phase            (phase),
    .select           (select),
    .write            (request_in_write),
    .offset           (request_in_address[5:2]),
    .write_data       (request_in_data),
    .write_strb       (request_in_strb),
    .read_data        (read_data),
    .cfg_map          (cfg_map),
    .cfg_enable       (cfg_enable),
    .cfg_parity_check (cfg_parity_check),
    .cfg_err_parity   (cfg_err_parity),
    .cfg_err_wr_slip  (cfg_err_wr_slip),
    .cfg_err_rd_slip  (cfg_err_rd_slip)
  );

endmodule
