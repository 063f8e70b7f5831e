`timescale 1ps/1ps
module fifo_tb;

  parameter int DEPTH = 4;
  localparam int PERIOD = 941;

  int phase;
  int errors = 0;
  string test_case;
  int trace = 0;

  // clocks
  // The read clock rises phase ps after the write clock. A stop holds a clock
  // low for whole periods.
  logic write_clk = 0;
  logic read_clk = 0;
  logic write_stop = 0;
  logic read_stop = 0;

  initial begin
    if (!$value$plusargs("phase=%d", phase)) phase = 300;
    #(PERIOD / 2);
    forever begin
      write_clk = !write_stop;
      #(PERIOD / 2);
      write_clk = 0;
      #(PERIOD - PERIOD / 2);
    end
  end

  initial begin
    #(PERIOD / 2 + phase);
    forever begin
      read_clk = !read_stop;
      #(PERIOD / 2);
      read_clk = 0;
      #(PERIOD - PERIOD / 2);
    end
  end

  // design
  logic write_reset = 1;
  logic read_reset = 1;
  logic [15:0] count = 0;
  logic [15:0] write_data = 0;
  logic write_valid = 0;
  logic write_first = 0;
  logic [15:0] read_data;
  logic [15:0] aligned_data;
  logic [1:0] read_flags;
  logic [1:0] aligned_flags;
  logic running;
  logic slip;
  logic aligned_running;
  logic aligned_slip;

  retiming_fifo #(.DEPTH(DEPTH), .DATA_BITS(16), .FLAG_BITS(2)) dut (
    .scan_en      (1'b0),
    .write_clk    (write_clk),
    .write_reset  (write_reset),
    .write_data   (write_data),
    .write_flags  ({write_first, write_valid}),
    .read_clk     (read_clk),
    .read_reset   (read_reset),
    .read_data    (read_data),
    .read_flags   (read_flags),
    .read_running (running),
    .read_slip    (slip)
  );

  retiming_fifo #(.DEPTH(DEPTH), .DATA_BITS(16), .FLAG_BITS(2), .ALIGN_FIRST(1'b1)) dut_aligned (
    .scan_en      (1'b0),
    .write_clk    (write_clk),
    .write_reset  (write_reset),
    .write_data   (write_data),
    .write_flags  ({write_first, write_valid}),
    .read_clk     (read_clk),
    .read_reset   (read_reset),
    .read_data    (aligned_data),
    .read_flags   (aligned_flags),
    .read_running (aligned_running),
    .read_slip    (aligned_slip)
  );

  // writer
  // A sequence number every cycle, valid out of reset, with odd numbers
  // marked as the first half of a burst.
  time written [0:65535];
  logic [15:0] first_written;
  logic released = 0;

  always @(posedge write_clk) begin
    count <= count + 1;
    write_data <= count;
    write_valid <= !write_reset;
    write_first <= count[0];
    written[count] = $time + PERIOD;
    if (write_reset) begin
      released = 0;
    end else if (!released && write_valid) begin
      released = 1;
      first_written = write_data;
    end
  end

  // reader checks
  int slips = 0;
  int aligned_slips = 0;
  int jitter_cycles = 0;
  int latency_low = 1000;
  int latency_high = 0;
  logic checking = 1;
  logic started = 0;
  logic have_last = 0;
  logic [15:0] last;
  logic aligned_started = 0;
  logic [15:0] aligned_last;

  always @(posedge read_clk) begin
    int latency;

    if (slip) slips++;
    if (aligned_slip) aligned_slips++;
    if (checking && dut.u_reader.mismatch) jitter_cycles++;

    if (read_flags[0]) begin
      if (!running) begin
        $display("ERROR valid half while not running at %0t", $time);
        errors++;
      end
      if (!started && read_data != first_written) begin
        $display("ERROR first half %0d, expected %0d", read_data, first_written);
        errors++;
      end
      if (checking && have_last && read_data != last + 16'd1) begin
        $display("ERROR half %0d after %0d at %0t", read_data, last, $time);
        errors++;
      end
      started = 1;
      have_last = 1;
      last = read_data;
      latency = int'(($time - PERIOD - written[read_data]) / PERIOD);
      if (checking) begin
        latency_low = latency < latency_low ? latency : latency_low;
        latency_high = latency > latency_high ? latency : latency_high;
      end
    end else if (checking && running && have_last) begin
      $display("ERROR gap at %0t", $time);
      errors++;
    end

    // the aligned copy starts on a first half and then keeps order
    if (aligned_flags[0]) begin
      if (!aligned_started && !aligned_flags[1]) begin
        $display("ERROR aligned copy starts on second half %0d", aligned_data);
        errors++;
      end
      if (checking && aligned_started && aligned_data != aligned_last + 16'd1) begin
        $display("ERROR aligned copy: half %0d after %0d", aligned_data, aligned_last);
        errors++;
      end
      if (checking && aligned_started && aligned_flags[1] != aligned_data[0]) begin
        $display("ERROR aligned copy: first flag wrong on half %0d", aligned_data);
        errors++;
      end
      aligned_started = 1;
      aligned_last = aligned_data;
    end

    if (read_reset) begin
      started = 0;
      have_last = 0;
      aligned_started = 0;
    end
  end

  // trace of what the reader sees
  localparam int TRACE_CYCLES = 800;
  int read_cycles = 0;

  always @(posedge read_clk) begin
    read_cycles++;
    if (trace != 0 && read_cycles <= TRACE_CYCLES) begin
      $fdisplay(trace, "%0d %b %b %b %b %b %b %b", read_cycles, read_reset, dut.u_reader.write_pointer_sync,
                dut.u_reader.expected_pointer, dut.u_reader.mismatch, running, slip, read_flags[0]);
    end
  end

  task automatic reset_both(int write_cycles, int read_cycles);
    write_reset = 1;
    read_reset = 1;
    repeat (10) @(posedge write_clk);
    fork
      begin
        repeat (write_cycles) @(posedge write_clk);
        write_reset <= 0;
      end
      begin
        repeat (read_cycles) @(posedge read_clk);
        read_reset <= 0;
      end
    join
  endtask

  // Stops one clock for four cycles and expects a slip, then no further
  // slip once the reader has settled on the new distance.
  task automatic stop_clock(bit stop_reader, output int reported);
    int slips_seen;
    string name;
    name = stop_reader ? "read" : "write";
    checking = 0;
    slips_seen = slips;
    if (stop_reader) begin
      @(negedge read_clk);
      read_stop = 1;
    end else begin
      @(negedge write_clk);
      write_stop = 1;
    end
    repeat (4) #(PERIOD);
    read_stop = 0;
    write_stop = 0;
    repeat (30) @(posedge read_clk);
    reported = slips - slips_seen;
    if (reported == 0) begin
      $display("ERROR %s clock stop not reported", name);
      errors++;
    end
    checking = 1;
    have_last = 0;
    slips_seen = slips;
    repeat (500) @(posedge read_clk);
    if (slips != slips_seen) begin
      $display("ERROR slip after the %s clock stop", name);
      errors++;
    end
  endtask

  // The write clock stops for one slot while the pointer crossing sits inside
  // the synchronizer window. The first stage takes the old value before the
  // stop and the new one after it, so the synchronized pointer moves by one
  // cycle where the writer moved by two. The twin has no stop, releases the
  // writer one cycle later and moves the resolution the other way, and the
  // reader sees the same pointer in every cycle.
  task automatic one_slot(bit stop_writer, int write_delay, int read_delay);
    int slips_before;
    int latency_before;

    sync_jitter_pkg::resolution = stop_writer ? sync_jitter_pkg::OLD_VALUE : sync_jitter_pkg::NEW_VALUE;
    reset_both(write_delay + (stop_writer ? 0 : 1), read_delay);
    repeat (300) @(posedge read_clk);
    if (slips != 0 || latency_low != latency_high) begin
      $display("ERROR %0d slips, latency %0d..%0d before the stop", slips, latency_low, latency_high);
      errors++;
    end
    latency_before = latency_low;
    slips_before = slips;

    @(negedge write_clk);
    $display("- resolution moves at read cycle %0d", read_cycles);
    write_stop = stop_writer;
    sync_jitter_pkg::resolution = stop_writer ? sync_jitter_pkg::NEW_VALUE : sync_jitter_pkg::OLD_VALUE;
    repeat (2) #(PERIOD);
    write_stop = 0;
    repeat (20) @(posedge read_clk);
    latency_low = 1000;
    latency_high = 0;
    repeat (500) @(posedge read_clk);

    if (stop_writer && slips == slips_before) begin
      $display("ERROR one-slot write clock stop not reported, latency %0d then %0d cycles",
               latency_before, latency_low);
      errors++;
    end
    if (!stop_writer && slips != slips_before) begin
      $display("ERROR slip without a stop");
      errors++;
    end
    $display("depth %0d phase %0d %s: latency %0d then %0d..%0d cycles, %0d single-cycle differences, %0d slips, errors %0d",
             DEPTH, phase, test_case, latency_before, latency_low, latency_high, jitter_cycles,
             slips - slips_before, errors);
  endtask

  initial begin
    int write_delay;
    int read_delay;
    int write_stop_slips;
    int read_stop_slips;
    int slips_before;
    int aligned_before;
    int first_low;
    int first_high;

    write_delay = 1 + phase % 2;
    read_delay = 1 + (phase / 7) % 2;

    if (!$value$plusargs("case=%s", test_case)) test_case = "sweep";
    if ($test$plusargs("trace")) trace = $fopen("trace.txt", "w");
    if (test_case == "slot_slip" || test_case == "slot_jitter") begin
      one_slot(test_case == "slot_slip", write_delay, read_delay);
      if (trace != 0) $fclose(trace);
      if (errors == 0) $display("FIFO TEST PASS");
      else $display("FIFO TEST FAIL");
      $finish;
    end else if (test_case != "sweep") begin
      $display("ERROR unknown case %s", test_case);
      $display("FIFO TEST FAIL");
      $finish;
    end

    // normal run
    reset_both(write_delay, read_delay);
    repeat (2000) @(posedge read_clk);
    if (slips != 0 || aligned_slips != 0) begin
      $display("ERROR false slip, %0d and %0d in the aligned copy", slips, aligned_slips);
      errors++;
    end
    if (!started) begin
      $display("ERROR reader never started");
      errors++;
    end
    if (latency_low != latency_high) begin
      $display("ERROR latency moved between %0d and %0d cycles", latency_low, latency_high);
      errors++;
    end
    first_low = latency_low;
    first_high = latency_high;

    // clock stops
    stop_clock(0, write_stop_slips);
    stop_clock(1, read_stop_slips);

    // reset in traffic with the release order swapped
    slips_before = slips;
    aligned_before = aligned_slips;
    reset_both(read_delay, write_delay);
    latency_low = 1000;
    latency_high = 0;
    repeat (1000) @(posedge read_clk);
    if (slips != slips_before || aligned_slips != aligned_before) begin
      $display("ERROR false slip after reset");
      errors++;
    end
    if (!started) begin
      $display("ERROR reader never restarted");
      errors++;
    end
    if (latency_low != latency_high) begin
      $display("ERROR latency moved between %0d and %0d cycles after reset", latency_low, latency_high);
      errors++;
    end

    $display("depth %0d phase %0d: latency %0d..%0d and %0d..%0d cycles, %0d single-cycle differences, slips on write stop %0d, on read stop %0d, errors %0d",
             DEPTH, phase, first_low, first_high, latency_low, latency_high, jitter_cycles,
             write_stop_slips, read_stop_slips, errors);
    if (errors == 0) $display("FIFO TEST PASS");
    else $display("FIFO TEST FAIL");
    $finish;
  end

  initial begin
    #(20000 * PERIOD);
    $display("ERROR watchdog");
    $display("FIFO TEST FAIL");
    $finish;
  end

endmodule
