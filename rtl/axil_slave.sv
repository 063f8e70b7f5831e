module axil_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        request_valid,
  output logic        request_mapped,
  output logic        request_write,
  output logic [8:2]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strb,
  input  logic        response_valid,
  input  logic        response_write,
  input  logic [31:0] response_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // MODE, MAP0 to MAP5 and the three counts of channels 0 to 7
  function automatic logic mapped(input logic [2:0] page, input logic [3:0] offset);
    return page == 3'd0 && offset != 4'd7 && offset <= 4'd10;
  endfunction

  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic b_handshake;
  logic r_handshake;

  assign aw_handshake = s_axil_awvalid && s_axil_awready;
  assign w_handshake = s_axil_wvalid && s_axil_wready;
  assign ar_handshake = s_axil_arvalid && s_axil_arready;
  assign b_handshake = s_axil_bvalid && s_axil_bready;
  assign r_handshake = s_axil_rvalid && s_axil_rready;

  // held addresses and data
  // Each stays until its response has been accepted, because the request on the bus is
  // read from these registers.
  logic [8:2] aw_address;
  logic aw_mapped;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  logic [8:2] ar_address;
  logic ar_mapped;

  always_ff @(posedge clk) begin
    if (aw_handshake) begin
      aw_address <= s_axil_awaddr[8:2];
      aw_mapped <= mapped(s_axil_awaddr[11:9], s_axil_awaddr[5:2]);
    end
    if (w_handshake) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
    if (ar_handshake) begin
      ar_address <= s_axil_araddr[8:2];
      ar_mapped <= mapped(s_axil_araddr[11:9], s_axil_araddr[5:2]);
    end
  end

  // issue order
  // A read whose address arrived with or after a write's address waits until that write
  // has gone onto the bus. Otherwise the read goes first.
  logic aw_full;
  logic w_full;
  logic ar_full;
  logic read_after_write;
  logic write_open;
  logic read_open;
  logic read_issue;
  logic write_issue;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;
  logic read_after_write_next;
  logic write_open_next;
  logic read_open_next;

  assign read_issue = ar_full && !read_after_write;
  assign write_issue = aw_full && w_full && !read_issue;

  assign aw_full_next = aw_handshake || (aw_full && !write_issue);
  assign w_full_next = w_handshake || (w_full && !write_issue);
  assign ar_full_next = ar_handshake || (ar_full && !read_issue);
  assign read_after_write_next = (ar_handshake && (aw_handshake || (aw_full && !write_issue)))
                              || (read_after_write && !write_issue);
  assign write_open_next = write_issue || (write_open && !b_handshake);
  assign read_open_next = read_issue || (read_open && !r_handshake);

  // The slave takes its reset through a register of its own in clk_cfg, because rst is
  // raised on a clk_core edge that may fall between two clk_cfg edges. The ready outputs
  // also take the input of that register, so that they fall on the edge on which it rises
  // and are low in every cycle in which the slave is in reset.
  logic slave_rst;

  always_ff @(posedge clk) begin
    slave_rst <= rst;
  end

  always_ff @(posedge clk) begin
    if (slave_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      read_after_write <= 1'b0;
      write_open <= 1'b0;
      read_open <= 1'b0;
      // the state is cleared at this edge, so the rise waits only for rst to fall
      s_axil_awready <= !rst;
      s_axil_wready <= !rst;
      s_axil_arready <= !rst;
      request_valid <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      read_after_write <= read_after_write_next;
      write_open <= write_open_next;
      read_open <= read_open_next;
      s_axil_awready <= !rst && !aw_full_next && !write_open_next;
      s_axil_wready <= !rst && !w_full_next && !write_open_next;
      s_axil_arready <= !rst && !ar_full_next && !read_open_next;
      request_valid <= read_issue || write_issue;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= write_issue;
  end

  // request on the bus
  assign request_mapped = request_write ? aw_mapped : ar_mapped;
  assign request_address = request_write ? aw_address : ar_address;
  assign request_data = w_data;
  assign request_strb = w_strb;

  // responses
  // An unmapped access travels the bus like any other, so answers keep the issue order,
  // and its response code and read data are set here.
  logic write_error;
  logic read_error;

  always_ff @(posedge clk) begin
    if (slave_rst) begin
      s_axil_bvalid <= 1'b0;
      write_error <= 1'b0;
      s_axil_rvalid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      if (response_valid && response_write) begin
        s_axil_bvalid <= 1'b1;
        write_error <= !aw_mapped;
      end else if (b_handshake) begin
        s_axil_bvalid <= 1'b0;
      end
      if (response_valid && !response_write) begin
        s_axil_rvalid <= 1'b1;
        read_error <= !ar_mapped;
      end else if (r_handshake) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_bresp = write_error ? SLVERR : OKAY;
  assign s_axil_rresp = read_error ? SLVERR : OKAY;

  always_ff @(posedge clk) begin
    if (response_valid && !response_write) begin
      s_axil_rdata <= ar_mapped ? response_data : '0;
    end
  end

  // The assertions are armed once rst has been high for four clk cycles.
  // From a random start, the reset synchronizers can pulse rst for a cycle
  // or two before the pin's reset arrives, which leaves arbitrary state.
  // These flags drive no logic, and synthesis removes them.
  logic [3:0] reset_history = '0;
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst === 1'b1};
    if (&reset_history) checks_armed <= 1'b1;
  end

  bvalid_held: assert property (
    @(posedge clk) disable iff (rst || slave_rst || !checks_armed)
    s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid
  );

  rvalid_held: assert property (
    @(posedge clk) disable iff (rst || slave_rst || !checks_armed)
    s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid
  );

  one_write_outstanding: assert property (
    @(posedge clk) disable iff (rst || slave_rst || !checks_armed)
    response_valid && response_write |-> !s_axil_bvalid
  );

  ready_low_in_reset: assert property (
    @(posedge clk) disable iff (!checks_armed)
    slave_rst |-> !s_axil_awready && !s_axil_wready && !s_axil_arready
  );

  one_read_outstanding: assert property (
    @(posedge clk) disable iff (rst || slave_rst || !checks_armed)
    response_valid && !response_write |-> !s_axil_rvalid
  );

endmodule
