`timescale 1ns / 1ps

module axil_master (
  input  logic        clk_core,
  input  logic        cfg_phase,
  output logic [11:0] s_axil_awaddr,
  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  input  logic [1:0]  s_axil_bresp,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  output logic [11:0] s_axil_araddr,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready
);

  import hbm_bench_pkg::*;

  realtime drive_delay = 0.2;
  longint cfg_edges = 0;
  bit checking = 0;
  bit abort = 0;
  bit write_open = 0;
  bit read_open = 0;
  event write_taken;
  taken_write_t taken_writes [$];
  random_source rng;

  logic held_bvalid;
  logic [1:0] held_bresp;
  logic held_rvalid;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;

  initial begin
    if (rng == null)
      rng = new(64'd1);
    idle();
    held_bvalid = 0;
    held_rvalid = 0;
    held_bresp = '0;
    held_rdata = '0;
    held_rresp = '0;
  end

  function automatic void idle();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 0;
    s_axil_rready = 0;
    s_axil_awaddr = 12'(rng.next());
    s_axil_araddr = 12'(rng.next());
    s_axil_wdata = 32'(rng.next());
    s_axil_wstrb = 4'(rng.next());
  endfunction

  function automatic void configure(realtime delay, bit [63:0] seed);
    drive_delay = delay;
    rng = new(seed);
  endfunction

  // the clk_core edge that ends a cycle with cfg_phase high
  task automatic cfg_edge();
    do
      @(posedge clk_core);
    while (cfg_phase !== 1'b1 && !abort);
  endtask

  // protocol rules seen at every cfg edge
  always @(posedge clk_core) begin
    if (abort) begin
      held_bvalid <= 0;
      held_rvalid <= 0;
    end else if (cfg_phase === 1'b1) begin
      cfg_edges <= cfg_edges + 1;
      if (checking) begin
        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
          fail("AXI handshake signal unknown");
        if (s_axil_bvalid === 1'b1 && !write_open)
          fail("AXI write response with no write outstanding");
        if (s_axil_rvalid === 1'b1 && !read_open)
          fail("AXI read response with no read outstanding");
        if (held_bvalid === 1'b1 && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_bresp))
          fail("AXI write response changed before it was taken");
        if (held_rvalid === 1'b1 &&
            (s_axil_rvalid !== 1'b1 || s_axil_rdata !== held_rdata || s_axil_rresp !== held_rresp))
          fail("AXI read response changed before it was taken");
      end
      held_bvalid <= s_axil_bvalid && !s_axil_bready;
      held_bresp <= s_axil_bresp;
      held_rvalid <= s_axil_rvalid && !s_axil_rready;
      held_rdata <= s_axil_rdata;
      held_rresp <= s_axil_rresp;
    end
  end

  // one write, one read or both, each channel presented after its own delay in cfg cycles
  task automatic transfer(input axil_request_t request, output axil_result_t result);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit taken;
    int step;
    int b_wait;
    int r_wait;
    bit [11:0] awaddr_next;
    bit [11:0] araddr_next;
    bit [31:0] wdata_next;
    bit [3:0] wstrb_next;

    aw_done = !request.do_write;
    w_done = !request.do_write;
    b_done = !request.do_write;
    ar_done = !request.do_read;
    r_done = !request.do_read;
    result.bresp = '0;
    result.rresp = '0;
    result.rdata = '0;
    result.aw_edge = -1;
    result.ar_edge = -1;
    result.b_seen = -1;
    result.r_seen = -1;
    result.dropped = 0;
    taken = 0;
    step = 0;
    b_wait = 0;
    r_wait = 0;

    // The open flags change only between edges, away from the monitor.
    cfg_edge();
    write_open = request.do_write;
    read_open = request.do_read;
    forever begin
      if (abort) begin
        idle();
        write_open = 0;
        read_open = 0;
        result.dropped = 1;
        return;
      end

      // drive this cfg cycle
      awaddr_next = aw_done || step < request.aw_delay ? 12'(rng.next()) : request.write_address;
      wdata_next = w_done || step < request.w_delay ? 32'(rng.next()) : request.write_data;
      wstrb_next = w_done || step < request.w_delay ? 4'(rng.next()) : request.strobe;
      araddr_next = ar_done || step < request.ar_delay ? 12'(rng.next()) : request.read_address;
      #(drive_delay);
      if (abort)
        continue;
      write_open = !b_done;
      read_open = !r_done;
      s_axil_awvalid = !aw_done && step >= request.aw_delay;
      s_axil_awaddr = awaddr_next;
      s_axil_wvalid = !w_done && step >= request.w_delay;
      s_axil_wdata = wdata_next;
      s_axil_wstrb = wstrb_next;
      s_axil_arvalid = !ar_done && step >= request.ar_delay;
      s_axil_araddr = araddr_next;
      s_axil_bready = !b_done && b_wait >= request.b_delay;
      s_axil_rready = !r_done && r_wait >= request.r_delay;

      cfg_edge();
      if (abort)
        continue;

      // responses, which may only follow completed handshakes
      if (!b_done && s_axil_bvalid === 1'b1) begin
        if (result.b_seen < 0)
          result.b_seen = cfg_edges;
        if (!(aw_done && w_done))
          fail("AXI write response before its address and data were taken");
        if (s_axil_bready) begin
          b_done = 1;
          result.bresp = s_axil_bresp;
        end
      end
      if (!r_done && s_axil_rvalid === 1'b1) begin
        if (result.r_seen < 0)
          result.r_seen = cfg_edges;
        if (!ar_done)
          fail("AXI read response before its address was taken");
        if (s_axil_rready) begin
          r_done = 1;
          result.rresp = s_axil_rresp;
          result.rdata = s_axil_rdata;
        end
      end

      // handshakes
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        aw_done = 1;
        result.aw_edge = cfg_edges;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        w_done = 1;
      if (request.do_write && aw_done && w_done && !taken) begin
        taken_write_t write;
        taken = 1;
        write.taken_time = $realtime;
        write.address = request.write_address;
        write.data = request.write_data;
        write.strobe = request.strobe;
        taken_writes.push_back(write);
        -> write_taken;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        ar_done = 1;
        result.ar_edge = cfg_edges;
      end
      if (aw_done && w_done)
        b_wait++;
      if (ar_done)
        r_wait++;
      step++;

      if (aw_done && w_done && b_done && ar_done && r_done) begin
        #(drive_delay);
        write_open = 0;
        read_open = 0;
        idle();
        return;
      end
    end
  endtask

endmodule
