`timescale 1ns / 1ps

package hbm_bench_pkg;

  import hbm_ref_pkg::*;

  // The Interface document passes opcodes through and gives them no meaning,
  // so these belong to the DRAM model of this testbench.
  localparam bit [2:0] ROW_ACTIVATE = 3'd1;
  localparam bit [2:0] COLUMN_WRITE = 3'd4;
  localparam bit [2:0] COLUMN_READ = 3'd5;

  // PHY cycles from a column write to its half A, and TSV cycles from a
  // column read to the capture of its half A
  localparam int WRITE_LATENCY = 2;
  localparam int READ_LATENCY = 2;

  localparam int LATENCY_LIMIT = 8;
  localparam int LATENCY_FLOOR = 5;
  localparam int ERROR_PRINT_LIMIT = 30;
  localparam int POOL_SIZE = 256;

  typedef bit [25:0] address_t;

  typedef enum int { TRAFFIC_OFF, TRAFFIC_WORKLOAD, TRAFFIC_RANDOM, TRAFFIC_WRITES } traffic_t;

  // one PHY cycle of one pseudo-channel, as expected or as seen on the TSV side
  typedef struct {
    longint cycle;
    int epoch;
    bit lossable;
    bit row_valid;
    bit [20:0] row_fields;
    bit [3:0] row_select;
    bit column_valid;
    bit [12:0] column_fields;
    bit [3:0] column_select;
    bit write_valid;
    half_t write_half;
  } bundle_t;

  // a burst steered around a map change may use either map, so it carries both
  typedef struct {
    half_t half_a;
    half_t half_b;
    half_t other_a;
    half_t other_b;
    bit other;
    realtime capture_time;
    bit lossable;
  } read_burst_t;

  typedef struct {
    address_t address;
    longint cycle_a;
    half_t half_a;
    bit lossable;
  } pending_write_t;

  typedef struct {
    longint cycle_a;
    half_t half_a;
    half_t half_b;
    bit lossable;
  } pending_read_t;

  // one AXI4-Lite exchange: a write, a read or both, each channel after its own delay in cfg cycles
  typedef struct {
    bit do_write;
    bit [11:0] write_address;
    bit [31:0] write_data;
    bit [3:0] strobe;
    int aw_delay;
    int w_delay;
    int b_delay;
    bit do_read;
    bit [11:0] read_address;
    int ar_delay;
    int r_delay;
  } axil_request_t;

  // a register write as the slave took its address and data
  typedef struct {
    realtime taken_time;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
  } taken_write_t;

  typedef struct {
    bit [1:0] bresp;
    bit [1:0] rresp;
    bit [31:0] rdata;
    longint aw_edge;
    longint ar_edge;
    longint b_seen;
    longint r_seen;
    bit dropped;
  } axil_result_t;

  // error accounting

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("%t mismatch: %s", $realtime, message);
  endfunction

  function automatic bit empty_bundle(bundle_t b);
    return !b.row_valid && !b.column_valid && !b.write_valid;
  endfunction

  function automatic bit same_bundle(bundle_t a, bundle_t b);
    if (a.row_valid != b.row_valid || a.column_valid != b.column_valid || a.write_valid != b.write_valid)
      return 0;
    if (a.row_valid && (a.row_fields != b.row_fields || a.row_select != b.row_select))
      return 0;
    if (a.column_valid && (a.column_fields != b.column_fields || a.column_select != b.column_select))
      return 0;
    if (a.write_valid && a.write_half != b.write_half)
      return 0;
    return 1;
  endfunction

  function automatic string bundle_text(bundle_t b);
    string text;
    text = "";
    if (b.row_valid)
      text = {text, $sformatf(" row %06h sel %b", b.row_fields, b.row_select)};
    if (b.column_valid)
      text = {text, $sformatf(" column %04h sel %b", b.column_fields, b.column_select)};
    if (b.write_valid)
      text = {text, $sformatf(" half %036h", b.write_half)};
    return text;
  endfunction

  function automatic address_t make_address(bit [1:0] sid, bit [3:0] bank, bit [13:0] row, bit [5:0] column);
    return {sid, bank, row, column};
  endfunction

  // xorshift64*, so that every simulator draws the same stimulus for a seed
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function half_t half();
      bit [191:0] bits;
      bits = {next(), next(), next()};
      return bits[HALF_BITS-1:0];
    endfunction

    function tsv_t lanes();
      bit [191:0] bits;
      bits = {next(), next(), next()};
      return bits[TSV_LANES-1:0];
    endfunction
  endclass

  // DRAM behind the TSV lanes of one pseudo-channel
  class dram_model;
    int channel;
    int pc;
    half_t stored_a [address_t];
    half_t stored_b [address_t];
    bit [13:0] open_row [4][16];
    lane_map_t write_lanes [GROUPS];
    gather_map_t write_gather [GROUPS];
    lane_map_t read_lanes [GROUPS];
    bit other;
    lane_map_t other_write_lanes [GROUPS];
    gather_map_t other_write_gather [GROUPS];
    gather_map_t other_read_gather [GROUPS];
    pending_write_t writes [$];
    pending_read_t reads [$];
    address_t pool [$];
    bit frozen;
    bit spurious;
    int spurious_phase;
    half_t spurious_b;
    longint bursts_written;

    function new(int channel_index, int pc_index);
      channel = channel_index;
      pc = pc_index;
      frozen = 0;
      spurious = 0;
      spurious_phase = 0;
      bursts_written = 0;
      other = 0;
      load_maps('1);
    endfunction

    function void load_maps(map_vector_t vector);
      for (int group = 0; group < GROUPS; group++) begin
        int low;
        int high;
        sort_positions(get_position(vector, pc, 0, group, 0), get_position(vector, pc, 0, group, 1), low, high);
        write_lanes[group] = write_lane_map(low, high);
        write_gather[group] = invert_lane_map(write_lanes[group]);
        sort_positions(get_position(vector, pc, 1, group, 0), get_position(vector, pc, 1, group, 1), low, high);
        read_lanes[group] = write_lane_map(low, high);
      end
    endfunction

    // the maps that the tile may use instead of the loaded ones until the channel is closed
    function void expect_other_maps(map_vector_t vector);
      other = 1;
      for (int group = 0; group < GROUPS; group++) begin
        int low;
        int high;
        sort_positions(get_position(vector, pc, 0, group, 0), get_position(vector, pc, 0, group, 1), low, high);
        other_write_lanes[group] = write_lane_map(low, high);
        other_write_gather[group] = invert_lane_map(other_write_lanes[group]);
        sort_positions(get_position(vector, pc, 1, group, 0), get_position(vector, pc, 1, group, 1), low, high);
        other_read_gather[group] = invert_lane_map(write_lane_map(low, high));
      end
    endfunction

    // write lanes back to a lane-major half, where lanes that carry no data must be low
    function half_t receive(tsv_t lanes, bit use_other, output bit idle_lanes_high);
      beat_major_t beats;
      idle_lanes_high = 0;
      for (int group = 0; group < GROUPS; group++) begin
        group_t group_lanes;
        lane_map_t map;
        group_lanes = lanes[GROUP_LANES * group +: GROUP_LANES];
        map = use_other ? other_write_lanes[group] : write_lanes[group];
        beats[group] = gather_group(group_lanes, use_other ? other_write_gather[group] : write_gather[group]);
        for (int j = 0; j < GROUP_LANES; j++)
          if (map[j] == NO_LANE && group_lanes[j])
            idle_lanes_high = 1;
      end
      return to_lane_major(beats);
    endfunction

    // what the tile reads from these lanes with the other maps
    function half_t other_view(tsv_t lanes);
      beat_major_t beats;
      for (int group = 0; group < GROUPS; group++)
        beats[group] = gather_group(lanes[GROUP_LANES * group +: GROUP_LANES], other_read_gather[group]);
      return to_lane_major(beats);
    endfunction

    // read lanes as the TSV field presents them, with garbage on failed and spare lanes
    function tsv_t transmit(half_t half, random_source rng);
      beat_major_t beats;
      tsv_t lanes;
      tsv_t filler;
      beats = to_beat_major(half);
      filler = rng.lanes();
      for (int group = 0; group < GROUPS; group++)
        lanes[GROUP_LANES * group +: GROUP_LANES] =
          steer_group(beats[group], read_lanes[group], filler[GROUP_LANES * group +: GROUP_LANES]);
      return lanes;
    endfunction

    function void preload(address_t address, half_t half_a, half_t half_b);
      stored_a[address] = half_a;
      stored_b[address] = half_b;
      pool.push_back(address);
    endfunction

    function bit known(address_t address);
      return stored_a.exists(address);
    endfunction

    function address_t pick_readable(random_source rng);
      return pool[rng.below(pool.size())];
    endfunction

    function void land(address_t address, half_t half_a, half_t half_b);
      if (frozen)
        return;
      stored_a[address] = half_a;
      stored_b[address] = half_b;
      pool.push_back(address);
      if (pool.size() > POOL_SIZE)
        void'(pool.pop_front());
      bursts_written++;
    endfunction

    // one TSV cycle that carried something and was matched (or tolerated)
    function void accept(bundle_t b, longint cycle, bit strict, random_source rng);
      if (b.row_valid && b.row_fields[20:18] == ROW_ACTIVATE)
        open_row[select_index(b.row_select)][b.row_fields[17:14]] = b.row_fields[13:0];
      if (b.column_valid && (b.column_fields[12:10] == COLUMN_WRITE || b.column_fields[12:10] == COLUMN_READ)) begin
        address_t address;
        int sid;
        sid = select_index(b.column_select);
        address = make_address(2'(sid), b.column_fields[9:6], open_row[sid][b.column_fields[9:6]],
                               b.column_fields[5:0]);
        if (b.column_fields[12:10] == COLUMN_WRITE) begin
          pending_write_t write;
          write.address = address;
          write.cycle_a = cycle + WRITE_LATENCY;
          write.half_a = '0;
          write.lossable = !strict;
          writes.push_back(write);
        end else begin
          pending_read_t read;
          read.cycle_a = cycle + READ_LATENCY;
          read.lossable = !strict;
          if (known(address)) begin
            read.half_a = stored_a[address];
            read.half_b = stored_b[address];
          end else begin
            if (strict)
              fail($sformatf("ch%0d pc%0d read of an address never written: %07h", channel, pc, address));
            read.half_a = rng.half();
            read.half_b = rng.half();
          end
          if (reads.size() > 0 && reads[$].cycle_a + 1 >= read.cycle_a && strict)
            fail($sformatf("ch%0d pc%0d read commands closer than one burst", channel, pc));
          reads.push_back(read);
        end
      end
      if (b.write_valid) begin
        bit paired;
        paired = 0;
        for (int index = 0; index < writes.size(); index++) begin
          if (writes[index].cycle_a == cycle) begin
            writes[index].half_a = b.write_half;
            paired = 1;
          end else if (writes[index].cycle_a + 1 == cycle) begin
            land(writes[index].address, writes[index].half_a, b.write_half);
            writes.delete(index);
            paired = 1;
            break;
          end
        end
        if (!paired && strict)
          fail($sformatf("ch%0d pc%0d write half with no column write %0d cycles before", channel, pc,
                         WRITE_LATENCY));
      end
    endfunction

    // drops write bursts whose halves did not come
    function void expire(longint cycle, bit lenient);
      while (writes.size() > 0 && writes[0].cycle_a + 1 < cycle) begin
        if (!writes[0].lossable && !lenient)
          fail($sformatf("ch%0d pc%0d write burst to %07h lost its data", channel, pc, writes[0].address));
        void'(writes.pop_front());
      end
      while (reads.size() > 0 && reads[0].cycle_a + 1 < cycle)
        void'(reads.pop_front());
    endfunction

    function int select_index(bit [3:0] select);
      for (int index = 0; index < 4; index++)
        if (select[index])
          return index;
      return 0;
    endfunction
  endclass

  // one pseudo-channel's scoreboards, from the PHY side to the TSV side and back
  class lane_checker;
    int channel;
    int pc;
    bundle_t expected [$];
    read_burst_t in_flight [$];
    int delta_epoch;
    longint delta;
    bit delta_valid;
    bit expecting_b;
    bit cut_allowed;
    realtime dropped_from;
    realtime dropped_until;
    half_t half_a;
    realtime time_a;
    longint last_column_cycle;
    longint last_write_cycle;
    bit next_is_read;
    longint write_due_cycle [$];
    half_t write_due_half [$];
    bit write_due_lossable [$];
    int max_latency;
    longint reads_delivered;
    longint writes_landed;

    function new(int channel_index, int pc_index);
      channel = channel_index;
      pc = pc_index;
      delta_epoch = -1;
      delta_valid = 0;
      expecting_b = 0;
      cut_allowed = 0;
      dropped_from = -1;
      dropped_until = -1;
      last_column_cycle = -100;
      last_write_cycle = -100;
      next_is_read = 0;
      max_latency = 0;
      reads_delivered = 0;
      writes_landed = 0;
    endfunction

    function string name();
      return $sformatf("ch%0d pc%0d", channel, pc);
    endfunction

    // finds the observed bundle in order, skipping only entries that may be lost
    function bit match(bundle_t seen, longint cycle, bit lenient, output bundle_t found);
      int position;
      position = -1;
      for (int index = 0; index < expected.size(); index++) begin
        if (same_bundle(expected[index], seen)) begin
          position = index;
          break;
        end
        if (!expected[index].lossable)
          break;
      end
      if (position < 0) begin
        if (!lenient) begin
          if (expected.size() > 0)
            fail($sformatf("%s TSV cycle %0d carried%s, expected PHY cycle %0d:%s", name(), cycle,
                           bundle_text(seen), expected[0].cycle, bundle_text(expected[0])));
          else
            fail($sformatf("%s TSV cycle %0d carried%s with nothing outstanding", name(), cycle,
                           bundle_text(seen)));
        end
        return 0;
      end
      found = expected[position];
      for (int index = 0; index <= position; index++)
        void'(expected.pop_front());
      if (!delta_valid || found.epoch != delta_epoch) begin
        delta_epoch = found.epoch;
        delta = cycle - found.cycle;
        delta_valid = 1;
      end else if (cycle - found.cycle != delta && !lenient) begin
        fail($sformatf("%s spacing changed: PHY cycle %0d reached the TSV side after %0d cycles, before after %0d",
                       name(), found.cycle, cycle - found.cycle, delta));
      end
      return 1;
    endfunction

    // Entries that may be lost are dropped once a reset or a closed port has
    // taken effect, so that a late delivery of one shows as stale.
    function void flush_expected();
      bundle_t kept [$];
      foreach (expected[index])
        if (!expected[index].lossable)
          kept.push_back(expected[index]);
      expected = kept;
    endfunction

    function void flush_reads();
      read_burst_t kept [$];
      foreach (in_flight[index])
        if (!in_flight[index].lossable)
          kept.push_back(in_flight[index]);
      in_flight = kept;
    endfunction

    function void make_lossable();
      foreach (expected[index])
        expected[index].lossable = 1;
      foreach (in_flight[index])
        in_flight[index].lossable = 1;
      foreach (write_due_lossable[index])
        write_due_lossable[index] = 1;
    endfunction

    function void clear_all();
      expected.delete();
      in_flight.delete();
      write_due_cycle.delete();
      write_due_half.delete();
      write_due_lossable.delete();
      expecting_b = 0;
    endfunction

    // one PHY read port sample, loaded at the clk_phy edge at load_time
    function void read_sample(logic valid, logic first, logic [HALF_BITS-1:0] data, realtime load_time,
                              realtime period, bit lenient);
      if ($isunknown(valid)) begin
        if (!lenient)
          fail($sformatf("%s phy read valid unknown", name()));
        return;
      end
      if (!valid) begin
        if (expecting_b && !lenient && !cut_allowed)
          fail($sformatf("%s half B did not follow half A", name()));
        expecting_b = 0;
        return;
      end
      if ($isunknown(first) || $isunknown(data)) begin
        if (!lenient)
          fail($sformatf("%s phy read half unknown", name()));
        expecting_b = 0;
        return;
      end
      if (first) begin
        if (expecting_b && !lenient)
          fail($sformatf("%s new half A where half B was due", name()));
        expecting_b = 1;
        half_a = data;
        time_a = load_time;
        return;
      end
      if (!expecting_b) begin
        if (!lenient)
          fail($sformatf("%s half B without half A", name()));
        return;
      end
      expecting_b = 0;
      burst_done(half_a, half_t'(data), period, lenient);
    endfunction

    function void burst_done(half_t a, half_t b, realtime period, bit lenient);
      int position;
      position = -1;
      for (int index = 0; index < in_flight.size(); index++) begin
        if ((in_flight[index].half_a == a || in_flight[index].other && in_flight[index].other_a == a) &&
            (in_flight[index].half_b == b || in_flight[index].other && in_flight[index].other_b == b)) begin
          position = index;
          break;
        end
        if (!in_flight[index].lossable)
          break;
      end
      if (position < 0) begin
        if (!lenient) begin
          if (in_flight.size() > 0)
            fail($sformatf("%s read burst %036h.. not the next one due (%036h..)", name(), a, in_flight[0].half_a));
          else
            fail($sformatf("%s read burst %036h.. with none due", name(), a));
        end
        return;
      end
      begin
        read_burst_t burst;
        real cycles;
        int latency;
        burst = in_flight[position];
        for (int index = 0; index <= position; index++)
          void'(in_flight.pop_front());
        if (burst.capture_time > dropped_from && burst.capture_time <= dropped_until)
          fail($sformatf("%s read burst captured at %t reached the PHY, though captures from %t to %t fall in the reset stretch",
                         name(), burst.capture_time, dropped_from, dropped_until));
        cycles = (time_a - burst.capture_time) / period;
        latency = int'($ceil(cycles - 0.001));
        if (cycles <= 0.0 && !lenient)
          fail($sformatf("%s read burst reached the PHY before its capture", name()));
        if (latency > LATENCY_LIMIT && !lenient)
          fail($sformatf("%s read latency %0d cycles (%0.3f)", name(), latency, cycles));
        if (cycles < LATENCY_FLOOR && !lenient)
          fail($sformatf("%s read latency %0.3f cycles, below %0d", name(), cycles, LATENCY_FLOOR));
        if (!lenient && latency > max_latency)
          max_latency = latency;
        reads_delivered++;
      end
    endfunction

    function int strict_left();
      int left;
      left = 0;
      foreach (expected[index])
        if (!expected[index].lossable)
          left++;
      foreach (in_flight[index])
        if (!in_flight[index].lossable)
          left++;
      return left;
    endfunction
  endclass

  // command and write-data source of one channel's PHY
  class phy_driver;
    int channel;
    lane_checker lanes [PCS];
    dram_model drams [PCS];
    register_model registers;
    random_source rng;
    traffic_t traffic;
    int burst_percent;
    int filler_percent;
    int bad_parity_percent;
    bit lossy;
    bit close_on_ready;
    bit ready_went_low;
    int epoch;
    bit garbage;
    bit used [address_t];
    address_t last_address;
    bit first_write_due;
    int first_write_pc;
    address_t first_write_address;
    half_t first_write_half [2];
    // bad-parity streams for the counter tests, in PHY cycles
    longint bad_column_from;
    longint bad_column_to;
    int bad_column_pc;
    longint bad_row_from;
    longint bad_row_to;
    int bad_row_pc;
    int bad_row_every;
    longint bad_cycles [PCS];

    bit row_valid;
    bit [24:0] row_command;
    bit column_valid;
    bit [16:0] column_command;
    bit [PCS-1:0] write_valid;
    half_t write_half [PCS];

    function new(int channel_index, register_model model, random_source source);
      channel = channel_index;
      registers = model;
      rng = source;
      traffic = TRAFFIC_OFF;
      burst_percent = 50;
      filler_percent = 0;
      bad_parity_percent = 0;
      lossy = 0;
      close_on_ready = 0;
      ready_went_low = 0;
      epoch = 0;
      garbage = 0;
      first_write_due = 0;
      first_write_pc = 0;
      bad_column_from = 0;
      bad_column_to = 0;
      bad_column_pc = 0;
      bad_row_from = 0;
      bad_row_to = 0;
      bad_row_pc = 1;
      bad_row_every = 1;
      for (int pc = 0; pc < PCS; pc++) begin
        lanes[pc] = new(channel, pc);
        drams[pc] = new(channel, pc);
        bad_cycles[pc] = 0;
      end
    endfunction

    function void open_window();
      lossy = 1;
      close_on_ready = 1;
      ready_went_low = 0;
      epoch++;
      for (int pc = 0; pc < PCS; pc++) begin
        lanes[pc].make_lossable();
        foreach (drams[pc].writes[index])
          drams[pc].writes[index].lossable = 1;
        foreach (drams[pc].reads[index])
          drams[pc].reads[index].lossable = 1;
      end
    endfunction

    function address_t fresh_address();
      address_t address;
      do
        address = address_t'(rng.next());
      while (used.exists(address));
      used[address] = 1;
      return address;
    endfunction

    function void preload(int count);
      for (int pc = 0; pc < PCS; pc++)
        for (int index = 0; index < count; index++)
          drams[pc].preload(fresh_address(), rng.half(), rng.half());
    endfunction

    function bit can_start(int pc, bit read, longint cycle);
      lane_checker lane;
      lane = lanes[pc];
      if (cycle - lane.last_column_cycle < 2)
        return 0;
      if (read)
        return drams[pc].pool.size() > 0;
      return lane.write_due_cycle.size() == 0 || lane.write_due_cycle[$] < cycle + WRITE_LATENCY;
    endfunction

    function void start_burst(int pc, bit read, longint cycle);
      address_t address;
      bit [1:0] sid;
      bit [3:0] bank;
      bit [13:0] row;
      bit [5:0] column;
      address = read ? drams[pc].pick_readable(rng) : fresh_address();
      last_address = address;
      {sid, bank, row, column} = address;
      row_valid = 1;
      row_command = row_word(row, bank, ROW_ACTIVATE, 1'(pc), sid);
      column_valid = 1;
      column_command = column_word(column, bank, read ? COLUMN_READ : COLUMN_WRITE, 1'(pc), sid);
      lanes[pc].last_column_cycle = cycle;
      if (!read)
        for (int half = 0; half < 2; half++) begin
          lanes[pc].write_due_cycle.push_back(cycle + WRITE_LATENCY + half);
          lanes[pc].write_due_half.push_back(rng.half());
          lanes[pc].write_due_lossable.push_back(lossy);
        end
    endfunction

    // A write burst in the first cycle of phy_ready, driven after the step of that
    // cycle has run with phy_ready still low from the edge before.
    function void start_first_write(longint cycle);
      bundle_t bundle;
      int pc;
      pc = first_write_pc;
      first_write_due = 0;
      lossy = 0;
      close_on_ready = 0;
      epoch++;
      start_burst(pc, 0, cycle);
      first_write_address = last_address;
      first_write_half[0] = lanes[pc].write_due_half[lanes[pc].write_due_half.size() - 2];
      first_write_half[1] = lanes[pc].write_due_half[lanes[pc].write_due_half.size() - 1];
      bundle.cycle = cycle;
      bundle.epoch = epoch;
      bundle.lossable = 0;
      bundle.row_valid = 1;
      bundle.row_fields = row_fields(row_command);
      bundle.row_select = row_select(row_command);
      bundle.column_valid = 1;
      bundle.column_fields = column_fields(column_command);
      bundle.column_select = column_select(column_command);
      bundle.write_valid = 0;
      bundle.write_half = '0;
      lanes[pc].expected.push_back(bundle);
    endfunction

    function bit [2:0] filler_row_opcode();
      bit [2:0] opcode;
      do
        opcode = 3'(rng.next());
      while (opcode == ROW_ACTIVATE);
      return opcode;
    endfunction

    function bit [2:0] filler_column_opcode();
      bit [2:0] opcode;
      do
        opcode = 3'(rng.next());
      while (opcode == COLUMN_WRITE || opcode == COLUMN_READ);
      return opcode;
    endfunction

    // bad parity: any bit may flip while the check is on, only the parity bit while it is off
    function bit [24:0] spoil_row(bit [24:0] word);
      if (registers.parity_check(channel))
        return word ^ (25'd1 << rng.below(25));
      return word ^ (25'd1 << 24);
    endfunction

    function bit [16:0] spoil_column(bit [16:0] word);
      if (registers.parity_check(channel))
        return word ^ (17'd1 << rng.below(17));
      return word ^ (17'd1 << 16);
    endfunction

    // what the PHY drives for the clk_phy edge numbered cycle, with ready as phy_ready one edge earlier
    function void step(longint cycle, logic ready);
      bundle_t bundle [PCS];
      bundle_t empty;
      bit [PCS-1:0] parity_event;

      if (lossy && ready !== 1'b1)
        ready_went_low = 1;
      if (lossy && close_on_ready && ready_went_low && ready === 1'b1) begin
        lossy = 0;
        close_on_ready = 0;
        epoch++;
      end

      row_valid = 0;
      row_command = 25'(rng.next());
      column_valid = 0;
      column_command = 17'(rng.next());
      parity_event = '0;
      empty.row_valid = 0;
      empty.column_valid = 0;
      empty.write_valid = 0;
      empty.row_fields = '0;
      empty.row_select = '0;
      empty.column_fields = '0;
      empty.column_select = '0;
      empty.write_half = '0;
      for (int pc = 0; pc < PCS; pc++) begin
        write_valid[pc] = 0;
        write_half[pc] = rng.half();
        bundle[pc] = empty;
        bundle[pc].cycle = cycle;
        bundle[pc].epoch = epoch;
        bundle[pc].lossable = lossy;
      end

      // write halves of bursts already started
      for (int pc = 0; pc < PCS; pc++) begin
        lane_checker lane;
        lane = lanes[pc];
        if (lane.write_due_cycle.size() > 0 && lane.write_due_cycle[0] == cycle) begin
          write_valid[pc] = 1;
          write_half[pc] = lane.write_due_half[0];
          bundle[pc].write_valid = 1;
          bundle[pc].write_half = write_half[pc];
          bundle[pc].lossable = lossy || lane.write_due_lossable[0];
          void'(lane.write_due_cycle.pop_front());
          void'(lane.write_due_half.pop_front());
          void'(lane.write_due_lossable.pop_front());
        end
      end

      // commands and halves while the channel is closed, none of which may pass
      if (garbage) begin
        row_valid = rng.chance(50);
        row_command = row_word(14'(rng.next()), 4'(rng.next()), 3'(rng.next()), 1'(rng.next()), 2'(rng.next()));
        column_valid = rng.chance(50);
        column_command = column_word(6'(rng.next()), 4'(rng.next()), 3'(rng.next()), 1'(rng.next()), 2'(rng.next()));
        for (int pc = 0; pc < PCS; pc++)
          if (!write_valid[pc])
            write_valid[pc] = rng.chance(50);
        return;
      end

      if (ready === 1'b1) begin
        case (traffic)
          TRAFFIC_WORKLOAD: begin
            int pc;
            bit read;
            pc = int'(cycle % 2);
            read = lanes[pc].next_is_read && drams[pc].pool.size() > 0;
            if (can_start(pc, read, cycle)) begin
              start_burst(pc, read, cycle);
              lanes[pc].next_is_read = !read;
            end
          end
          // write halves back to back on pseudo-channel 0, nothing on pseudo-channel 1
          TRAFFIC_WRITES: begin
            if (can_start(0, 0, cycle))
              start_burst(0, 0, cycle);
          end
          TRAFFIC_RANDOM: begin
            if (rng.chance(burst_percent)) begin
              int pc;
              bit read;
              pc = rng.below(PCS);
              read = rng.chance(50);
              if (can_start(pc, read, cycle))
                start_burst(pc, read, cycle);
            end
          end
          default: ;
        endcase

        // fillers, with the DRAM model's own opcodes left out
        if (traffic != TRAFFIC_OFF && !lossy) begin
          if (!row_valid && rng.chance(filler_percent)) begin
            row_valid = 1;
            row_command = row_word(14'(rng.next()), 4'(rng.next()), filler_row_opcode(), 1'(rng.next()),
                                   2'(rng.next()));
            if (rng.chance(bad_parity_percent))
              row_command = spoil_row(row_command);
          end
          if (!column_valid && rng.chance(filler_percent)) begin
            column_valid = 1;
            column_command = column_word(6'(rng.next()), 4'(rng.next()), filler_column_opcode(), 1'(rng.next()),
                                      2'(rng.next()));
            if (rng.chance(bad_parity_percent))
              column_command = spoil_column(column_command);
          end
        end

        // bad-parity streams
        if (!column_valid && cycle >= bad_column_from && cycle < bad_column_to) begin
          column_valid = 1;
          column_command = column_word(6'(rng.next()), 4'(rng.next()), filler_column_opcode(), 1'(bad_column_pc),
                                    2'(rng.next())) ^ (17'd1 << 16);
        end
        if (!row_valid && cycle >= bad_row_from && cycle < bad_row_to && (cycle - bad_row_from) % bad_row_every == 0)
        begin
          row_valid = 1;
          row_command = row_word(14'(rng.next()), 4'(rng.next()), filler_row_opcode(), 1'(bad_row_pc), 2'(rng.next()))
                     ^ (25'd1 << 24);
        end
      end

      // expected TSV bundles and parity events
      if (row_valid) begin
        int pc;
        pc = int'(row_pc(row_command));
        if (row_parity_good(row_command) || !registers.parity_check(channel)) begin
          bundle[pc].row_valid = 1;
          bundle[pc].row_fields = row_fields(row_command);
          bundle[pc].row_select = row_select(row_command);
        end else begin
          parity_event[pc] = 1;
        end
      end
      if (column_valid) begin
        int pc;
        pc = int'(column_pc(column_command));
        if (column_parity_good(column_command) || !registers.parity_check(channel)) begin
          bundle[pc].column_valid = 1;
          bundle[pc].column_fields = column_fields(column_command);
          bundle[pc].column_select = column_select(column_command);
        end else begin
          parity_event[pc] = 1;
        end
      end
      for (int pc = 0; pc < PCS; pc++) begin
        if (!empty_bundle(bundle[pc]))
          lanes[pc].expected.push_back(bundle[pc]);
        if (parity_event[pc]) begin
          registers.count_event(channel, COUNT_PARITY, pc);
          bad_cycles[pc]++;
        end
      end
    endfunction
  endclass

  // read lanes of one pseudo-channel for the capture edge numbered cycle
  function automatic void drive_read(dram_model dram, lane_checker lane, longint cycle, realtime capture_time,
                                     random_source rng, output bit valid, output bit first, output tsv_t lanes);
    valid = 0;
    first = rng.chance(50);
    lanes = rng.lanes();
    if (dram.reads.size() > 0 && dram.reads[0].cycle_a == cycle) begin
      read_burst_t burst;
      if (dram.spurious_phase == 1)
        fail($sformatf("ch%0d pc%0d testbench: read response meets a spurious burst", dram.channel, dram.pc));
      valid = 1;
      first = 1;
      lanes = dram.transmit(dram.reads[0].half_a, rng);
      burst.half_a = dram.reads[0].half_a;
      burst.half_b = dram.reads[0].half_b;
      burst.other = dram.other;
      burst.other_a = dram.other ? dram.other_view(lanes) : '0;
      burst.other_b = '0;
      burst.capture_time = capture_time;
      burst.lossable = dram.reads[0].lossable;
      lane.in_flight.push_back(burst);
      return;
    end
    if (dram.reads.size() > 0 && dram.reads[0].cycle_a + 1 == cycle) begin
      valid = 1;
      first = 0;
      lanes = dram.transmit(dram.reads[0].half_b, rng);
      if (dram.other && lane.in_flight.size() > 0)
        lane.in_flight[$].other_b = dram.other_view(lanes);
      void'(dram.reads.pop_front());
      return;
    end

    // spurious bursts while the channel is in reset or closed
    if (dram.spurious_phase == 1) begin
      valid = 1;
      first = 0;
      lanes = dram.transmit(dram.spurious_b, rng);
      if (dram.other && lane.in_flight.size() > 0)
        lane.in_flight[$].other_b = dram.other_view(lanes);
      dram.spurious_phase = 0;
      return;
    end
    if (dram.spurious && dram.reads.size() == 0 && rng.chance(60)) begin
      read_burst_t burst;
      burst.half_a = rng.half();
      burst.half_b = rng.half();
      burst.capture_time = capture_time;
      burst.lossable = 1;
      valid = 1;
      first = 1;
      lanes = dram.transmit(burst.half_a, rng);
      burst.other = dram.other;
      burst.other_a = dram.other ? dram.other_view(lanes) : '0;
      burst.other_b = '0;
      lane.in_flight.push_back(burst);
      dram.spurious_b = burst.half_b;
      dram.spurious_phase = 1;
    end
  endfunction

endpackage
