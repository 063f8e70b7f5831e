module channel_registers
  import hbm_pkg::*;
(
  input  logic                clk_core,
  input  logic                clk_cfg,
  input  logic                cfg_rst,
  input  logic                core_rst,
  input  logic                phase,

  input  logic                select,
  input  logic                write,
  input  logic [3:0]          offset,
  input  logic [31:0]         write_data,
  input  logic [3:0]          write_strb,
  output logic [31:0]         read_data,

  output logic [MAP_BITS-1:0] cfg_map,
  output logic                cfg_enable,
  output logic                cfg_parity_check,
  input  logic [1:0]          cfg_err_parity,
  input  logic [1:0]          cfg_err_wr_slip,
  input  logic [1:0]          cfg_err_rd_slip
);

  localparam int MAP_WORDS = MAP_BITS / 32;

  localparam logic [3:0] MODE_OFFSET = 4'd0;
  localparam logic [3:0] MAP_OFFSET = 4'd1;
  localparam logic [3:0] PARITY_OFFSET = 4'd8;
  localparam logic [3:0] WR_SLIP_OFFSET = 4'd9;
  localparam logic [3:0] RD_SLIP_OFFSET = 4'd10;

  logic write_select;

  assign write_select = select && write;

  // mode
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      cfg_enable <= 1'b0;
      cfg_parity_check <= 1'b1;
    end else if (write_select && offset == MODE_OFFSET && write_strb[0]) begin
      cfg_enable <= write_data[0];
      cfg_parity_check <= write_data[1];
    end
  end

  // repair maps
  logic [MAP_WORDS-1:0][31:0] map;

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      map <= '1;
    end else begin
      for (int word = 0; word < MAP_WORDS; word++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (write_select && offset == MAP_OFFSET + 4'(word) && write_strb[lane]) begin
            map[word][8*lane +: 8] <= write_data[8*lane +: 8];
          end
        end
      end
    end
  end

  assign cfg_map = map;

  // error counters
  // A write holds its request for two clk_core cycles, so every clear is qualified by
  // the divider phase to act only on the edge that is also a clk_cfg edge.
  logic counter_rst;
  logic count_write;
  logic [1:0] half_written;
  logic [1:0] clear_parity;
  logic [1:0] clear_wr_slip;
  logic [1:0] clear_rd_slip;
  logic [1:0][15:0] parity_count;
  logic [1:0][15:0] wr_slip_count;
  logic [1:0][15:0] rd_slip_count;

  assign counter_rst = core_rst || cfg_rst;
  assign count_write = phase && write_select;
  assign half_written[0] = |write_strb[1:0];
  assign half_written[1] = |write_strb[3:2];

  for (genvar pc = 0; pc < 2; pc++) begin : g_pc
    assign clear_parity[pc] = count_write && offset == PARITY_OFFSET && half_written[pc];
    assign clear_wr_slip[pc] = count_write && offset == WR_SLIP_OFFSET && half_written[pc];
    assign clear_rd_slip[pc] = count_write && offset == RD_SLIP_OFFSET && half_written[pc];

    error_counter u_parity (
      .clk         (clk_core),
      .rst         (counter_rst),
      .clear       (clear_parity[pc]),
      .error_event (cfg_err_parity[pc]),
      .count       (parity_count[pc])
    );

    error_counter u_wr_slip (
      .clk         (clk_core),
      .rst         (counter_rst),
      .clear       (clear_wr_slip[pc]),
      .error_event (cfg_err_wr_slip[pc]),
      .count       (wr_slip_count[pc])
    );

    error_counter u_rd_slip (
      .clk         (clk_core),
      .rst         (counter_rst),
      .clear       (clear_rd_slip[pc]),
      .error_event (cfg_err_rd_slip[pc]),
      .count       (rd_slip_count[pc])
    );
  end

  // read data
  // Counters are read straight from their clk_core flops. The bus stage samples the value on
  // a clk_cfg edge, so the snapshot is taken on one clk_core edge.
  always_comb begin
    read_data = '0;
    case (offset)
      MODE_OFFSET: read_data = {30'b0, cfg_parity_check, cfg_enable};
      4'd1: read_data = map[0];
      4'd2: read_data = map[1];
      4'd3: read_data = map[2];
      4'd4: read_data = map[3];
      4'd5: read_data = map[4];
      4'd6: read_data = map[5];
      PARITY_OFFSET: read_data = parity_count;
      WR_SLIP_OFFSET: read_data = wr_slip_count;
      RD_SLIP_OFFSET: read_data = rd_slip_count;
      default: read_data = '0;
    endcase
  end

  // The assertions are armed once counter_rst has been high for four clk_core cycles.
  // From a random start, the reset synchronizers can pulse counter_rst for a cycle
  // or two before the pin's reset arrives, which leaves arbitrary state.
  // These flags drive no logic, and synthesis removes them.
  logic [3:0] reset_history = '0;
  logic checks_armed = 1'b0;
  always_ff @(posedge clk_core) begin
    reset_history <= {reset_history[2:0], counter_rst === 1'b1};
    if (&reset_history) checks_armed <= 1'b1;
  end

  clear_on_one_edge: assert property (
    @(posedge clk_core) disable iff (counter_rst || !checks_armed)
    (|{clear_parity, clear_wr_slip, clear_rd_slip}) |=> !(|{clear_parity, clear_wr_slip, clear_rd_slip})
  );

endmodule
