`timescale 1ns / 1ps

module axil_reset_tb;

  import hbm_pkg::*;

  localparam int PERIOD_PS = 941;
  localparam int TRIALS = 64;
  localparam int FALL_EDGE = 4;
  localparam int RISE_LIMIT = 24;

  logic clk_core = 0;
  logic rst_cfg_n = 0;
  int errors = 0;
  int edges = 0;

  logic cfg_rst;
  logic phase;
  logic cfg_phase;
  logic clk_cfg;

  wire awready;
  wire wready;
  wire arready;
  wire [1:0] bresp;
  wire bvalid;
  wire [31:0] rdata;
  wire [1:0] rresp;
  wire rvalid;
  wire request_valid;
  wire request_mapped;
  wire request_write;
  wire [8:2] request_address;
  wire [31:0] request_data;
  wire [3:0] request_strb;

  always #(PERIOD_PS / 2.0 / 1000.0) clk_core = !clk_core;
  always @(posedge clk_core) edges++;

  // the top's path from rst_cfg_n to the slave
  reset_sync #(.STRETCH(RESET_STRETCH)) u_cfg_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_cfg_n),
    .rst       (cfg_rst)
  );

  cfg_clock_divider u_divider (
    .clk_core  (clk_core),
    .cfg_rst   (cfg_rst),
    .scan_en   (1'b0),
    .phase     (phase),
    .cfg_phase (cfg_phase),
    .clk_cfg   (clk_cfg)
  );

  axil_slave u_axil (
    .clk             (clk_cfg),
    .rst             (cfg_rst),
    .s_axil_awaddr   (12'h000),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (awready),
    .s_axil_wdata    (32'h0),
    .s_axil_wstrb    (4'h0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (wready),
    .s_axil_bresp    (bresp),
    .s_axil_bvalid   (bvalid),
    .s_axil_bready   (1'b1),
    .s_axil_araddr   (12'h000),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (arready),
    .s_axil_rdata    (rdata),
    .s_axil_rresp    (rresp),
    .s_axil_rvalid   (rvalid),
    .s_axil_rready   (1'b1),
    .request_valid   (request_valid),
    .request_mapped  (request_mapped),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strb    (request_strb),
    .response_valid  (1'b0),
    .response_write  (1'b0),
    .response_data   (32'h0)
  );

  function automatic bit readies();
    return awready && wready && arready;
  endfunction

  function automatic bit no_ready();
    return !awready && !wready && !arready;
  endfunction

  // a pin change away from the clock edges, at a random point of the cycle
  task automatic move_pin(logic level);
    @(posedge clk_core);
    #((20 + $urandom_range(PERIOD_PS - 40)) / 1000.0);
    rst_cfg_n = level;
  endtask

  // The readies are sampled between edges, so the value in the cycle that
  // ends with edge N is the one seen after edge N - 1.
  task automatic trial(int number);
    int fall;
    int rise;
    int hold;

    repeat ($urandom_range(7)) @(posedge clk_core);
    @(negedge clk_core);
    if (!readies()) begin
      $display("ERROR trial %0d: readies low before rst_cfg_n falls", number);
      errors++;
    end

    move_pin(0);
    fall = edges;
    hold = 4 + $urandom_range(12);
    while (edges < fall + hold) begin
      @(negedge clk_core);
      if (edges >= fall + FALL_EDGE && !no_ready()) begin
        $display("ERROR trial %0d: ready high in the cycle that ends with edge %0d after rst_cfg_n fell (aw %b w %b ar %b)",
                 number, edges - fall + 1, awready, wready, arready);
        errors++;
      end
    end

    move_pin(1);
    rise = edges;
    while (!readies() && edges < rise + RISE_LIMIT)
      @(negedge clk_core);
    if (!readies()) begin
      $display("ERROR trial %0d: readies still low %0d edges after rst_cfg_n rose", number, RISE_LIMIT);
      errors++;
    end else if (number == 0) begin
      $display("readies high again after edge %0d from the release", edges - rise);
    end
  endtask

  initial begin
    void'($urandom(7));
    repeat (20) @(posedge clk_core);
    rst_cfg_n = 1;
    repeat (RISE_LIMIT) @(posedge clk_core);
    for (int number = 0; number < TRIALS; number++)
      trial(number);
    if (errors == 0)
      $display("AXI RESET PASS: %0d resets, readies low from edge %0d after each fall", TRIALS, FALL_EDGE);
    else
      $display("AXI RESET FAIL: %0d errors in %0d resets", errors, TRIALS);
    $finish;
  end

  initial begin
    #100us;
    $display("AXI RESET FAIL: time-out");
    $finish;
  end

endmodule
