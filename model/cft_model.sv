package cft_model_pkg;

  // the default of the design's CONTEXTS parameter, which the bench leaves as it is
  localparam int CONTEXTS = 24;
  localparam int IN_CREDITS = 4;
  localparam int PAYLOAD_BYTES = 54;
  localparam int SEGMENT_BYTES = 236;
  localparam int NEW_CELL_BYTES = 256;
  localparam int STAGING_ROWS = 256;
  localparam int LATENCY_LIMIT = 13;
  localparam int FLUSH_WINDOW = 64;
  // Cells kept per context for the flush check. They span more cycles than the
  // largest FLUSH_TIMEOUT and the closing window, so an older cell decides nothing.
  localparam int FLUSH_CANDIDATES = 8192;
  localparam int FLUSH_TIMEOUT_RESET = 2048;
  localparam int TIMEOUT_WRITE_SPAN = 70;
  localparam bit [31:0] ID_VALUE = 32'h4346_5401;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h001;
  localparam bit [11:0] ADDR_FLUSH_TIMEOUT = 12'h002;
  localparam bit [11:0] ADDR_STATUS = 12'h003;
  localparam bit [11:0] ADDR_MAP_STAGE = 12'h004;
  localparam bit [11:0] ADDR_CELLS_RECEIVED = 12'h010;
  localparam bit [11:0] ADDR_CELLS_SENT = 12'h011;
  localparam bit [11:0] ADDR_DROP_HEADER = 12'h012;
  localparam bit [11:0] ADDR_DROP_MAP = 12'h013;
  localparam bit [11:0] ADDR_DROP_PAYLOAD = 12'h014;
  localparam bit [11:0] ADDR_FLUSHES = 12'h015;
  localparam bit [11:0] ADDR_MAP = 12'h800;

  typedef bit [7:0] new_cell_t [NEW_CELL_BYTES];

  typedef enum int {
    FATE_ACCEPTED,
    FATE_HEADER,
    FATE_UNMAPPED,
    FATE_DISABLED,
    FATE_PAYLOAD
  } fate_t;

  // how a new cell's segment was closed, as far as the ports show it
  typedef enum int {
    CLOSE_FULL,
    CLOSE_FLUSH,
    CLOSE_CUT,
    CLOSE_FLUSH_OR_CUT
  } close_t;

  typedef enum int {
    CARRY_NONE,
    CARRY_MUST,
    CARRY_MAY
  } carry_t;

  // codes, most significant bit first, no reflection

  function automatic bit [7:0] crc8_byte(bit [7:0] crc, bit [7:0] data);
    /* verilator no_inline_task */
    bit [7:0] value;
    value = crc ^ data;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
    end
    return value;
  endfunction

  function automatic bit [15:0] crc16_byte(bit [15:0] crc, bit [7:0] data);
    /* verilator no_inline_task */
    bit [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
    end
    return value;
  endfunction

  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] data);
    /* verilator no_inline_task */
    bit [31:0] value;
    value = crc ^ {data, 24'h000000};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[31] ? ((value << 1) ^ 32'h04C1_1DB7) : (value << 1);
    end
    return value;
  endfunction

  function automatic bit [7:0] legacy_byte(bit [511:0] data, int index);
    /* verilator no_inline_task */
    return data[8*index +: 8];
  endfunction

  function automatic bit [7:0] hec_of(bit [511:0] data);
    /* verilator no_inline_task */
    bit [7:0] crc;
    crc = 8'h00;
    for (int index = 0; index < 7; index++) begin
      crc = crc8_byte(crc, legacy_byte(data, index));
    end
    return crc;
  endfunction

  function automatic bit [15:0] payload_crc_of(bit [511:0] data);
    /* verilator no_inline_task */
    bit [15:0] crc;
    crc = 16'hFFFF;
    for (int index = 8; index < 62; index++) begin
      crc = crc16_byte(crc, legacy_byte(data, index));
    end
    return crc;
  endfunction

  function automatic bit [15:0] header_crc_of(new_cell_t new_cell);
    /* verilator no_inline_task */
    bit [15:0] crc;
    crc = 16'hFFFF;
    for (int index = 0; index < 14; index++) begin
      crc = crc16_byte(crc, new_cell[index]);
    end
    return crc;
  endfunction

  function automatic bit [31:0] trailer_crc_of(new_cell_t new_cell);
    /* verilator no_inline_task */
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < 252; index++) begin
      crc = crc32_byte(crc, new_cell[index]);
    end
    return ~crc;
  endfunction

  // check values of "123456789"
  function automatic string crc_self_test();
    /* verilator no_inline_task */
    string text;
    bit [7:0] crc8;
    bit [15:0] crc16;
    bit [31:0] crc32;
    text = "123456789";
    crc8 = 8'h00;
    crc16 = 16'hFFFF;
    crc32 = 32'hFFFF_FFFF;
    for (int index = 0; index < text.len(); index++) begin
      crc8 = crc8_byte(crc8, text[index]);
      crc16 = crc16_byte(crc16, text[index]);
      crc32 = crc32_byte(crc32, text[index]);
    end
    crc32 = ~crc32;
    if (crc8 != 8'hF4) begin
      return $sformatf("CRC-8 of \"123456789\" is 0x%02h, expected 0xF4", crc8);
    end
    if (crc16 != 16'h29B1) begin
      return $sformatf("CRC-16 of \"123456789\" is 0x%04h, expected 0x29B1", crc16);
    end
    if (crc32 != 32'hFC89_1918) begin
      return $sformatf("CRC-32 of \"123456789\" is 0x%08h, expected 0xFC891918", crc32);
    end
    return "";
  endfunction

  // legacy cell fields

  function automatic bit [511:0] seal_cell(bit [511:0] data);
    /* verilator no_inline_task */
    bit [511:0] sealed;
    bit [15:0] crc;
    sealed = data;
    sealed[8*7 +: 8] = hec_of(sealed);
    crc = payload_crc_of(sealed);
    sealed[8*62 +: 8] = crc[15:8];
    sealed[8*63 +: 8] = crc[7:0];
    return sealed;
  endfunction

  function automatic bit [511:0] make_cell(bit [7:0] destination, bit sop, bit eop, int length);
    /* verilator no_inline_task */
    bit [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = $urandom();
    end
    data[8*0 +: 8] = destination;
    data[8*1 +: 8] = {data[8*1+2 +: 6], eop, sop};
    data[8*2 +: 8] = {data[8*2+6 +: 2], 6'(length)};
    return seal_cell(data);
  endfunction

  function automatic bit [63:0] make_entry(bit valid, bit enable, int context_number, bit [15:0] destination, bit [31:0] template_word);
    /* verilator no_inline_task */
    bit [63:0] entry;
    entry = {$urandom(), $urandom()};
    entry[63] = valid;
    entry[62] = enable;
    entry[52:48] = 5'(context_number);
    entry[47:16] = template_word;
    entry[15:0] = destination;
    return entry;
  endfunction

  typedef class stream_item;

  // The entries that a cell met by a map write may have used. Each entry has
  // its own item in the stream of its context, and state names the one chosen.
  class map_choice;
    int state;
    stream_item items[$];

    function new();
      state = -1;
    endfunction
  endclass

  class stream_item;
    bit is_cell;
    bit sop;
    bit eop;
    bit open_before;
    bit marks_bad;
    int length;
    bit [7:0] payload[PAYLOAD_BYTES];
    bit [15:0] destination;
    bit [31:0] template_word;
    // fields of a same-context entry that a map write may have put in place
    bit [15:0] other_destinations[$];
    bit [31:0] other_templates[$];
    bit fields_fixed;
    map_choice choice;
    longint index;
    longint cycle;
    int context_number;
    bit delivered;
    bit ends_full;
    int delivered_sequence;
    int delivered_offset;

    function new();
      is_cell = 0;
      context_number = 0;
      delivered = 0;
      ends_full = 0;
      sop = 0;
      eop = 0;
      open_before = 0;
      choice = null;
      marks_bad = 0;
      length = 0;
      destination = 0;
      template_word = 0;
      fields_fixed = 0;
      index = 0;
      cycle = 0;
    endfunction

    function bit may_use(bit [15:0] new_destination, bit [31:0] new_template);
      if (destination == new_destination && template_word == new_template) begin
        return 1;
      end
      if (fields_fixed) begin
        return 0;
      end
      foreach (other_destinations[position]) begin
        if (other_destinations[position] == new_destination && other_templates[position] == new_template) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit may_differ(bit [15:0] new_destination, bit [31:0] new_template);
      if (destination != new_destination || template_word != new_template) begin
        return 1;
      end
      return !fields_fixed && other_destinations.size() > 0;
    endfunction

    // A cell that cut a segment used fields other than that segment's.
    // Returns 1 when that rules out the entry recorded first.
    function bit exclude_fields(bit [15:0] old_destination, bit [31:0] old_template);
      bit [15:0] destinations[$];
      bit [31:0] templates[$];
      bit moved;
      moved = (destination == old_destination && template_word == old_template);
      if (destination != old_destination || template_word != old_template) begin
        destinations.push_back(destination);
        templates.push_back(template_word);
      end
      foreach (other_destinations[position]) begin
        if (other_destinations[position] != old_destination || other_templates[position] != old_template) begin
          destinations.push_back(other_destinations[position]);
          templates.push_back(other_templates[position]);
        end
      end
      destination = destinations.pop_front();
      template_word = templates.pop_front();
      other_destinations = destinations;
      other_templates = templates;
      fields_fixed = (destinations.size() == 0);
      return moved;
    endfunction

    // The segment that carries the cell's bytes decides which entry it used.
    // Returns 1 when the cell took the fields of the new entry.
    function bit fix_fields(bit [15:0] new_destination, bit [31:0] new_template);
      bit changed;
      changed = (destination != new_destination || template_word != new_template);
      destination = new_destination;
      template_word = new_template;
      fields_fixed = 1;
      return changed;
    endfunction

    function bit undecided();
      if (choice == null) begin
        return 0;
      end
      return choice.state < 0;
    endfunction

    // an item whose cell went to another entry's context
    function bit absent();
      if (choice == null || choice.state < 0) begin
        return 0;
      end
      return choice.items[choice.state] != this;
    endfunction

    function void decide();
      foreach (choice.items[position]) begin
        if (choice.items[position] == this) begin
          choice.state = position;
        end
      end
    endfunction
  endclass

  // Segments are matched lazily: the bytes of each context wait here until the
  // new cell that carries them is seen, because where a flush closed is only known then.
  class context_stream;
    stream_item items[$];
    int head_used;
    int pending_bytes;
    bit open;
    carry_t carry;
    bit [15:0] sequence_number;
    longint last_cycle;

    // cells sent whole since the last flushed segment, whose expiries may close the next
    stream_item since_flush[$];

    // header fields of the last cell taken from the stream
    bit last_known;
    bit [15:0] last_destination;
    bit [31:0] last_template;

    function new();
      clear();
    endfunction

    function void clear();
      items.delete();
      head_used = 0;
      pending_bytes = 0;
      open = 0;
      carry = CARRY_NONE;
      sequence_number = 0;
      last_cycle = 0;
      since_flush.delete();
      last_known = 0;
      last_destination = 0;
      last_template = 0;
    endfunction

    function void mark_bad(longint index);
      stream_item item;
      item = new();
      item.is_cell = 0;
      item.index = index;
      items.push_back(item);
    endfunction

    function int undecided_bytes();
      int total;
      total = 0;
      foreach (items[position]) begin
        if (items[position].undecided()) begin
          total += items[position].length;
        end
      end
      return total;
    endfunction

  endclass

  class cft_model;
    bit [63:0] map_entry[256];
    bit map_known[256];
    context_stream streams[CONTEXTS];

    int unsigned received;
    int unsigned dropped_header;
    int unsigned dropped_map;
    int unsigned dropped_payload;
    int unsigned cells_sent;
    int unsigned flushes;
    // closings since the core reset that were a flush or a cut, so FLUSHES may count them
    int unsigned flushes_or_cuts;

    int unsigned accepted_total;
    int unsigned full_cells;
    int unsigned flushed_cells;
    int unsigned cut_cells;
    int unsigned either_cells;
    int unsigned bad_cells;
    int unsigned started_cells;
    // segments that only the rule for a split packet requires to be bad
    int unsigned split_cells;

    longint cell_index;
    longint last_full_closing;
    longint timeout_from[$];
    int timeout_value[$];

    longint last_closing_cycle;
    longint last_closing_index;
    close_t last_close;

    // Largest difference in input buffer wait between two cells that the
    // bench can vouch for, or -1 when backpressure leaves it unbounded.
    int wait_spread;

    // recent accepted cells of every context, for locating misplaced bytes
    stream_item recent[$];

    // the item of the last cell received, null unless it was accepted
    stream_item last_item;

    // bytes of cells whose context is not yet known
    int unresolved_bytes;

    // cells met by a map write, and what they were seen to use
    int met_cells;
    int kept_cells;
    int moved_cells;
    int old_field_cells;
    int new_field_cells;

    function new();
      for (int index = 0; index < 256; index++) begin
        map_entry[index] = 0;
        map_known[index] = 0;
      end
      for (int number = 0; number < CONTEXTS; number++) begin
        streams[number] = new();
      end
      accepted_total = 0;
      full_cells = 0;
      flushed_cells = 0;
      cut_cells = 0;
      either_cells = 0;
      bad_cells = 0;
      started_cells = 0;
      split_cells = 0;
      cell_index = 0;
      wait_spread = -1;
      last_item = null;
      met_cells = 0;
      kept_cells = 0;
      moved_cells = 0;
      old_field_cells = 0;
      new_field_cells = 0;
      last_close = CLOSE_FULL;
      core_reset(0);
    endfunction

    function void core_reset(longint cycle);
      for (int number = 0; number < CONTEXTS; number++) begin
        streams[number].clear();
      end
      received = 0;
      dropped_header = 0;
      dropped_map = 0;
      dropped_payload = 0;
      cells_sent = 0;
      flushes = 0;
      flushes_or_cuts = 0;
      last_full_closing = -1;
      unresolved_bytes = 0;
      set_timeout(cycle, FLUSH_TIMEOUT_RESET);
    endfunction

    function void write_map(int index, bit [63:0] value);
      map_entry[index] = value;
      map_known[index] = 1;
    endfunction

    function void forget_map(int index);
      map_known[index] = 0;
    endfunction

    // A write is recorded from its request, and the old value stays possible
    // for the longest request-to-acknowledge time (12 clk_reg cycles).
    function void set_timeout(longint cycle, int value);
      timeout_from.push_back(cycle);
      timeout_value.push_back(value);
    endfunction

    function int shortest_timeout(longint from_cycle, longint to_cycle);
      int shortest;
      shortest = 0;
      for (int index = 0; index < timeout_from.size(); index++) begin
        bit overlaps;
        longint end_cycle;
        end_cycle = (index + 1 < timeout_from.size()) ? timeout_from[index + 1] + TIMEOUT_WRITE_SPAN : to_cycle;
        overlaps = (timeout_from[index] <= to_cycle) && (end_cycle >= from_cycle);
        if (overlaps && timeout_value[index] != 0) begin
          if (shortest == 0 || timeout_value[index] < shortest) begin
            shortest = timeout_value[index];
          end
        end
      end
      return shortest;
    endfunction

    function bit entry_mapped(int destination);
      bit [63:0] entry;
      entry = map_entry[destination];
      return entry[63] && (int'(entry[52:48]) < CONTEXTS);
    endfunction

    function int entry_context(int destination);
      bit [63:0] entry;
      entry = map_entry[destination];
      return int'(entry[52:48]);
    endfunction

    function int pending_bytes(int number);
      return streams[number].pending_bytes;
    endfunction

    function int pending_total();
      int total;
      total = 0;
      for (int number = 0; number < CONTEXTS; number++) begin
        total += streams[number].pending_bytes;
      end
      return total + unresolved_bytes;
    endfunction

    function bit packet_open(int number);
      return streams[number].open;
    endfunction

    // cell checks in the specified order; the first failing one decides
    function fate_t receive(bit [511:0] data, longint cycle, output string message);
      bit [7:0] destination;
      bit [7:0] flags;
      int length;
      bit [63:0] entry;
      int number;
      context_stream stream;
      stream_item item;

      message = "";
      last_item = null;
      received++;
      destination = legacy_byte(data, 0);
      flags = legacy_byte(data, 1);
      length = int'(data[8*2 +: 6]);

      if (hec_of(data) != legacy_byte(data, 7) || length == 0 || length > PAYLOAD_BYTES) begin
        dropped_header++;
        for (int other = 0; other < CONTEXTS; other++) begin
          if (streams[other].open) begin
            streams[other].mark_bad(cell_index);
          end
        end
        return FATE_HEADER;
      end

      if (!map_known[destination]) begin
        message = $sformatf("stimulus sent a cell to map entry %0d, whose contents the model does not know", destination);
      end
      entry = map_entry[destination];
      if (!entry_mapped(destination)) begin
        dropped_map++;
        return FATE_UNMAPPED;
      end

      number = entry_context(destination);
      stream = streams[number];
      if (!entry[62]) begin
        dropped_map++;
        if (stream.open) begin
          stream.mark_bad(cell_index);
        end
        return FATE_DISABLED;
      end

      if (payload_crc_of(data) != {legacy_byte(data, 62), legacy_byte(data, 63)}) begin
        dropped_payload++;
        if (stream.open) begin
          stream.mark_bad(cell_index);
        end
        return FATE_PAYLOAD;
      end

      item = new();
      item.is_cell = 1;
      item.sop = flags[0];
      item.eop = flags[1];
      item.open_before = stream.open;
      item.marks_bad = (flags[0] && stream.open) || (!flags[0] && !stream.open);
      item.length = length;
      for (int index = 0; index < length; index++) begin
        item.payload[index] = legacy_byte(data, 8 + index);
      end
      item.destination = entry[15:0];
      item.template_word = entry[47:16];
      item.index = cell_index;
      item.cycle = cycle;
      item.context_number = number;
      cell_index++;
      stream.items.push_back(item);
      recent.push_back(item);
      if (recent.size() > 4096) begin
        void'(recent.pop_front());
      end
      stream.pending_bytes += length;
      stream.open = !flags[1];
      stream.last_cycle = cycle;
      accepted_total++;
      last_item = item;
      return FATE_ACCEPTED;
    endfunction

    // Lets an accepted cell use another map entry instead. An entry of the
    // same context gives the cell other fields, which decide whether it cuts
    // the open segment and which header carries its bytes. An entry of
    // another context moves the cell's bytes, so it is
    // allowed only for a one-cell packet between closed packets, which leaves
    // every packet flag the same whichever entry the cell used.
    function string add_alternative(stream_item item, bit [63:0] entry);
      int number;
      context_stream stream;
      context_stream other;
      stream_item twin;
      int position;
      bit open_then;

      if (item.delivered || item.fields_fixed || (item.choice == null && streams[item.context_number].items.size() > 0
                             && streams[item.context_number].items[0] == item && streams[item.context_number].head_used > 0)) begin
        return "";
      end
      if (!entry[63] || int'(entry[52:48]) >= CONTEXTS || !entry[62]) begin
        return $sformatf("bench error: cell %0d may meet a map entry that drops it, which the model cannot follow", item.index);
      end
      number = int'(entry[52:48]);
      if (number == item.context_number) begin
        if (item.choice != null) begin
          return $sformatf("bench error: cell %0d may meet more than two map entries", item.index);
        end
        if (entry[15:0] != item.destination || entry[47:16] != item.template_word) begin
          item.other_destinations.push_back(entry[15:0]);
          item.other_templates.push_back(entry[47:16]);
          met_cells++;
        end
        return "";
      end

      if (item.choice != null || item.other_destinations.size() > 0) begin
        return $sformatf("bench error: cell %0d may meet more than two map entries", item.index);
      end
      if (!item.sop || !item.eop || item.open_before) begin
        return $sformatf("bench error: cell %0d may move to context %0d but is not a one-cell packet after a closed packet", item.index, number);
      end
      stream = streams[item.context_number];
      other = streams[number];
      position = 0;
      while (position < other.items.size() && other.items[position].index <= item.index) begin
        position++;
      end
      open_then = other.open;
      for (int later = position; later < other.items.size(); later++) begin
        if (other.items[later].is_cell) begin
          open_then = other.items[later].open_before;
          break;
        end
      end
      if (open_then) begin
        return $sformatf("bench error: cell %0d may move to context %0d, whose packet was open", item.index, number);
      end

      twin = new();
      twin.is_cell = 1;
      twin.sop = item.sop;
      twin.eop = item.eop;
      twin.open_before = 0;
      twin.marks_bad = 0;
      twin.length = item.length;
      twin.payload = item.payload;
      twin.destination = entry[15:0];
      twin.template_word = entry[47:16];
      twin.index = item.index;
      twin.cycle = item.cycle;
      twin.context_number = number;
      item.choice = new();
      item.choice.items.push_back(item);
      item.choice.items.push_back(twin);
      twin.choice = item.choice;
      other.items.insert(position, twin);
      stream.pending_bytes -= item.length;
      unresolved_bytes += item.length;
      recent.push_back(twin);
      met_cells++;
      return "";
    endfunction

    // checks one new cell; returns an empty string when it matches
    function string check_cell(new_cell_t new_cell, longint cycle);
      bit [15:0] header_crc;
      bit [31:0] trailer_crc;
      int length;
      int start;
      bit bad;
      bit flushed;
      int number;
      bit [15:0] sequence_number;
      context_stream stream;
      int target;
      int got;
      int expected_start;
      bit inside_bad;
      bit [15:0] header_destination;
      bit [31:0] header_template;
      longint closing_index;
      longint closing_cycle;
      bit [7:0] expected_payload[SEGMENT_BYTES];
      int trailing_marks;
      string where;
      longint segment_cycles[$];
      stream_item closing_item;
      stream_item cutting_item;
      stream_item split_item;
      bit split_alone;
      string split_note;
      string flush_verdict;
      close_t close;
      bit cut_bad;
      bit cut_fits;
      bit flush_fits;
      carry_t flush_carry;
      carry_t cut_carry;

      length = new_cell[8];
      start = new_cell[9];
      bad = new_cell[10][0];
      flushed = new_cell[10][1];
      number = new_cell[11][4:0];
      sequence_number = {new_cell[6], new_cell[7]};
      header_destination = {new_cell[0], new_cell[1]};
      header_template = {new_cell[2], new_cell[3], new_cell[4], new_cell[5]};
      where = $sformatf("new cell of context %0d sequence %0d", number, sequence_number);

      // format
      header_crc = header_crc_of(new_cell);
      if ({new_cell[14], new_cell[15]} != header_crc) begin
        return $sformatf("%s: header CRC-16 bytes 14,15 are 0x%02h%02h, expected 0x%04h", where, new_cell[14], new_cell[15], header_crc);
      end
      trailer_crc = trailer_crc_of(new_cell);
      if ({new_cell[252], new_cell[253], new_cell[254], new_cell[255]} != trailer_crc) begin
        return $sformatf("%s: CRC-32 bytes 252 to 255 are 0x%02h%02h%02h%02h, expected 0x%08h", where, new_cell[252], new_cell[253], new_cell[254], new_cell[255], trailer_crc);
      end
      if (new_cell[10][7:2] != 0) begin
        return $sformatf("%s: flags byte 10 is 0x%02h, bits 7:2 must be 0", where, new_cell[10]);
      end
      if (new_cell[11][7:5] != 0) begin
        return $sformatf("%s: byte 11 is 0x%02h, bits 7:5 must be 0", where, new_cell[11]);
      end
      if (number >= CONTEXTS) begin
        return $sformatf("%s: context above CONTEXTS-1", where);
      end
      if (new_cell[12] != 0 || new_cell[13] != 0) begin
        return $sformatf("%s: bytes 12,13 are 0x%02h%02h, expected 0", where, new_cell[12], new_cell[13]);
      end
      if (length < 1 || length > SEGMENT_BYTES) begin
        return $sformatf("%s: length %0d outside 1 to 236", where, length);
      end
      for (int index = 16 + length; index < 252; index++) begin
        if (new_cell[index] != 0) begin
          return $sformatf("%s: padding byte %0d is 0x%02h, expected 0 (length %0d)", where, index, new_cell[index], length);
        end
      end
      if (!flushed && length != SEGMENT_BYTES) begin
        return $sformatf("%s: not flushed but length %0d, a full segment holds 236 bytes", where, length);
      end
      if (flushed && length == SEGMENT_BYTES) begin
        return $sformatf("%s: flushed or cut with 236 bytes, a segment that reaches 236 bytes closes full", where);
      end

      stream = streams[number];
      if (sequence_number != stream.sequence_number) begin
        return $sformatf("%s: sequence expected %0d", where, stream.sequence_number);
      end
      if (stream.pending_bytes + stream.undecided_bytes() < length) begin
        return $sformatf("%s: length %0d (%s) but the context holds only %0d bytes not yet sent", where, length, flushed ? "flushed" : "full", stream.pending_bytes + stream.undecided_bytes());
      end

      // cut the expected segment from the stream
      target = length;
      got = 0;
      expected_start = 255;
      inside_bad = (stream.carry == CARRY_MUST);
      closing_index = -1;
      closing_cycle = 0;
      closing_item = null;
      split_item = null;
      split_alone = 0;
      while (got < target) begin
        stream_item item;
        int take;
        if (stream.items.size() == 0) begin
          return $sformatf("%s: length %0d (%s) but the context holds only %0d bytes not yet sent", where, length, flushed ? "flushed" : "full", got);
        end
        item = stream.items[0];
        if (item.absent()) begin
          void'(stream.items.pop_front());
          continue;
        end
        if (!item.is_cell) begin
          inside_bad = 1;
          void'(stream.items.pop_front());
          continue;
        end

        // a cell met by a map write is here if its bytes are
        if (item.undecided()) begin
          bit here;
          int span;
          span = (item.length < target - got) ? item.length : target - got;
          here = 1;
          for (int index = 0; index < span; index++) begin
            if (new_cell[16 + got + index] != item.payload[index]) begin
              here = 0;
            end
          end
          unresolved_bytes -= item.length;
          if (item == item.choice.items[0]) begin
            kept_cells += here;
            moved_cells += !here;
          end else begin
            kept_cells += !here;
            moved_cells += here;
          end
          if (here) begin
            item.decide();
            stream.pending_bytes += item.length;
          end else begin
            foreach (item.choice.items[position]) begin
              if (item.choice.items[position] != item) begin
                item.choice.items[position].decide();
                streams[item.choice.items[position].context_number].pending_bytes += item.length;
              end
            end
            void'(stream.items.pop_front());
            continue;
          end
        end
        segment_cycles.push_back(item.cycle);
        if (stream.head_used == 0) begin
          item.delivered_sequence = stream.sequence_number;
          item.delivered_offset = got;
        end
        if (stream.head_used == 0) begin
          if (item.marks_bad) begin
            inside_bad = 1;
          end
          if (item.sop && expected_start == 255) begin
            expected_start = got;
          end
        end

        // A cell that starts the segment under other fields than the cell before
        // it splits its open packet, whether a cut, a full close or a flush emptied the segment.
        if (got == 0 && stream.head_used == 0 && item.open_before && stream.last_known
            && (header_destination != stream.last_destination || header_template != stream.last_template)) begin
          split_alone = (stream.carry != CARRY_MUST);
          inside_bad = 1;
          split_item = item;
        end
        take = item.length - stream.head_used;
        if (take > target - got) begin
          take = target - got;
        end

        // every byte of a segment was accepted under the fields in its header
        if (!item.may_use(header_destination, header_template)) begin
          return $sformatf("%s: sent under destination 0x%04h and template 0x%08h, but its payload bytes %0d to %0d were accepted under destination 0x%04h and template 0x%08h%s",
                           where, header_destination, header_template, got, got + take - 1, item.destination, item.template_word, alternatives_of(item));
        end
        if (!item.fields_fixed && item.other_destinations.size() > 0) begin
          if (item.fix_fields(header_destination, header_template)) begin
            new_field_cells++;
          end else begin
            old_field_cells++;
          end
        end else begin
          void'(item.fix_fields(header_destination, header_template));
        end

        for (int index = 0; index < take; index++) begin
          expected_payload[got + index] = item.payload[stream.head_used + index];
        end
        got += take;
        stream.head_used += take;
        closing_item = item;
        closing_index = item.index;
        closing_cycle = item.cycle;
        if (stream.head_used == item.length) begin
          item.delivered = 1;
          stream.last_known = 1;
          stream.last_destination = header_destination;
          stream.last_template = header_template;
          item.ends_full = !flushed && got == target;
          stream.since_flush.push_back(item);
          if (stream.since_flush.size() > FLUSH_CANDIDATES) begin
            void'(stream.since_flush.pop_front());
          end
          void'(stream.items.pop_front());
          stream.head_used = 0;
        end else if (flushed) begin
          return $sformatf("%s: flushed or cut length %0d ends inside a legacy cell (%0d of its %0d bytes); a flush or a cut closes only between cells", where, length, stream.head_used, item.length);
        end
      end
      stream.pending_bytes -= length;

      // payload
      for (int index = 0; index < length; index++) begin
        if (new_cell[16 + index] != expected_payload[index]) begin
          return $sformatf("%s: payload byte %0d (cell byte %0d) is 0x%02h, expected 0x%02h; segment cells sent at cycles %s; %s", where, index, 16 + index, new_cell[16 + index], expected_payload[index],
                           cycle_list(segment_cycles), locate(new_cell, 16 + index, length - index));
        end
      end
      if (start != expected_start) begin
        return $sformatf("%s: start %0d, expected %0d", where, start, expected_start);
      end

      // A short segment was flushed or cut. It was cut when the next cell came
      // under other fields, unless a flush had closed it before that cell.
      close = CLOSE_FULL;
      cutting_item = null;
      trailing_marks = 0;
      if (flushed) begin
        cutting_item = cutting_cell(stream, header_destination, header_template, cycle);
        flush_verdict = check_flush_timing(stream, cycle);
        if (cutting_item == null && flush_verdict != "") begin
          return $sformatf("%s: %s", where, flush_verdict);
        end
        if (cutting_item == null) begin
          close = CLOSE_FLUSH;
        end else if (flush_verdict != "") begin
          close = CLOSE_CUT;
        end else begin
          close = CLOSE_FLUSH_OR_CUT;
        end
        trailing_marks = marks_ahead(stream);
      end

      // bad flag, with the drop events between a flush and the next cell undecided
      split_note = "";
      if (split_item != null) begin
        split_note = $sformatf("; legacy cell %0d starts it under other fields than the cell before, with the packet open", split_item.index);
      end
      if (close == CLOSE_FULL) begin
        if (inside_bad && !bad) begin
          return $sformatf("%s: bad flag 0, expected 1%s", where, split_note);
        end
        if (!inside_bad && bad && stream.carry != CARRY_MAY) begin
          return $sformatf("%s: bad flag 1, expected 0", where);
        end
      end else begin
        // A cut marks both segments bad while a packet is open, and drop events before the cutting cell fall inside the cut segment.
        cut_bad = inside_bad || trailing_marks > 0 || (cutting_item != null && cutting_item.open_before);
        cut_fits = (close != CLOSE_FLUSH) && (cut_bad ? bad : (!bad || stream.carry == CARRY_MAY));
        flush_fits = (close != CLOSE_CUT) && (inside_bad ? bad : (!bad || stream.carry == CARRY_MAY || trailing_marks > 0));
        if (!cut_fits && !flush_fits) begin
          return $sformatf("%s: bad flag %0d, expected %0d (%s)%s", where, bad, !bad,
                           (close == CLOSE_CUT) ? $sformatf("cut by legacy cell %0d, packet open %0d", cutting_item.index, cutting_item.open_before) : "flushed",
                           bad ? "" : split_note);
        end
        if (!cut_fits) begin
          close = CLOSE_FLUSH;
        end else if (!flush_fits) begin
          close = CLOSE_CUT;
        end

        flush_carry = CARRY_NONE;
        if (trailing_marks > 0) begin
          if (!bad) begin
            flush_carry = CARRY_MUST;
          end else if (inside_bad || (stream.carry == CARRY_MAY && !inside_bad) || trailing_marks > 1) begin
            flush_carry = CARRY_MAY;
          end
        end
        cut_carry = (cutting_item != null && cutting_item.open_before) ? CARRY_MUST : CARRY_NONE;
        while (stream.items.size() > 0 && (!stream.items[0].is_cell || stream.items[0].absent())) begin
          void'(stream.items.pop_front());
        end
        case (close)
          CLOSE_FLUSH: stream.carry = flush_carry;
          CLOSE_CUT: stream.carry = cut_carry;
          default: stream.carry = (flush_carry == cut_carry) ? cut_carry : CARRY_MAY;
        endcase
        if (close == CLOSE_CUT && !cutting_item.fields_fixed && cutting_item.other_destinations.size() > 0) begin
          if (cutting_item.exclude_fields(header_destination, header_template)) begin
            new_field_cells += cutting_item.fields_fixed;
          end else begin
            old_field_cells += cutting_item.fields_fixed;
          end
        end
      end
      if (close == CLOSE_FULL) begin
        stream.carry = CARRY_NONE;
      end

      // order of closures; a flushed segment may pass or trail others
      case (close)
        CLOSE_FULL: begin
          if (closing_index <= last_full_closing) begin
            return $sformatf("%s: full segment closed by legacy cell %0d leaves after a segment closed by later cell %0d", where, closing_index, last_full_closing);
          end
          last_full_closing = closing_index;
          full_cells++;
        end
        CLOSE_CUT: begin
          if (cutting_item.index <= last_full_closing) begin
            return $sformatf("%s: segment cut by legacy cell %0d leaves after a segment closed by later cell %0d", where, cutting_item.index, last_full_closing);
          end
          last_full_closing = cutting_item.index;
          cut_cells++;
        end
        CLOSE_FLUSH: begin
          stream.since_flush.delete();
          flushed_cells++;
          flushes++;
        end
        default: begin
          either_cells++;
          flushes_or_cuts++;
        end
      endcase
      last_close = close;

      if (bad) begin
        bad_cells++;
      end
      if (split_alone) begin
        split_cells++;
      end
      if (start != 255) begin
        started_cells++;
      end
      last_closing_cycle = closing_cycle;
      last_closing_index = closing_index;
      stream.sequence_number++;
      cells_sent++;
      return "";
    endfunction

    // The first cell after a segment's end that may carry other fields, and
    // so may have cut it, if it was sent before the segment's beat 0. A cell
    // that may have gone to another context does not end the search.
    function stream_item cutting_cell(context_stream stream, bit [15:0] destination, bit [31:0] template_word, longint cycle);
      foreach (stream.items[position]) begin
        stream_item item;
        item = stream.items[position];
        if (!item.is_cell || item.absent()) begin
          continue;
        end
        if (item.cycle >= cycle) begin
          return null;
        end
        if (item.may_differ(destination, template_word)) begin
          return item;
        end
        if (!item.undecided()) begin
          return null;
        end
      end
      return null;
    endfunction

    // A flush needs an expiry of its context's timer: a cell accepted after
    // the last flushed segment, which leaves the open segment non-empty, then
    // FLUSH_TIMEOUT cycles without an accepted cell. Cells accepted from the
    // expiry until two cycles before the close, at most 64 cycles after it,
    // join the flushed segment, even past a full segment that one of them
    // closed. Send cycles stand for accept cycles within wait_spread.
    function string check_flush_timing(context_stream stream, longint cycle);
      stream_item cells[$];
      longint last_cycle;
      longint next_cycle;
      int timeout;
      int verdict;
      int verdict_timeout;
      longint verdict_cycle;
      longint verdict_gap;
      cells = stream.since_flush;
      last_cycle = cells[cells.size() - 1].cycle;

      // verdict of the best candidate: 0 timeout off, 1 too soon, 2 no idle gap, 3 too late
      verdict = 0;
      verdict_timeout = 0;
      verdict_cycle = 0;
      verdict_gap = 0;
      for (int position = 0; position < cells.size(); position++) begin
        if (cells[position].ends_full) begin
          continue;
        end
        timeout = shortest_timeout(cells[position].cycle, cycle);
        if (timeout == 0) begin
          continue;
        end
        if (cycle - cells[position].cycle <= timeout) begin
          if (verdict < 1) begin
            verdict = 1;
            verdict_timeout = timeout;
            verdict_cycle = cells[position].cycle;
          end
          continue;
        end
        if (wait_spread < 0) begin
          return "";
        end
        next_cycle = (position + 1 < cells.size()) ? cells[position + 1].cycle : next_cell_cycle(stream, cycle);
        if (next_cycle - cells[position].cycle < timeout - wait_spread) begin
          if (verdict < 2) begin
            verdict = 2;
            verdict_timeout = timeout;
          end
          continue;
        end
        if (last_cycle - cells[position].cycle > timeout + FLUSH_WINDOW - 2 + wait_spread) begin
          if (verdict < 3) begin
            verdict = 3;
            verdict_gap = last_cycle - cells[position].cycle - timeout;
          end
          continue;
        end
        return "";
      end

      case (verdict)
        0: return "flushed while FLUSH_TIMEOUT was 0, or with only cells that ended a full segment since the last flush";
        1: return $sformatf("flushed %0d cycles after the send of the oldest cell that could start an expiry (cycle %0d), within FLUSH_TIMEOUT %0d",
                            cycle - verdict_cycle, verdict_cycle, verdict_timeout);
        2: return $sformatf("flushed, but no cell sent since the last flush was followed by FLUSH_TIMEOUT %0d cycles without a cell of its context (sends at cycles %s)",
                            verdict_timeout, cycle_list_of(cells));
        default: return $sformatf("flushed segment holds a cell sent %0d cycles after the expiry that closed it, beyond the closing window of %0d",
                                  verdict_gap, FLUSH_WINDOW);
      endcase
    endfunction

    // send cycle of the next accepted cell of the stream, or the given cycle when none is known
    function longint next_cell_cycle(context_stream stream, longint cycle);
      foreach (stream.items[position]) begin
        if (stream.items[position].is_cell && !stream.items[position].absent()) begin
          if (stream.items[position].undecided()) begin
            return cycle;
          end
          return stream.items[position].cycle;
        end
      end
      return cycle;
    endfunction

    // drop marks ahead of the next cell of the stream
    function int marks_ahead(context_stream stream);
      int count;
      count = 0;
      foreach (stream.items[position]) begin
        if (stream.items[position].is_cell && !stream.items[position].absent()) begin
          break;
        end
        if (!stream.items[position].is_cell) begin
          count++;
        end
      end
      return count;
    endfunction

    function string alternatives_of(stream_item item);
      string text;
      text = "";
      foreach (item.other_destinations[position]) begin
        text = {text, $sformatf(" or 0x%04h with template 0x%08h", item.other_destinations[position], item.other_templates[position])};
      end
      if (text != "") begin
        text = {text, " (the cell met a map write)"};
      end
      return text;
    endfunction

    function string cycle_list_of(stream_item cells[$]);
      longint cycles[$];
      foreach (cells[position]) begin
        cycles.push_back(cells[position].cycle);
      end
      return cycle_list(cycles);
    endfunction

    function string cycle_list(longint cycles[$]);
      string text;
      text = "";
      foreach (cycles[index]) begin
        text = {text, (index == 0) ? "" : " ", $sformatf("%0d", cycles[index])};
      end
      return text;
    endfunction

    // names the recent stream bytes that match the received ones, to locate a misplaced copy
    function string locate(new_cell_t new_cell, int first, int count);
      string text;
      int span;
      span = (count < 8) ? count : 8;
      text = "";
      begin
        for (int item_index = 0; item_index < recent.size(); item_index++) begin
          stream_item item;
          int number;
          item = recent[item_index];
          number = item.context_number;
          for (int offset = 0; offset + span <= item.length; offset++) begin
            bit match;
            match = 1;
            for (int index = 0; index < span && match; index++) begin
              if (item.payload[offset + index] != new_cell[first + index]) begin
                match = 0;
              end
            end
            if (match) begin
              if (item.delivered) begin
                text = {text, $sformatf("received bytes match byte %0d of context %0d cell %0d (sent cycle %0d, %0d bytes), placed by the model at offset %0d of sequence %0d; ",
                                        offset, number, item.index, item.cycle, item.length, item.delivered_offset, item.delivered_sequence)};
              end else begin
                text = {text, $sformatf("received bytes match byte %0d of context %0d cell %0d (sent cycle %0d, %0d bytes), not yet placed; ",
                                        offset, number, item.index, item.cycle, item.length)};
              end
            end
          end
        end
      end
      if (text == "") begin
        text = "received bytes match no recent cell";
      end
      return text;
    endfunction
  endclass

endpackage
