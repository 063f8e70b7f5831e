diff -ruN a/tb/axil_master.sv b/tb/axil_master.sv
--- a/tb/axil_master.sv
+++ b/tb/axil_master.sv
@@ -31,6 +31,7 @@
   bit write_open = 0;
   bit read_open = 0;
   event write_taken;
+  taken_write_t taken_writes [$];
   random_source rng;
 
   logic held_bvalid;
@@ -204,7 +205,13 @@
       if (s_axil_wvalid && s_axil_wready === 1'b1)
         w_done = 1;
       if (request.do_write && aw_done && w_done && !taken) begin
+        taken_write_t write;
         taken = 1;
+        write.taken_time = $realtime;
+        write.address = request.write_address;
+        write.data = request.write_data;
+        write.strobe = request.strobe;
+        taken_writes.push_back(write);
         -> write_taken;
       end
       if (s_axil_arvalid && s_axil_arready === 1'b1) begin
diff -ruN a/tb/hbm_bench_pkg.sv b/tb/hbm_bench_pkg.sv
--- a/tb/hbm_bench_pkg.sv
+++ b/tb/hbm_bench_pkg.sv
@@ -22,7 +22,7 @@
 
   typedef bit [25:0] address_t;
 
-  typedef enum int { TRAFFIC_OFF, TRAFFIC_WORKLOAD, TRAFFIC_RANDOM } traffic_t;
+  typedef enum int { TRAFFIC_OFF, TRAFFIC_WORKLOAD, TRAFFIC_RANDOM, TRAFFIC_WRITES } traffic_t;
 
   // one PHY cycle of one pseudo-channel, as expected or as seen on the TSV side
   typedef struct {
@@ -79,6 +79,14 @@
     int r_delay;
   } axil_request_t;
 
+  // a register write as the slave took its address and data
+  typedef struct {
+    realtime taken_time;
+    bit [11:0] address;
+    bit [31:0] data;
+    bit [3:0] strobe;
+  } taken_write_t;
+
   typedef struct {
     bit [1:0] bresp;
     bit [1:0] rresp;
@@ -601,6 +609,11 @@
     int epoch;
     bit garbage;
     bit used [address_t];
+    address_t last_address;
+    bit first_write_due;
+    int first_write_pc;
+    address_t first_write_address;
+    half_t first_write_half [2];
     // bad-parity streams for the counter tests, in PHY cycles
     longint bad_column_from;
     longint bad_column_to;
@@ -631,6 +644,8 @@
       ready_went_low = 0;
       epoch = 0;
       garbage = 0;
+      first_write_due = 0;
+      first_write_pc = 0;
       bad_column_from = 0;
       bad_column_to = 0;
       bad_column_pc = 0;
@@ -691,6 +706,7 @@
       bit [13:0] row;
       bit [5:0] column;
       address = read ? drams[pc].pick_readable(rng) : fresh_address();
+      last_address = address;
       {sid, bank, row, column} = address;
       row_valid = 1;
       row_command = row_word(row, bank, ROW_ACTIVATE, 1'(pc), sid);
@@ -705,6 +721,34 @@
         end
     endfunction
 
+    // A write burst in the first cycle of phy_ready, driven after the step of that
+    // cycle has run with phy_ready still low from the edge before.
+    function void start_first_write(longint cycle);
+      bundle_t bundle;
+      int pc;
+      pc = first_write_pc;
+      first_write_due = 0;
+      lossy = 0;
+      close_on_ready = 0;
+      epoch++;
+      start_burst(pc, 0, cycle);
+      first_write_address = last_address;
+      first_write_half[0] = lanes[pc].write_due_half[lanes[pc].write_due_half.size() - 2];
+      first_write_half[1] = lanes[pc].write_due_half[lanes[pc].write_due_half.size() - 1];
+      bundle.cycle = cycle;
+      bundle.epoch = epoch;
+      bundle.lossable = 0;
+      bundle.row_valid = 1;
+      bundle.row_fields = row_fields(row_command);
+      bundle.row_select = row_select(row_command);
+      bundle.column_valid = 1;
+      bundle.column_fields = column_fields(column_command);
+      bundle.column_select = column_select(column_command);
+      bundle.write_valid = 0;
+      bundle.write_half = '0;
+      lanes[pc].expected.push_back(bundle);
+    endfunction
+
     function bit [2:0] filler_row_opcode();
       bit [2:0] opcode;
       do
@@ -810,6 +854,11 @@
               lanes[pc].next_is_read = !read;
             end
           end
+          // write halves back to back on pseudo-channel 0, nothing on pseudo-channel 1
+          TRAFFIC_WRITES: begin
+            if (can_start(0, 0, cycle))
+              start_burst(0, 0, cycle);
+          end
           TRAFFIC_RANDOM: begin
             if (rng.chance(burst_percent)) begin
               int pc;
diff -ruN a/tb/hbm_strip_tb.sv b/tb/hbm_strip_tb.sv
--- a/tb/hbm_strip_tb.sv
+++ b/tb/hbm_strip_tb.sv
@@ -411,6 +411,25 @@
   int run_latency = 0;
   int bursts_figure = -1;
 
+  // channel registers as the slices hold them, edge by edge
+  typedef struct {
+    longint due;
+    taken_write_t write;
+  } landing_t;
+
+  register_model slice_registers;
+  landing_t landings [$];
+  longint cfg_clear_edge [CHANNELS];
+  bit [3:0][CHANNELS-1:0] enable_history;
+  logic [CHANNELS-1:0][PCS-1:0][TSV_LANES-1:0] idle_now;
+  logic [CHANNELS-1:0][PCS-1:0][TSV_LANES-1:0] idle_history [4];
+  longint change_edge [CHANNELS];
+  string change_cause [CHANNELS];
+  longint lanes_first_high [CHANNELS][PCS];
+  longint lanes_last_high [CHANNELS][PCS];
+  longint valid_last_high [CHANNELS][PCS];
+  bit scan_pulsing = 0;
+
   // next values driven into the design
   logic [CHANNELS-1:0][PCS-1:0][TSV_LANES-1:0] next_rd_lane;
   logic [CHANNELS-1:0][PCS-1:0] next_rd_valid;
@@ -504,10 +523,186 @@
     dram.expire(cycle, lenient);
   endfunction
 
+  // write lanes
+
+  // A register write reaches slice C 2 + C clk_cfg edges after the edge that
+  // takes it. The configuration reset passes two synchronizer stages and the
+  // divider's register, reaches slice C C + 1 edges later and clears MODE and
+  // the maps on the edge after that.
+  localparam int LAND_AFTER_TAKE = 4;
+  localparam int CLEAR_AFTER_PIN = 4;
+
+  function automatic tsv_t idle_lanes(map_vector_t vector, int pc);
+    tsv_t idle;
+    for (int group = 0; group < GROUPS; group++) begin
+      int low;
+      int high;
+      lane_map_t map;
+      sort_positions(get_position(vector, pc, 0, group, 0), get_position(vector, pc, 0, group, 1), low, high);
+      map = write_lane_map(low, high);
+      for (int j = 0; j < GROUP_LANES; j++)
+        idle[GROUP_LANES * group + j] = map[j] == NO_LANE;
+    end
+    return idle;
+  endfunction
+
+  // everything that lands on the edge before this one, cycle being this edge's number
+  function automatic void land_registers(longint cycle);
+    bit [CHANNELS-1:0] was_enabled;
+    enable_history = {enable_history[2:0], enable_history[0]};
+    for (int age = 3; age > 0; age--)
+      idle_history[age] = idle_history[age - 1];
+    idle_history[0] = idle_now;
+    if (u_axil.taken_writes.size() == 0 && landings.size() == 0 && cfg_clear_edge[CHANNELS - 1] < 0)
+      return;
+    was_enabled = enable_history[0];
+
+    while (u_axil.taken_writes.size() > 0 && u_axil.taken_writes[0].taken_time < $realtime - ps(1)) begin
+      landing_t landing;
+      longint taken_edge;
+      register_kind_t kind;
+      int channel;
+      int index;
+      landing.write = u_axil.taken_writes.pop_front();
+      decode_address(landing.write.address, kind, channel, index);
+      taken_edge = cycle - longint'($rtoi(($realtime - landing.write.taken_time) / period + 0.5));
+      landing.due = taken_edge + LAND_AFTER_TAKE + 2 * channel;
+      if (kind == REG_MODE)
+        change_cause[channel] = $sformatf("MODE write taken at clk_core edge %0d", taken_edge);
+      landings.push_back(landing);
+    end
+
+    for (int index = 0; index < landings.size(); index++)
+      if (landings[index].due <= cycle - 1) begin
+        register_kind_t kind;
+        int channel;
+        int word;
+        decode_address(landings[index].write.address, kind, channel, word);
+        void'(slice_registers.write(landings[index].write.address, landings[index].write.data,
+                                    landings[index].write.strobe));
+        if (kind == REG_MAP)
+          for (int pc = 0; pc < PCS; pc++)
+            idle_now[channel][pc] = idle_lanes(slice_registers.map[channel], pc);
+        landings.delete(index);
+        index--;
+      end
+
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      if (cfg_clear_edge[channel] >= 0 && cfg_clear_edge[channel] <= cycle - 1) begin
+        slice_registers.mode[channel] = MODE_RESET;
+        slice_registers.map[channel] = '1;
+        for (int pc = 0; pc < PCS; pc++)
+          idle_now[channel][pc] = idle_lanes(slice_registers.map[channel], pc);
+        cfg_clear_edge[channel] = -1;
+      end
+      if (slice_registers.enabled(channel) != was_enabled[channel])
+        change_edge[channel] = cycle - 1;
+      enable_history[0][channel] = slice_registers.enabled(channel);
+    end
+    idle_history[0] = idle_now;
+  endfunction
+
+  // The lanes seen at this edge left on the edge before. The tile registers
+  // ENABLE once, and its lane registers load 0 from the next edge on, as the
+  // write valid does. The map passes three registers.
+  function automatic void check_write_lanes(longint cycle);
+    bit [CHANNELS-1:0] closed;
+    bit [CHANNELS-1:0] last_open;
+    bit [CHANNELS-1:0] first_open;
+    longint left;
+    left = cycle - 1;
+    closed = ~enable_history[2];
+    last_open = ~enable_history[1] & enable_history[2];
+    first_open = enable_history[2] & ~enable_history[3];
+
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      if (closed[channel] && (tsv_wr_lane[channel] !== '0 || tsv_wr_valid[channel] !== '0 ||
+                              tsv_row_sel[channel] !== '0 || tsv_col_sel[channel] !== '0))
+        for (int pc = 0; pc < PCS; pc++) begin
+          if (tsv_wr_lane[channel][pc] !== '0)
+            fail($sformatf("ch%0d pc%0d write lanes %038h after clk_core edge %0d, with the channel closed",
+                           channel, pc, tsv_wr_lane[channel][pc], left));
+          if (tsv_wr_valid[channel][pc] !== 1'b0 || tsv_row_sel[channel][pc] !== '0 ||
+              tsv_col_sel[channel][pc] !== '0)
+            fail($sformatf("ch%0d pc%0d write valid or select high after clk_core edge %0d, with the channel closed",
+                           channel, pc, left));
+        end
+
+      // the PHY drives random data in every cycle, valid or not
+      if (last_open[channel] || first_open[channel])
+        for (int pc = 0; pc < PCS; pc++)
+          if (tsv_wr_lane[channel][pc] === '0)
+            fail($sformatf("ch%0d pc%0d write lanes all low after clk_core edge %0d, the %s open", channel, pc,
+                           left, last_open[channel] ? "last" : "first"));
+
+      // edges around the last change, for the report
+      if (left >= change_edge[channel] - 2 && left <= change_edge[channel] + 3)
+        for (int pc = 0; pc < PCS; pc++) begin
+          if (tsv_wr_lane[channel][pc] !== '0) begin
+            if (lanes_first_high[channel][pc] <= change_edge[channel])
+              lanes_first_high[channel][pc] = left;
+            lanes_last_high[channel][pc] = left;
+          end
+          if (tsv_wr_valid[channel][pc] === 1'b1)
+            valid_last_high[channel][pc] = left;
+        end
+    end
+
+    if ((tsv_wr_lane & idle_history[3]) !== '0)
+      for (int channel = 0; channel < CHANNELS; channel++)
+        for (int pc = 0; pc < PCS; pc++)
+          if ((tsv_wr_lane[channel][pc] & idle_history[3][channel][pc]) !== '0)
+            fail($sformatf("ch%0d pc%0d failed or spare write lanes %038h high after clk_core edge %0d", channel,
+                           pc, tsv_wr_lane[channel][pc] & idle_history[3][channel][pc], left));
+  endfunction
+
+  function automatic void report_edges(int channel);
+    string text;
+    bit enabled;
+    enabled = slice_registers.enabled(channel);
+    text = $sformatf("ch%0d ENABLE %s on clk_core edge %0d (%s)", channel, enabled ? "set" : "cleared",
+                     change_edge[channel], change_cause[channel]);
+    for (int pc = 0; pc < PCS; pc++)
+      if (enabled)
+        text = {text, $sformatf(", pc%0d lanes first high after edge %0d", pc, lanes_first_high[channel][pc])};
+      else
+        text = {text, $sformatf(", pc%0d lanes last high after edge %0d, valid after %0d", pc,
+                                lanes_last_high[channel][pc], valid_last_high[channel][pc])};
+    $display("%s", text);
+  endfunction
+
+  // A pulse between clock edges gates the lanes and nothing else. A clk_phy
+  // rise inside the pulse would load every FIFO slot through the open gates,
+  // so the pulse keeps 160 ps clear of the next one.
+  task automatic scan_pulse();
+    logic [CHANNELS-1:0][PCS-1:0][TSV_LANES-1:0] held;
+    @(posedge clk_core);
+    #(ps(40));
+    if (phy_rise + period - $realtime < ps(160)) begin
+      @(posedge clk_phy);
+      #(ps(40));
+    end
+    held = tsv_wr_lane;
+    scan_en = 1;
+    #(ps(50));
+    for (int channel = 0; channel < CHANNELS; channel++)
+      for (int pc = 0; pc < PCS; pc++)
+        if (tsv_wr_lane[channel][pc] !== '0)
+          fail($sformatf("%s write lanes %038h with scan_en high", drivers[channel].lanes[pc].name(),
+                         tsv_wr_lane[channel][pc]));
+    scan_en = 0;
+    #(ps(10));
+    if (tsv_wr_lane !== held)
+      fail("write lanes changed across a scan_en pulse");
+  endtask
+
   always @(posedge clk_core) begin : core_side
     longint cycle;
     cycle = core_edges;
     core_edges <= core_edges + 1;
+    land_registers(cycle);
+    if (control_checks)
+      check_write_lanes(cycle);
     for (int channel = 0; channel < CHANNELS; channel++)
       for (int pc = 0; pc < PCS; pc++) begin
         bit valid;
@@ -580,6 +775,14 @@
     end
 
     #(drive_delay);
+    for (int channel = 0; channel < CHANNELS; channel++)
+      if (drivers[channel].first_write_due && phy_ready[channel] === 1'b1) begin
+        drivers[channel].start_first_write(cycle);
+        next_row_valid[channel] = drivers[channel].row_valid;
+        next_row_cmd[channel] = drivers[channel].row_command;
+        next_col_valid[channel] = drivers[channel].column_valid;
+        next_col_cmd[channel] = drivers[channel].column_command;
+      end
     phy_row_valid = next_row_valid;
     phy_row_cmd = next_row_cmd;
     phy_col_valid = next_col_valid;
@@ -860,10 +1063,12 @@
           drivers[channel].lanes[pc].cut_allowed = allowed;
   endfunction
 
-  task automatic open_channels(bit [CHANNELS-1:0] channels);
+  task automatic open_channels(bit [CHANNELS-1:0] channels, bit first_write = 0);
     for (int channel = 0; channel < CHANNELS; channel++)
       if (channels[channel]) begin
         drivers[channel].garbage = 0;
+        drivers[channel].first_write_due = first_write && phy_ready[channel] !== 1'b1;
+        drivers[channel].first_write_pc = channel % PCS;
         allow_cuts(8'(1 << channel), 0);
         for (int pc = 0; pc < PCS; pc++)
           drivers[channel].drams[pc].other = 0;
@@ -960,6 +1165,11 @@
       default: begin
         u_axil.abort = 1;
         rst_cfg_n = 0;
+        for (int channel = 0; channel < CHANNELS; channel++) begin
+          cfg_clear_edge[channel] = core_edges + CLEAR_AFTER_PIN + channel;
+          if (registers.enabled(channel))
+            change_cause[channel] = $sformatf("rst_cfg_n fell before clk_core edge %0d", core_edges);
+        end
         registers.reset_cfg();
         for (int channel = 0; channel < CHANNELS; channel++)
           for (int pc = 0; pc < PCS; pc++)
@@ -1004,6 +1214,10 @@
         wait_core(quiet_after - 4);
         tsv_quiet = '1;
         ready_low = '1;
+        if (which != "cfg")
+          for (int channel = 0; channel < CHANNELS; channel++)
+            if (registers.enabled(channel) && tsv_wr_lane[channel] === '0)
+              fail($sformatf("ch%0d write lanes cleared by rst_%s_n with ENABLE high", channel, which));
         for (int channel = 0; channel < CHANNELS; channel++)
           for (int pc = 0; pc < PCS; pc++) begin
             if (discard_all) begin
@@ -1221,6 +1435,8 @@
         join_none
         repeat (4) u_axil.cfg_edge();
         pulse_reset("cfg", round == 0 ? 40 : 4, -1, 0);
+        report_edges(0);
+        report_edges(CHANNELS - 1);
         wait (done);
         if (!result.dropped)
           fail("accesses outstanding at the configuration reset were answered");
@@ -1239,10 +1455,17 @@
               drivers[channel].drams[pc].load_maps(registers.map[channel]);
         open_channels('1);
       end else begin
+        // the second round keeps one channel closed through the reset
+        if (round == 1) begin
+          close_channel(3, 1);
+          wait_core(20);
+        end
         pulse_reset(which, round == 0 ? 16 : 4, -1, 0);
         check_register(register_address(6, OFFSET_PARITY_COUNT));
         check_register(register_address(6, OFFSET_MODE));
         check_register(register_address(6, OFFSET_MAP + 8));
+        if (round == 1)
+          open_channels(8'b0000_1000);
         wait_ready('1, 100);
         cfg_phase_watch = 1;
       end
@@ -1286,11 +1509,12 @@
     remap_channels(8'b1111_0000, MAPS_TWO_FAILURES, 0);
     wait_core(250);
 
-    // map sweep on every channel, half of the strip at a time while the
-    // other half carries traffic
+    // Map sweep, two channels at a time while the others carry traffic. Every
+    // tile has the same steering, so the pair moves along the strip from round
+    // to round instead of every channel taking every round.
     for (int round = 0; round < WALK_ROUNDS; round++)
       for (int half = 0; half < 2; half++) begin
-        remap_channels(half == 0 ? 8'b0101_0101 : 8'b1010_1010, MAPS_WALK, round);
+        remap_channels(8'b0001_0001 << ((round + 2 * half) % 4), MAPS_WALK, round);
         wait_core(60);
       end
     final_checks();
@@ -1678,6 +1902,14 @@
     bit [CHANNELS-1:0] closing;
     boot('0, 0, 0);
 
+    scan_pulsing = 1;
+    fork
+      while (scan_pulsing) begin
+        wait_core(23);
+        scan_pulse();
+      end
+    join_none
+
     // closed from reset: nothing passes, phy_ready stays low
     tsv_quiet = '1;
     read_quiet = '1;
@@ -1697,17 +1929,44 @@
     set_traffic(TRAFFIC_WORKLOAD);
     wait_core(150);
 
-    // two channels closed during traffic, given new maps and opened again
+    // Two channels closed during traffic, given new maps and opened again.
+    // Pseudo-channel 0 writes back to back and pseudo-channel 1 not at all,
+    // so that a half leaves on the first edge after the close on one and
+    // none on the other.
     closing = 8'b0010_0100;
     for (int channel = 0; channel < CHANNELS; channel++)
       if (closing[channel])
+        drivers[channel].traffic = TRAFFIC_WRITES;
+    wait_core(20);
+    for (int channel = 0; channel < CHANNELS; channel++)
+      if (closing[channel])
         close_channel(channel, 1);
     wait_core(100);
     for (int channel = 0; channel < CHANNELS; channel++)
-      if (closing[channel])
+      if (closing[channel]) begin
+        report_edges(channel);
         load_maps(channel, two_failure_map(50));
-    open_channels(closing);
+        drivers[channel].traffic = TRAFFIC_WORKLOAD;
+      end
+
+    // a write burst in the first phy_ready cycle of each
+    open_channels(closing, 1);
     wait_core(150);
+    for (int channel = 0; channel < CHANNELS; channel++)
+      if (closing[channel]) begin
+        dram_model dram;
+        address_t address;
+        dram = drivers[channel].drams[drivers[channel].first_write_pc];
+        address = drivers[channel].first_write_address;
+        report_edges(channel);
+        if (drivers[channel].first_write_due)
+          fail($sformatf("ch%0d no write in the first phy_ready cycle", channel));
+        else if (!dram.known(address) || dram.stored_a[address] != drivers[channel].first_write_half[0] ||
+                 dram.stored_b[address] != drivers[channel].first_write_half[1])
+          fail($sformatf("ch%0d pc%0d write in the first phy_ready cycle did not arrive whole", channel,
+                         drivers[channel].first_write_pc));
+      end
+    scan_pulsing = 0;
     final_checks();
   endtask
 
@@ -1734,8 +1993,19 @@
     core_rng = new(64'(seed) + 64'd2000);
     phase_ps = 19 + test_rng.below(period_ps - 38);
     registers = new();
-    for (int channel = 0; channel < CHANNELS; channel++)
+    slice_registers = new();
+    for (int channel = 0; channel < CHANNELS; channel++) begin
       drivers[channel] = new(channel, registers, phy_rng);
+      cfg_clear_edge[channel] = -1;
+      change_edge[channel] = -1;
+      change_cause[channel] = "reset";
+      for (int pc = 0; pc < PCS; pc++) begin
+        idle_now[channel][pc] = idle_lanes('1, pc);
+        lanes_first_high[channel][pc] = -1;
+        lanes_last_high[channel][pc] = -1;
+        valid_last_high[channel][pc] = -1;
+      end
+    end
     u_axil.configure(drive_delay, 64'(seed) + 64'd3000);
 
     rst_core_n = 0;
@@ -1756,6 +2026,9 @@
       for (int pc = 0; pc < PCS; pc++)
         window_bursts[channel][pc] = 0;
 
+    enable_history = '0;
+    for (int age = 0; age < 4; age++)
+      idle_history[age] = idle_now;
     $timeformat(-9, 3, " ns", 12);
     $display("test %s, seed %0d, period %0d ps, clk_phy phase %0d ps", test_name, seed, period_ps, phase_ps);
     if (check_read_rule() != 0)
