`timescale 1ns / 1ps

package hbm_ref_pkg;

  localparam int CHANNELS = 8;
  localparam int PCS = 2;
  localparam int LANES = 36;
  localparam int BEATS = 4;
  localparam int HALF_BITS = LANES * BEATS;
  localparam int GROUPS = 4;
  localparam int GROUP_LANES = 38;
  localparam int TSV_LANES = GROUPS * GROUP_LANES;
  localparam int MAP_BITS = 192;
  localparam int MAP_WORDS = MAP_BITS / 32;
  localparam int NO_LANE = 63;
  localparam int COUNT_MAX = 16'hFFFF;

  typedef bit [HALF_BITS-1:0] half_t;
  typedef bit [TSV_LANES-1:0] tsv_t;
  typedef bit [LANES-1:0] beat_t;
  typedef bit [GROUP_LANES-1:0] group_t;
  typedef bit [BEATS-1:0][LANES-1:0] beat_major_t;
  typedef bit [MAP_BITS-1:0] map_vector_t;

  // tsv lane to data lane, NO_LANE where the lane carries no data
  typedef bit [GROUP_LANES-1:0][5:0] lane_map_t;
  // data lane to tsv lane
  typedef bit [LANES-1:0][5:0] gather_map_t;

  // command words

  function automatic bit [24:0] row_word(bit [13:0] row, bit [3:0] bank, bit [2:0] opcode, bit pc, bit [1:0] sid);
    bit [23:0] body;
    body = {sid, pc, opcode, bank, row};
    return {^body, body};
  endfunction

  function automatic bit [16:0] column_word(bit [5:0] column, bit [3:0] bank, bit [2:0] opcode, bit pc, bit [1:0] sid);
    bit [15:0] body;
    body = {sid, pc, opcode, bank, column};
    return {^body, body};
  endfunction

  function automatic bit row_parity_good(bit [24:0] word);
    return ^word == 1'b0;
  endfunction

  function automatic bit column_parity_good(bit [16:0] word);
    return ^word == 1'b0;
  endfunction

  function automatic bit row_pc(bit [24:0] word);
    return word[21];
  endfunction

  function automatic bit column_pc(bit [16:0] word);
    return word[13];
  endfunction

  function automatic bit [20:0] row_fields(bit [24:0] word);
    return word[20:0];
  endfunction

  function automatic bit [12:0] column_fields(bit [16:0] word);
    return word[12:0];
  endfunction

  function automatic bit [3:0] row_select(bit [24:0] word);
    return 4'b0001 << word[23:22];
  endfunction

  function automatic bit [3:0] column_select(bit [16:0] word);
    return 4'b0001 << word[15:14];
  endfunction

  // gearbox

  function automatic beat_major_t to_beat_major(half_t half);
    beat_major_t beats;
    for (int beat = 0; beat < BEATS; beat++)
      for (int lane = 0; lane < LANES; lane++)
        beats[beat][lane] = half[4 * lane + beat];
    return beats;
  endfunction

  function automatic half_t to_lane_major(beat_major_t beats);
    half_t half;
    for (int beat = 0; beat < BEATS; beat++)
      for (int lane = 0; lane < LANES; lane++)
        half[4 * lane + beat] = beats[beat][lane];
    return half;
  endfunction

  // repair maps

  function automatic void sort_positions(bit [5:0] first, bit [5:0] second, output int low, output int high);
    int a;
    int b;
    a = first >= GROUP_LANES ? NO_LANE : int'(first);
    b = second >= GROUP_LANES ? NO_LANE : int'(second);
    if (b == a)
      b = NO_LANE;
    low = a < b ? a : b;
    high = a < b ? b : a;
  endfunction

  // write direction: tsv lane j carries data lane j - k(j)
  function automatic lane_map_t write_lane_map(int low, int high);
    lane_map_t map;
    for (int j = 0; j < GROUP_LANES; j++) begin
      int shift;
      shift = int'(j >= low) + int'(j >= high);
      if (j == low || j == high || j - shift >= LANES)
        map[j] = NO_LANE;
      else
        map[j] = 6'(j - shift);
    end
    return map;
  endfunction

  // read direction, derived by inverting the write rule
  function automatic gather_map_t invert_lane_map(lane_map_t map);
    gather_map_t gather;
    bit [LANES-1:0] seen;
    seen = '0;
    gather = '1;
    for (int j = 0; j < GROUP_LANES; j++)
      if (map[j] != NO_LANE) begin
        if (seen[map[j]])
          $display("BENCH FAIL reference model: data lane %0d carried twice", map[j]);
        seen[map[j]] = 1'b1;
        gather[map[j]] = 6'(j);
      end
    if (seen != '1)
      $display("BENCH FAIL reference model: lane map drops a data lane");
    return gather;
  endfunction

  // the read rule as the Interface document states it, used only to cross-check the inversion
  function automatic gather_map_t read_rule_map(int low, int high);
    gather_map_t gather;
    for (int i = 0; i < LANES; i++)
      gather[i] = 6'(i + int'(i >= low) + int'(i + 1 >= high));
    return gather;
  endfunction

  function automatic group_t steer_group(beat_t data, lane_map_t map, group_t filler);
    group_t lanes;
    for (int j = 0; j < GROUP_LANES; j++)
      lanes[j] = map[j] == NO_LANE ? filler[j] : data[map[j]];
    return lanes;
  endfunction

  function automatic beat_t gather_group(group_t lanes, gather_map_t gather);
    beat_t data;
    for (int i = 0; i < LANES; i++)
      data[i] = lanes[gather[i]];
    return data;
  endfunction

  // returns the number of position pairs on which the two read rules differ
  function automatic int check_read_rule();
    int mismatches;
    mismatches = 0;
    for (int first = 0; first < 64; first++)
      for (int second = 0; second < 64; second++) begin
        int low;
        int high;
        sort_positions(6'(first), 6'(second), low, high);
        if (invert_lane_map(write_lane_map(low, high)) != read_rule_map(low, high))
          mismatches++;
      end
    return mismatches;
  endfunction

  // map vector packing

  function automatic int position_index(int pc, int direction, int group, int slot);
    return ((pc * 2 + direction) * 4 + group) * 2 + slot;
  endfunction

  function automatic bit [5:0] get_position(map_vector_t vector, int pc, int direction, int group, int slot);
    return vector[6 * position_index(pc, direction, group, slot) +: 6];
  endfunction

  function automatic map_vector_t set_position(map_vector_t vector, int pc, int direction, int group, int slot,
                                               bit [5:0] position);
    vector[6 * position_index(pc, direction, group, slot) +: 6] = position;
    return vector;
  endfunction

  // registers

  localparam bit [31:0] MODE_RESET = 32'h0000_0002;
  localparam bit [31:0] MODE_FIELDS = 32'h0000_0003;
  localparam int OFFSET_MODE = 'h00;
  localparam int OFFSET_MAP = 'h04;
  localparam int OFFSET_PARITY_COUNT = 'h20;
  localparam int OFFSET_WR_SLIP_COUNT = 'h24;
  localparam int OFFSET_RD_SLIP_COUNT = 'h28;
  localparam int COUNT_PARITY = 0;
  localparam int COUNT_WR_SLIP = 1;
  localparam int COUNT_RD_SLIP = 2;
  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  typedef enum int { REG_MODE, REG_MAP, REG_COUNT, REG_UNMAPPED } register_kind_t;

  function automatic bit [11:0] register_address(int channel, int offset);
    return 12'(channel * 'h40 + offset);
  endfunction

  function automatic void decode_address(bit [11:0] address, output register_kind_t kind, output int channel,
                                         output int index);
    int offset;
    channel = int'(address[8:6]);
    offset = int'({address[5:2], 2'b00});
    index = 0;
    kind = REG_UNMAPPED;
    if (address >= 12'h200)
      return;
    if (offset == OFFSET_MODE) begin
      kind = REG_MODE;
    end else if (offset >= OFFSET_MAP && offset < OFFSET_MAP + 4 * MAP_WORDS) begin
      kind = REG_MAP;
      index = (offset - OFFSET_MAP) / 4;
    end else if (offset >= OFFSET_PARITY_COUNT && offset <= OFFSET_RD_SLIP_COUNT) begin
      kind = REG_COUNT;
      index = (offset - OFFSET_PARITY_COUNT) / 4;
    end
  endfunction

  function automatic bit [31:0] merge_bytes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane])
        old_value[8 * lane +: 8] = data[8 * lane +: 8];
    return old_value;
  endfunction

  class register_model;
    bit [31:0] mode [CHANNELS];
    map_vector_t map [CHANNELS];
    int count [CHANNELS][3][PCS];

    function new();
      reset_cfg();
    endfunction

    function void reset_cfg();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        mode[channel] = MODE_RESET;
        map[channel] = '1;
      end
      clear_counters();
    endfunction

    function void clear_counters();
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int kind = 0; kind < 3; kind++)
          for (int pc = 0; pc < PCS; pc++)
            count[channel][kind][pc] = 0;
    endfunction

    function bit enabled(int channel);
      return mode[channel][0];
    endfunction

    function bit parity_check(int channel);
      return mode[channel][1];
    endfunction

    function void count_event(int channel, int kind, int pc);
      if (count[channel][kind][pc] < COUNT_MAX)
        count[channel][kind][pc]++;
    endfunction

    function bit [31:0] count_word(int channel, int kind);
      return {16'(count[channel][kind][1]), 16'(count[channel][kind][0])};
    endfunction

    function bit [1:0] write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      register_kind_t kind;
      int channel;
      int index;
      decode_address(address, kind, channel, index);
      case (kind)
        REG_MODE: mode[channel] = merge_bytes(mode[channel], data, strobe) & MODE_FIELDS;
        REG_MAP: map[channel][32 * index +: 32] = merge_bytes(map[channel][32 * index +: 32], data, strobe);
        REG_COUNT: begin
          if (strobe[1:0] != 2'b00)
            count[channel][index][0] = 0;
          if (strobe[3:2] != 2'b00)
            count[channel][index][1] = 0;
        end
        default: return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction

    function bit [1:0] read(bit [11:0] address, output bit [31:0] data);
      register_kind_t kind;
      int channel;
      int index;
      decode_address(address, kind, channel, index);
      data = '0;
      case (kind)
        REG_MODE: data = mode[channel];
        REG_MAP: data = map[channel][32 * index +: 32];
        REG_COUNT: data = count_word(channel, index);
        default: return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction
  endclass

endpackage
