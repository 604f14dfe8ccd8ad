`timescale 1ns/1ps

module cft_tb;
  import cft_model_pkg::*;

  // An output flop cleared on the third edge after the reset pin falls is
  // first seen low on the fourth, so edges one to three are not judged.
  localparam int RESET_GRACE_EDGES = 3;
  localparam int CORE_RESET_ACK_EDGES = 4;

  // stated bounds
  localparam int REG_RISE_LIMIT = 12;
  localparam int REG_FALL_LIMIT = 4;
  localparam real RESET_SETTLE_NS = 20.0;
  localparam int REG_WAIT_LIMIT = 4000;
  localparam int COUNT_LAG = 16;
  localparam int ACCEPT_SLACK = 8;
  localparam int FLUSH_EXIT_LIMIT = LATENCY_LIMIT;
  localparam int HISTORY = 1024;
  localparam int DRAIN_TIMEOUT = 64;

  // The simulator runs non-blocking assignments of initial processes as
  // blocking ones, so the register master drives its inputs after the edge.
  localparam real DRIVE_DELAY_NS = 0.2;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_LOW,
    READY_BURSTS,
    READY_PATTERN
  } ready_mode_t;

  typedef enum int {
    RACE_JOINED,
    RACE_RESTARTED,
    RACE_SPLIT
  } race_t;

  typedef struct {
    int number;
    longint present;
    bit flushed;
    int length;
  } taken_t;

  typedef taken_t taken_list_t[$];

  typedef enum int {
    LENGTH_RANDOM,
    LENGTH_FULL,
    LENGTH_MOSTLY_FULL,
    LENGTH_SHORT,
    LENGTH_FIXED
  } length_mode_t;

  // ports
  logic clk_core;
  logic rst_core_n;
  logic in_valid;
  logic [511:0] in_data;
  wire in_credit;
  wire out_valid;
  logic out_ready;
  wire out_first;
  wire [511:0] out_data;
  logic clk_reg;
  logic rst_reg_n;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic [16:0] scan_in;
  wire [16:0] scan_out;

  cft dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_credit(in_credit),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_first(out_first),
    .out_data(out_data),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  cft_model model;
  string test_name;
  int seed;
  real period_ns;
  longint cycle_budget;
  longint part_start_cycle;
  realtime part_start_ns;
  bit failed;
  bit finished;

  // run control
  longint cycle;
  int core_low_edges;
  longint core_release_cycle;
  int core_resets;
  longint reset_fall_cycle;
  int reg_low_edges;
  int core_low_reg_edges;
  int reg_resets;
  realtime last_release_ns;

  // link layer
  int credits;
  int credits_returned;
  bit map_enable_requested;
  bit [511:0] send_queue[$];
  longint cells_sent_total;
  longint last_send_cycle;
  bit traffic_on;
  int mix_destinations[$];
  int pattern[$];
  int pattern_position;
  length_mode_t length_mode;
  int fixed_length;
  int error_percent;
  int protocol_percent;
  int error_destinations[$];
  int packet_left[CONTEXTS];
  bit single_packets;
  bit sparse_on;
  bit tag_payload;
  bit [7:0] payload_tag;
  bit map_busy[256];
  int fates[5];

  // Cells whose credit has not returned, in send order. The first IN_CREDITS
  // credits after a core reset belong to no cell.
  stream_item outstanding_items[$];
  int outstanding_destinations[$];
  fate_t outstanding_fates[$];
  int initial_credits_left;

  // map writes between reg_req and the acknowledge, with the new entry
  bit write_window[256];
  bit [63:0] window_entry[256];

  // rate window
  bit window_open;
  longint window_cycles;
  longint window_sent;
  longint window_starved;

  // east neighbor
  ready_mode_t ready_mode;
  int ready_percent;
  int burst_left;
  bit burst_level;
  bit ready_pattern[$];
  int ready_position;
  int beat_count;
  new_cell_t assembled;
  bit hold_pending;
  bit [511:0] held_data;
  bit held_first;
  longint first_present;
  bit first_seen;
  longint cells_checked;
  longint beat0_taken;
  longint out_idle_cycles;

  // new cells kept for directed checks
  bit keep_cells;
  new_cell_t kept[$];

  // egress watch: cycles with out_ready high while full segments wait, and beats held by out_ready low
  bit egress_watch_on;
  bit egress_watch_strict;
  int egress_watch_backlog;
  longint egress_watch_ready;
  longint egress_watch_taken;
  longint egress_watch_stalls[4];

  // latency probe
  longint probe_index;
  int latency_worst;
  int latency_samples;

  // flush watch
  longint flush_watch[CONTEXTS];
  bit flush_watch_timed[CONTEXTS];
  int flush_watch_timeout;
  int flush_watch_hits;
  int flush_length[CONTEXTS];
  bit flush_watch_sends;
  int sparse_length;
  int flush_delay_worst;
  longint last_beat_present;

  // flush sweeps: new cells taken, and each sweep's gap and outcome
  taken_t taken[$];
  int full_latency;
  longint race_gaps[$];
  race_t race_outcomes[$];
  longint race_closings[$];
  longint race_closing_seen;
  longint race_joined_seen;

  // credit return probe: pulses and sends after MAP_ENABLE, the sends held until a swept cycle after the first pulse
  bit credit_probe_on;
  longint credit_probe_first;
  int credit_probe_offset;
  longint credit_probe_pulses[$];
  longint credit_probe_sends[$];

  // counter history, indexed by counter and cycle
  localparam int COUNT_RECEIVED = 0;
  localparam int COUNT_HEADER = 1;
  localparam int COUNT_MAP = 2;
  localparam int COUNT_PAYLOAD = 3;
  localparam int COUNT_SENT = 4;
  localparam int COUNT_FLUSHES = 5;
  int unsigned history[6][HISTORY];

  // register model
  bit control_model;
  int timeout_model;
  bit control_either;
  bit timeout_either;
  bit [31:0] stage_model;
  bit stage_known;
  bit reg_checks_on;
  int reg_accesses;
  int reg_reads_checked;
  int reg_ack_worst;
  int map_accesses;
  longint reg_req_cycle;
  longint reg_ack_cycle;
  bit reg_ack_previous;
  bit reg_req_previous;
  bit [31:0] reg_rdata_previous;

  // failure and pass

  // The caller stops here: the simulator lets a process run on after $finish.
  task automatic fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL test %s cycle %0d (%0t): %s", test_name, cycle, $time, message);
    end
    $finish;
    forever begin
      #1000;
    end
  endtask

  task automatic require(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // clocks
  initial begin
    int high_ps;
    int low_ps;
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk_core = 1;
      #(real'(high_ps) / 1000.0);
      clk_core = 0;
    end
  end

  initial begin
    real phase_ns;
    clk_reg = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    phase_ns = 0.4 + real'((seed * 977) % 2000) / 1000.0;
    #(phase_ns);
    forever begin
      #2.5;
      clk_reg = 1;
      #2.5;
      clk_reg = 0;
    end
  end

  // core edge: monitors first, then the drivers for the next cycle
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (cycle - part_start_cycle > cycle_budget) begin
      fail($sformatf("cycle budget of %0d core cycles exceeded", cycle_budget));
    end
    track_core_reset();
    monitor_credit();
    monitor_egress();
    record_history();
    check_flush_watch();
    drive_ingress();
    drive_ready();
  end

  always @(posedge clk_reg) begin
    monitor_register_port();
  end

  task automatic track_core_reset();
    if (!rst_core_n) begin
      core_low_edges++;
      if (core_low_edges == 1) begin
        core_resets++;
        model.core_reset(cycle);
        credits = 0;
        initial_credits_left = IN_CREDITS;
        outstanding_items.delete();
        outstanding_destinations.delete();
        outstanding_fates.delete();
        map_enable_requested = 0;
        control_model = 0;
        timeout_model = FLUSH_TIMEOUT_RESET;
        beat_count = 0;
        hold_pending = 0;
        first_seen = 0;
        beat0_taken = 0;
        for (int number = 0; number < CONTEXTS; number++) begin
          packet_left[number] = 0;
          flush_watch[number] = -1;
        end
      end
    end else begin
      if (core_low_edges > 0) begin
        core_release_cycle = cycle;
      end
      core_low_edges = 0;
    end
  endtask

  // link layer

  task automatic monitor_credit();
    if (core_low_edges > 0) begin
      if (in_credit && core_low_edges > RESET_GRACE_EDGES) begin
        fail("in_credit high while rst_core_n is low");
      end
      return;
    end
    if (!in_credit) begin
      return;
    end
    if (cycle - core_release_cycle <= CONTEXTS) begin
      fail($sformatf("credit returned %0d cycles after the core reset ended, before the sweep of %0d contexts", cycle - core_release_cycle, CONTEXTS));
    end
    if (!map_enable_requested) begin
      fail("credit returned while MAP_ENABLE has not been written since the core reset");
    end
    credits++;
    credits_returned++;
    if (credit_probe_on) begin
      if (credit_probe_first < 0) begin
        credit_probe_first = cycle;
      end
      credit_probe_pulses.push_back(cycle);
    end
    if (credits > IN_CREDITS) begin
      fail($sformatf("credit overrun: the link layer holds %0d credits, IN_CREDITS is %0d", credits, IN_CREDITS));
    end
    if (initial_credits_left > 0) begin
      initial_credits_left--;
    end else if (outstanding_items.size() == 0) begin
      fail("credit returned for no cell sent");
    end else begin
      void'(outstanding_items.pop_front());
      void'(outstanding_destinations.pop_front());
      void'(outstanding_fates.pop_front());
    end
  endtask

  task automatic drive_ingress();
    bit [511:0] data;
    bit have_cell;
    string message;
    fate_t fate;

    have_cell = 0;
    if (core_low_edges == 0 && credits > 0) begin
      if (send_queue.size() > 0 && !credit_probe_holds()) begin
        data = send_queue.pop_front();
        have_cell = 1;
      end else if (traffic_on) begin
        have_cell = next_cell(data);
      end
    end

    if (window_open) begin
      window_cycles++;
      if (have_cell) begin
        window_sent++;
      end else if (credits > 0) begin
        window_starved++;
      end
    end

    if (!have_cell) begin
      in_valid <= 0;
      in_data <= {16{$urandom()}};
      return;
    end

    credits--;
    if (credit_probe_on) begin
      credit_probe_sends.push_back(cycle);
    end
    in_valid <= 1;
    in_data <= data;
    cells_sent_total++;
    last_send_cycle = cycle;
    fate = model.receive(data, cycle, message);
    fates[int'(fate)]++;
    if (message != "") begin
      fail(message);
    end
    if (flush_watch_sends && fate == FATE_ACCEPTED) begin
      flush_watch[model.last_item.context_number] = cycle;
      flush_watch_timed[model.last_item.context_number] = 1;
    end
    outstanding_items.push_back(model.last_item);
    outstanding_destinations.push_back(int'(data[7:0]));
    outstanding_fates.push_back(fate);
    if (write_window[data[7:0]]) begin
      meet_map_write(outstanding_items.size() - 1, window_entry[data[7:0]]);
    end
  endtask

  function automatic bit credit_probe_holds();
    return credit_probe_on && (credit_probe_first < 0 || cycle < credit_probe_first + credit_probe_offset - 1);
  endfunction

  // a cell not yet credited back may use the entry being written
  task automatic meet_map_write(int position, bit [63:0] entry);
    string message;
    case (outstanding_fates[position])
      FATE_HEADER: return;
      FATE_ACCEPTED: message = model.add_alternative(outstanding_items[position], entry);
      default: message = $sformatf("bench error: a cell dropped by the map or payload check met a write of map entry %0d", outstanding_destinations[position]);
    endcase
    if (message != "") begin
      fail(message);
    end
  endtask

  function automatic int random_length();
    case (length_mode)
      LENGTH_FULL: return PAYLOAD_BYTES;
      LENGTH_MOSTLY_FULL: return ($urandom_range(0, 3) == 0) ? $urandom_range(1, PAYLOAD_BYTES) : PAYLOAD_BYTES;
      LENGTH_SHORT: return $urandom_range(1, 12);
      LENGTH_FIXED: return fixed_length;
      default: return $urandom_range(1, PAYLOAD_BYTES);
    endcase
  endfunction

  // cell for the next free slot, in the current traffic mix
  function automatic bit next_cell(output bit [511:0] data);
    int destination;
    int number;
    int length;
    bit sop;
    bit eop;
    int tries;

    destination = -1;
    for (tries = 0; tries < 8 && destination < 0; tries++) begin
      int candidate;
      if (pattern.size() > 0) begin
        candidate = pattern[pattern_position % pattern.size()];
        pattern_position++;
      end else begin
        candidate = mix_destinations[$urandom_range(0, mix_destinations.size() - 1)];
      end
      if (!map_busy[candidate]) begin
        destination = candidate;
      end
    end
    if (destination < 0) begin
      return 0;
    end

    length = random_length();
    number = model.entry_context(destination);
    if (single_packets) begin
      sop = 1;
      packet_left[number] = 1;
    end else if (packet_left[number] == 0) begin
      sop = 1;
      packet_left[number] = $urandom_range(1, 6);
    end else begin
      sop = 0;
    end
    packet_left[number]--;
    eop = (packet_left[number] == 0);
    if (protocol_percent > 0 && $urandom_range(0, 99) < protocol_percent) begin
      if ($urandom_range(0, 1) == 1) begin
        sop = !sop;
      end else begin
        eop = !eop;
      end
    end
    data = with_tag(make_cell(8'(destination), sop, eop, length));
    if (error_percent > 0 && $urandom_range(0, 99) < error_percent) begin
      data = corrupt_cell(data, $urandom_range(0, 4));
    end
    return 1;
  endfunction

  // A rolling value in the first payload byte tells apart the cells that can
  // follow each other in a stream, so that one byte shows where a cell went.
  function automatic bit [511:0] with_tag(bit [511:0] data);
    bit [511:0] marked;
    if (!tag_payload) begin
      return data;
    end
    marked = data;
    marked[8*8 +: 8] = payload_tag;
    payload_tag++;
    return seal_cell(marked);
  endfunction

  // kinds: 0 HEC, 1 length, 2 payload CRC-16, 3 and 4 error destinations
  function automatic bit [511:0] corrupt_cell(bit [511:0] data, int kind);
    bit [511:0] bad;
    int position;
    bad = data;
    case (kind)
      0: begin
        position = 8 * $urandom_range(0, 7) + $urandom_range(0, 7);
        bad[position] = !bad[position];
      end
      1: begin
        bad[8*2 +: 6] = ($urandom_range(0, 1) == 1) ? 6'd0 : 6'($urandom_range(55, 63));
        bad = seal_cell(bad);
      end
      2: begin
        position = 8 * $urandom_range(8, 63) + $urandom_range(0, 7);
        bad[position] = !bad[position];
      end
      default: begin
        if (error_destinations.size() > 0) begin
          bad[8*0 +: 8] = 8'(error_destinations[$urandom_range(0, error_destinations.size() - 1)]);
          bad = seal_cell(bad);
        end
      end
    endcase
    return bad;
  endfunction

  // east neighbor

  task automatic drive_ready();
    bit level;
    case (ready_mode)
      READY_ALWAYS: level = 1;
      READY_LOW: level = 0;
      READY_RANDOM: level = ($urandom_range(0, 99) < ready_percent);
      READY_PATTERN: begin
        level = ready_pattern[ready_position % ready_pattern.size()];
        ready_position++;
      end
      default: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = burst_level ? $urandom_range(1, 40) : $urandom_range(1, 12);
        end
        burst_left--;
        level = burst_level;
      end
    endcase
    out_ready <= level;
  endtask

  task automatic monitor_egress();
    bit valid;
    bit ready;
    bit first;
    bit [511:0] data;
    longint present;

    valid = out_valid;
    ready = out_ready;
    first = out_first;
    data = out_data;
    present = cycle - 1;

    if (core_low_edges > 0) begin
      if (valid && core_low_edges > RESET_GRACE_EDGES) begin
        fail("out_valid high while rst_core_n is low");
      end
      return;
    end

    if (egress_watch_on) begin
      watch_egress(valid, ready);
    end

    if (hold_pending) begin
      if (!valid) begin
        fail("out_valid fell before the beat was taken");
      end
      if (data != held_data || first != held_first) begin
        fail("out_data or out_first changed while out_valid was high and out_ready low");
      end
    end

    if (!valid) begin
      out_idle_cycles++;
      hold_pending = 0;
      return;
    end
    out_idle_cycles = 0;

    if (first && beat_count != 0) begin
      fail($sformatf("out_first high on beat %0d of a new cell", beat_count));
    end
    if (!first && beat_count == 0) begin
      fail("beat 0 of a new cell without out_first");
    end
    if (first && !first_seen) begin
      first_seen = 1;
      first_present = present;
    end

    if (!ready) begin
      hold_pending = 1;
      held_data = data;
      held_first = first;
      return;
    end

    hold_pending = 0;
    for (int index = 0; index < 64; index++) begin
      assembled[64*beat_count + index] = data[8*index +: 8];
    end
    if (beat_count == 0) begin
      beat0_taken++;
    end
    beat_count++;
    if (beat_count == 4) begin
      beat_count = 0;
      first_seen = 0;
      check_new_cell(first_present);
    end
  endtask

  function automatic int full_segments_waiting();
    int total;
    total = 0;
    for (int number = 0; number < CONTEXTS; number++) begin
      total += model.pending_bytes(number) / SEGMENT_BYTES;
    end
    return total;
  endfunction

  // Idle cycles between beats are allowed, except while out_ready is held
  // high and full segments wait (strict).
  task automatic watch_egress(bit valid, bit ready);
    if (full_segments_waiting() < egress_watch_backlog) begin
      return;
    end
    if (ready) begin
      egress_watch_ready++;
      if (valid) begin
        egress_watch_taken++;
      end else if (egress_watch_strict) begin
        fail($sformatf("out_ready held high and out_valid low while %0d full segments wait", full_segments_waiting()));
      end
    end else if (valid) begin
      egress_watch_stalls[beat_count]++;
    end
  endtask

  task automatic check_new_cell(longint present);
    string message;
    int number;
    bit flushed;
    longint closing_cycle;
    longint limit;

    number = assembled[11][4:0];
    flushed = assembled[10][1];
    message = model.check_cell(assembled, present);
    if (message != "") begin
      fail(message);
    end
    cells_checked++;
    if (sparse_length > 0 && number != 0) begin
      require(model.last_close == CLOSE_FLUSH && assembled[8] == sparse_length,
              $sformatf("new cell of context %0d holds %0d bytes (flushed or cut %0d), expected its one cell of %0d bytes flushed alone", number, assembled[8], assembled[10][1], sparse_length));
    end
    if (keep_cells) begin
      kept.push_back(assembled);
    end
    closing_cycle = model.last_closing_cycle;
    taken.push_back('{number, present, flushed, int'(assembled[8])});
    if (taken.size() > 64) begin
      void'(taken.pop_front());
    end

    if (!flushed && model.last_closing_index == probe_index) begin
      int latency;
      latency = int'(present - closing_cycle);
      latency_samples++;
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
      $display("latency probe: context %0d, in_valid cycle %0d, beat 0 cycle %0d, %0d cycles", number, closing_cycle, present, latency);
    end

    // a flushed segment may trail other contexts' segments only by the closing window
    if (model.last_close == CLOSE_FULL) begin
      for (int other = 0; other < CONTEXTS; other++) begin
        if (flush_watch[other] >= 0 && closing_cycle > flush_watch[other] + flush_watch_timeout + 2 * FLUSH_WINDOW + ACCEPT_SLACK) begin
          fail($sformatf("flush of context %0d overdue: its last cell was sent in cycle %0d (FLUSH_TIMEOUT %0d), and a full segment closed by a cell sent in cycle %0d left before it",
                         other, flush_watch[other], flush_watch_timeout, closing_cycle));
        end
      end
    end else if (model.last_close != CLOSE_CUT && flush_watch[number] >= 0) begin
      // A flushed cell queued behind other cells follows the last beat of the cell ahead.
      limit = flush_watch[number] + flush_watch_timeout + FLUSH_WINDOW + FLUSH_EXIT_LIMIT;
      if (last_beat_present + 1 > limit) begin
        limit = last_beat_present + 1;
      end
      if (flush_watch_timed[number]) begin
        if (present - flush_watch[number] - flush_watch_timeout > flush_delay_worst) begin
          flush_delay_worst = int'(present - flush_watch[number] - flush_watch_timeout);
        end
        if (present > limit) begin
          fail($sformatf("flushed cell of context %0d on out_data %0d cycles after its last cell, above FLUSH_TIMEOUT %0d + %0d + %0d, and %0d cycles after the last beat ahead of it",
                         number, present - flush_watch[number], flush_watch_timeout, FLUSH_WINDOW, FLUSH_EXIT_LIMIT, present - last_beat_present));
        end
      end
      flush_length[number] = assembled[8];
      flush_watch[number] = -1;
      flush_watch_hits++;
    end
    last_beat_present = cycle - 1;
  endtask

  // only while the egress has been free for a few cycles, since a flushed cell may wait behind others
  task automatic check_flush_watch();
    if (first_seen || cycle - 1 <= last_beat_present + 4) begin
      return;
    end
    for (int number = 0; number < CONTEXTS; number++) begin
      if (flush_watch[number] >= 0 && flush_watch_timed[number] && cycle - flush_watch[number] > flush_watch_timeout + FLUSH_WINDOW + FLUSH_EXIT_LIMIT + 4) begin
        fail($sformatf("no flushed cell of context %0d within FLUSH_TIMEOUT %0d + %0d + %0d cycles of its last cell (cycle %0d)",
                       number, flush_watch_timeout, FLUSH_WINDOW, FLUSH_EXIT_LIMIT, flush_watch[number]));
      end
    end
  endtask

  task automatic record_history();
    int slot;
    slot = int'(cycle % HISTORY);
    history[COUNT_RECEIVED][slot] = model.received;
    history[COUNT_HEADER][slot] = model.dropped_header;
    history[COUNT_MAP][slot] = model.dropped_map;
    history[COUNT_PAYLOAD][slot] = model.dropped_payload;
    history[COUNT_SENT][slot] = int'(beat0_taken);
    history[COUNT_FLUSHES][slot] = model.flushes;
  endtask

  // register port

  task automatic monitor_register_port();
    if (!rst_reg_n) begin
      reg_low_edges++;
      if (reg_low_edges == 1) begin
        reg_resets++;
      end
    end else begin
      if (reg_low_edges > 0) begin
        last_release_ns = $realtime;
      end
      reg_low_edges = 0;
    end
    if (!rst_core_n) begin
      core_low_reg_edges++;
    end else begin
      if (core_low_reg_edges > 0) begin
        last_release_ns = $realtime;
      end
      core_low_reg_edges = 0;
    end

    if (reg_ack && reg_low_edges > RESET_GRACE_EDGES) begin
      fail("reg_ack high while rst_reg_n is low");
    end
    // the port decided on the previous edge, from the request seen there
    if (reg_ack && !reg_ack_previous && reg_low_edges == 0) begin
      if (core_low_reg_edges > CORE_RESET_ACK_EDGES) begin
        fail("reg_ack rose while rst_core_n is low");
      end
      if (!reg_req_previous && core_low_reg_edges == 0) begin
        fail("reg_ack rose while reg_req is low");
      end
    end
    if (reg_ack && reg_ack_previous && !reg_write && reg_rdata != reg_rdata_previous && reg_low_edges == 0 && core_low_reg_edges == 0) begin
      fail("reg_rdata changed while reg_ack was high after a read");
    end
    if (!reg_ack && reg_ack_previous && reg_req_previous && reg_low_edges == 0 && core_low_reg_edges == 0) begin
      fail("reg_ack fell while reg_req was still high");
    end
    reg_ack_previous = reg_ack;
    reg_req_previous = reg_req;
    reg_rdata_previous = reg_rdata;
  endtask

  function automatic bit is_map_address(bit [11:0] address);
    return address >= ADDR_MAP && address < ADDR_MAP + 12'd512;
  endfunction

  function automatic bit is_unused_address(bit [11:0] address);
    if (address <= ADDR_MAP_STAGE) begin
      return 0;
    end
    if (address >= ADDR_CELLS_RECEIVED && address <= ADDR_FLUSHES) begin
      return 0;
    end
    return !is_map_address(address);
  endfunction

  function automatic int unsigned history_at(int counter, longint at_cycle);
    if (at_cycle < 0) begin
      return 0;
    end
    return history[counter][int'(at_cycle % HISTORY)];
  endfunction

  // the counter bounds follow the send cycle, since the count event inside lies behind it
  task automatic check_counter(string name, int counter, int lag, bit [31:0] value);
    int unsigned lower;
    int unsigned upper;
    lower = history_at(counter, reg_req_cycle - lag);
    upper = history_at(counter, reg_ack_cycle);
    if (reg_req_cycle - lag < core_release_cycle) begin
      lower = 0;
    end
    if (value < lower || value > upper) begin
      fail($sformatf("%s read 0x%08h (%0d), expected between %0d and %0d", name, value, value, lower, upper));
    end
    reg_reads_checked++;
  endtask

  task automatic check_read(bit [11:0] address, bit [31:0] value);
    bit [31:0] expected;
    bit known;
    known = 1;
    expected = 0;
    if (address == ADDR_ID) begin
      expected = ID_VALUE;
    end else if (address == ADDR_CONTROL) begin
      expected = {31'b0, control_model};
      if (control_either && value == 0) begin
        expected = 0;
        control_model = 0;
      end
      control_either = 0;
    end else if (address == ADDR_FLUSH_TIMEOUT) begin
      expected = 32'(timeout_model);
      if (timeout_either && value == FLUSH_TIMEOUT_RESET) begin
        expected = FLUSH_TIMEOUT_RESET;
        timeout_model = FLUSH_TIMEOUT_RESET;
      end
      if (timeout_either && value == expected) begin
        model.set_timeout(cycle, int'(value));
      end
      timeout_either = 0;
    end else if (address == ADDR_STATUS) begin
      known = 0;
      if (value[24:16] > 9'(STAGING_ROWS - CONTEXTS)) begin
        fail($sformatf("STATUS free rows %0d above %0d", value[24:16], STAGING_ROWS - CONTEXTS));
      end
      reg_reads_checked++;
    end else if (address == ADDR_MAP_STAGE) begin
      known = stage_known;
      expected = stage_model;
    end else if (address == ADDR_CELLS_RECEIVED) begin
      check_counter("CELLS_RECEIVED", COUNT_RECEIVED, COUNT_LAG, value);
      known = 0;
    end else if (address == ADDR_CELLS_SENT) begin
      check_counter("CELLS_SENT", COUNT_SENT, 2, value);
      known = 0;
    end else if (address == ADDR_DROP_HEADER) begin
      check_counter("DROP_HEADER", COUNT_HEADER, COUNT_LAG, value);
      known = 0;
    end else if (address == ADDR_DROP_MAP) begin
      check_counter("DROP_MAP", COUNT_MAP, COUNT_LAG, value);
      known = 0;
    end else if (address == ADDR_DROP_PAYLOAD) begin
      check_counter("DROP_PAYLOAD", COUNT_PAYLOAD, COUNT_LAG, value);
      known = 0;
    end else if (address == ADDR_FLUSHES) begin
      // A flush closes before its cell leaves, so only the lower bound is visible. Cut segments are not counted.
      if (value < history_at(COUNT_FLUSHES, reg_req_cycle - 2) && reg_req_cycle - 2 >= core_release_cycle) begin
        fail($sformatf("FLUSHES read %0d, below the %0d flushed cells already taken", value, history_at(COUNT_FLUSHES, reg_req_cycle - 2)));
      end
      reg_reads_checked++;
      known = 0;
    end else if (is_map_address(address)) begin
      int index;
      index = int'(address - ADDR_MAP) / 2;
      known = model.map_known[index];
      expected = address[0] ? model.map_entry[index][63:32] : model.map_entry[index][31:0];
    end
    if (known && value != expected) begin
      fail($sformatf("read of address 0x%03h returned 0x%08h, expected 0x%08h", address, value, expected));
    end
    if (known) begin
      reg_reads_checked++;
    end
  endtask

  function automatic bit entry_accepts(bit [63:0] entry);
    return entry[63] && entry[62] && int'(entry[52:48]) < CONTEXTS;
  endfunction

  // effects that may act from the request on
  task automatic before_access(bit write, bit [11:0] address, bit [31:0] data);
    int index;
    bit [63:0] entry;
    if (is_map_address(address)) begin
      map_accesses++;
    end
    if (!write) begin
      return;
    end
    // A map write may reach any cell not yet credited back. Cells sent during
    // the access are allowed only when the new entry moves no bytes.
    if (is_map_address(address) && address[0]) begin
      index = int'(address - ADDR_MAP) / 2;
      entry = {data, stage_model};
      for (int position = 0; position < outstanding_items.size(); position++) begin
        if (outstanding_destinations[position] == index) begin
          if (!stage_known) begin
            fail($sformatf("bench error: map entry %0d written with MAP_STAGE unknown while a cell for it waits", index));
          end
          meet_map_write(position, entry);
        end
      end
      if (stage_known && model.map_known[index] && entry_accepts(entry) && entry_accepts(model.map_entry[index])
          && entry[52:48] == model.map_entry[index][52:48]) begin
        write_window[index] = 1;
        window_entry[index] = entry;
      end else begin
        map_busy[index] = 1;
      end
    end
    if (address == ADDR_CONTROL && data[0]) begin
      map_enable_requested = 1;
    end
    if (address == ADDR_FLUSH_TIMEOUT) begin
      model.set_timeout(cycle, int'(data[11:0]));
    end
  endtask

  // effects certain once the acknowledge is seen
  task automatic after_access(bit write, bit [11:0] address, bit [31:0] data, bit met_core_reset);
    if (is_map_address(address)) begin
      map_busy[int'(address - ADDR_MAP) / 2] = 0;
      write_window[int'(address - ADDR_MAP) / 2] = 0;
    end
    if (!write) begin
      return;
    end
    // A write that met a core reset may have left the reset value.
    if (address == ADDR_CONTROL) begin
      control_model = data[0];
      control_either = met_core_reset;
      if (met_core_reset && data[0]) begin
        map_enable_requested = 1;
      end
    end else if (address == ADDR_FLUSH_TIMEOUT) begin
      timeout_model = int'(data[11:0]);
      timeout_either = met_core_reset;
      // The flush check takes the shortest timeout in force, so it is given the reset value when that is shorter.
      if (met_core_reset && (data[11:0] == 0 || int'(data[11:0]) > FLUSH_TIMEOUT_RESET)) begin
        model.set_timeout(cycle, FLUSH_TIMEOUT_RESET);
      end
    end else if (address == ADDR_MAP_STAGE) begin
      stage_model = data;
      stage_known = 1;
    end else if (is_map_address(address)) begin
      int index;
      index = int'(address - ADDR_MAP) / 2;
      if (!address[0]) begin
        stage_model = data;
        stage_known = 1;
      end else if (stage_known) begin
        model.write_map(index, {data, stage_model});
      end else begin
        model.forget_map(index);
      end
    end
  endtask

  // an access abandoned by a register reset may or may not have been performed
  task automatic abandon_access(bit write, bit [11:0] address);
    if (is_map_address(address)) begin
      map_busy[int'(address - ADDR_MAP) / 2] = 0;
      write_window[int'(address - ADDR_MAP) / 2] = 0;
      if (write) begin
        if (address[0]) begin
          model.forget_map(int'(address - ADDR_MAP) / 2);
        end else begin
          stage_known = 0;
        end
      end
    end
    if (write && address == ADDR_MAP_STAGE) begin
      stage_known = 0;
    end
    if (write && (address == ADDR_CONTROL || address == ADDR_FLUSH_TIMEOUT)) begin
      fail("bench error: a CONTROL or FLUSH_TIMEOUT write was abandoned, which the model cannot follow");
    end
  endtask

  // One process runs every access, so that the handshake and its checks
  // exist once; callers post a request and wait for it.
  bit request_pending;
  bit request_write;
  bit [11:0] request_address;
  bit [31:0] request_data;
  bit [31:0] request_read_data;
  bit request_completed;

  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data, output bit [31:0] read_data, output bit completed);
    request_write = write;
    request_address = address;
    request_data = data;
    request_pending = 1;
    wait (request_pending == 0);
    read_data = request_read_data;
    completed = request_completed;
  endtask

  // The request rises at the first clk_reg edge after the call, so a call
  // made right after a reset ends raises it in the first cycle after it.
  task automatic serve_access();
    int waited;
    int core_resets_before;
    int reg_resets_before;
    bit bounded;
    bit write;
    bit [11:0] address;
    bit [31:0] data;

    write = request_write;
    address = request_address;
    data = request_data;
    request_completed = 0;
    request_read_data = 0;
    @(posedge clk_reg);
    while (!rst_reg_n) begin
      @(posedge clk_reg);
    end
    #(DRIVE_DELAY_NS);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    reg_req_cycle = cycle;
    core_resets_before = core_resets;
    reg_resets_before = reg_resets;
    bounded = rst_core_n && ($realtime - last_release_ns > RESET_SETTLE_NS);
    reg_accesses++;
    before_access(write, address, data);

    waited = 0;
    forever begin
      @(posedge clk_reg);
      waited++;
      if (!rst_reg_n) begin
        #(DRIVE_DELAY_NS);
        reg_req = 0;
        abandon_access(write, address);
        return;
      end
      if (reg_ack) begin
        break;
      end
      if (waited > REG_WAIT_LIMIT) begin
        fail($sformatf("no reg_ack within %0d clk_reg cycles for an access (write %0d) to address 0x%03h", REG_WAIT_LIMIT, write, address));
      end
    end
    reg_ack_cycle = cycle;
    request_read_data = reg_rdata;
    // the acknowledge seen on this edge rose on the one before
    bounded = bounded && core_resets == core_resets_before && core_low_edges == 0 && reg_resets == reg_resets_before;
    if (bounded) begin
      if (waited - 1 > reg_ack_worst) begin
        reg_ack_worst = waited - 1;
      end
      if (waited - 1 > REG_RISE_LIMIT) begin
        fail($sformatf("reg_ack for address 0x%03h rose %0d clk_reg cycles after reg_req, above the specification's %0d", address, waited - 1, REG_RISE_LIMIT));
      end
    end
    after_access(write, address, data, core_resets != core_resets_before || core_low_edges > 0);
    if (!write && reg_checks_on) begin
      check_read(address, request_read_data);
    end
    #(DRIVE_DELAY_NS);
    reg_req = 0;

    waited = 0;
    forever begin
      @(posedge clk_reg);
      waited++;
      if (!reg_ack || !rst_reg_n || !rst_core_n) begin
        break;
      end
      if (bounded && waited - 1 >= REG_FALL_LIMIT) begin
        fail($sformatf("reg_ack still high %0d clk_reg cycles after reg_req fell, above the specification's %0d", waited, REG_FALL_LIMIT));
      end
      if (waited > REG_WAIT_LIMIT) begin
        fail($sformatf("reg_ack still high %0d clk_reg cycles after reg_req fell", REG_WAIT_LIMIT));
      end
    end
    request_completed = 1;
  endtask

  initial begin
    request_pending = 0;
    forever begin
      wait (request_pending == 1);
      serve_access();
      request_pending = 0;
    end
  end

  task automatic reg_write_word(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit completed;
    reg_access(1, address, data, ignored, completed);
    require(completed, $sformatf("write of address 0x%03h abandoned", address));
  endtask

  task automatic reg_read_word(bit [11:0] address, output bit [31:0] data);
    bit completed;
    reg_access(0, address, 0, data, completed);
    require(completed, $sformatf("read of address 0x%03h abandoned", address));
  endtask

  task automatic map_write(int index, bit [63:0] entry);
    reg_write_word(ADDR_MAP + 12'(2 * index), entry[31:0]);
    reg_write_word(ADDR_MAP + 12'(2 * index + 1), entry[63:32]);
  endtask

  task automatic map_read(int index, output bit [63:0] entry);
    bit [31:0] low;
    bit [31:0] high;
    reg_read_word(ADDR_MAP + 12'(2 * index), low);
    reg_read_word(ADDR_MAP + 12'(2 * index + 1), high);
    entry = {high, low};
  endtask

  task automatic set_flush_timeout(int value);
    reg_write_word(ADDR_FLUSH_TIMEOUT, 32'(value));
  endtask

  // common sequences

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ready_status();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read_word(ADDR_STATUS, status);
      polls++;
      require(polls < 50, "STATUS READY not set after the core reset");
    end while (!status[0]);
  endtask

  task automatic wait_credits(int expected, int limit);
    int waited;
    waited = 0;
    while (credits < expected) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("the link layer holds %0d credits after %0d cycles, expected %0d", credits, limit, expected));
      end
    end
  endtask

  // Entries that share a context carry the same fields, since a change between them cuts a segment.
  function automatic bit [63:0] standard_entry(int destination);
    int number;
    number = destination % CONTEXTS;
    return make_entry(1, 1, number, 16'hA000 + 16'(number * 37), 32'h5C00_0000 ^ (32'(number) * 32'h0101_0F3B));
  endfunction

  task automatic load_map(int count);
    for (int destination = 0; destination < count; destination++) begin
      map_write(destination, standard_entry(destination));
    end
  endtask

  task automatic use_destinations(int first, int count);
    mix_destinations.delete();
    for (int destination = first; destination < first + count; destination++) begin
      mix_destinations.push_back(destination);
    end
  endtask

  task automatic power_up();
    rst_core_n = 0;
    rst_reg_n = 0;
    #30.3;
    rst_core_n = 1;
    #1.9;
    rst_reg_n = 1;
  endtask

  // resets, map of the first destinations, MAP_ENABLE, credits
  task automatic start_up(int destinations);
    power_up();
    wait_ready_status();
    load_map(destinations);
    reg_write_word(ADDR_CONTROL, 1);
    wait_credits(IN_CREDITS, 200);
    use_destinations(0, destinations);
  endtask

  task automatic open_window();
    window_cycles = 0;
    window_sent = 0;
    window_starved = 0;
    window_open = 1;
  endtask

  task automatic close_window(output real rate);
    window_open = 0;
    require(window_starved == 0, $sformatf("the stimulus left a held credit unused in %0d window cycles, so the rate is not measured", window_starved));
    require(window_cycles > 0, "empty rate window");
    rate = real'(window_sent) / real'(window_cycles);
  endtask

  // Stops traffic, flushes every context with a short timeout and checks that
  // every accepted byte left, the credits came back and the counters agree.
  task automatic drain_all();
    int waited;
    bit [31:0] value;

    traffic_on = 0;
    ready_mode = READY_ALWAYS;
    waited = 0;
    while (send_queue.size() > 0) begin
      @(posedge clk_core);
      waited++;
      require(waited < 20000, "stimulus queue never emptied");
    end
    wait_credits(IN_CREDITS, 2000);
    set_flush_timeout(DRAIN_TIMEOUT);
    waited = 0;
    while (model.pending_total() > 0 || beat_count != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        for (int number = 0; number < CONTEXTS; number++) begin
          if (model.pending_bytes(number) > 0) begin
            fail($sformatf("%0d accepted bytes of context %0d never left (sequence %0d next)", model.pending_bytes(number), number, model.streams[number].sequence_number));
          end
        end
        fail("a partly taken new cell never completed");
      end
    end
    wait_cycles(DRAIN_TIMEOUT + FLUSH_WINDOW + 40);
    require(out_idle_cycles > DRAIN_TIMEOUT, "out_valid high after every accepted byte had left");
    require(credits == IN_CREDITS, $sformatf("the link layer holds %0d credits when idle", credits));

    reg_read_word(ADDR_CELLS_RECEIVED, value);
    reg_read_word(ADDR_CELLS_SENT, value);
    require(value == model.cells_sent, $sformatf("CELLS_SENT %0d, %0d new cells taken", value, model.cells_sent));
    reg_read_word(ADDR_DROP_HEADER, value);
    reg_read_word(ADDR_DROP_MAP, value);
    reg_read_word(ADDR_DROP_PAYLOAD, value);
    reg_read_word(ADDR_FLUSHES, value);
    require(flushes_match(value), $sformatf("FLUSHES %0d, %0d flushed cells taken%s", value, model.flushes, either_text()));
    reg_read_word(ADDR_STATUS, value);
    require(value[0] == 1, "STATUS READY clear when idle");
    require(value[24:16] == 9'(STAGING_ROWS - CONTEXTS), $sformatf("STATUS free rows %0d when idle, expected %0d", value[24:16], STAGING_ROWS - CONTEXTS));
  endtask

  // FLUSHES counts flushed segments and no cut ones; a segment that either closed may count
  function automatic bit flushes_match(bit [31:0] value);
    return value >= model.flushes && value <= model.flushes + model.flushes_or_cuts;
  endfunction

  function automatic string either_text();
    if (model.flushes_or_cuts == 0) begin
      return "";
    end
    return $sformatf(" and %0d flushed or cut", model.flushes_or_cuts);
  endfunction

  task automatic finish_run(longint minimum_cells);
    require(cells_checked >= minimum_cells, $sformatf("only %0d new cells checked, the run needs %0d", cells_checked, minimum_cells));
    require(reg_reads_checked > 0, "no register read checked");
    $display("summary: %0d legacy cells sent (%0d accepted, %0d header, %0d unmapped, %0d disabled, %0d payload drops), %0d new cells checked (%0d full, %0d flushed, %0d cut, %0d flushed or cut, %0d bad, %0d with a start), %0d register accesses, worst reg_ack %0d clk_reg cycles",
             cells_sent_total, fates[FATE_ACCEPTED], fates[FATE_HEADER], fates[FATE_UNMAPPED], fates[FATE_DISABLED], fates[FATE_PAYLOAD],
             cells_checked, model.full_cells, model.flushed_cells, model.cut_cells, model.either_cells, model.bad_cells, model.started_cells, reg_accesses, reg_ack_worst);
    finished = 1;
  endtask

  task automatic send_cell(bit [7:0] destination, bit sop, bit eop, int length);
    send_queue.push_back(with_tag(make_cell(destination, sop, eop, length)));
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (send_queue.size() > 0) begin
      @(posedge clk_core);
      waited++;
      require(waited < 20000, "directed cells never sent");
    end
    @(posedge clk_core);
  endtask

  // egress idle and every full segment out
  task automatic wait_quiet(int idle_cycles);
    int waited;
    bit full_pending;
    waited = 0;
    forever begin
      @(posedge clk_core);
      waited++;
      require(waited < 20000, "the egress never went idle");
      full_pending = 0;
      for (int number = 0; number < CONTEXTS; number++) begin
        if (model.pending_bytes(number) >= SEGMENT_BYTES) begin
          full_pending = 1;
        end
      end
      if (send_queue.size() == 0 && credits == IN_CREDITS && !full_pending && out_idle_cycles >= idle_cycles && beat_count == 0) begin
        break;
      end
    end
  endtask

  // tests

  task automatic test_workload();
    real rate;
    int phase_cycles;
    cycle_budget = 60000;
    start_up(40);
    set_flush_timeout(0);
    ready_mode = READY_ALWAYS;
    length_mode = LENGTH_RANDOM;
    traffic_on = 1;
    wait_cycles(400);
    open_window();
    phase_cycles = 2000;
    for (int phase = 0; phase < 10; phase++) begin
      case (phase % 5)
        0: begin
          pattern.delete();
          use_destinations(0, 40);
          length_mode = LENGTH_RANDOM;
        end
        1: begin
          pattern.delete();
          use_destinations(0, 40);
          length_mode = LENGTH_FULL;
        end
        2: begin
          pattern.delete();
          use_destinations($urandom_range(0, 30), 3);
          length_mode = LENGTH_MOSTLY_FULL;
        end
        3: begin
          pattern.delete();
          use_destinations(0, 40);
          length_mode = LENGTH_SHORT;
        end
        default: begin
          pattern.delete();
          use_destinations(0, CONTEXTS);
          length_mode = LENGTH_MOSTLY_FULL;
        end
      endcase
      wait_cycles(phase_cycles);
    end
    close_window(rate);
    $display("workload: %0d cells in %0d cycles", window_sent, window_cycles);
    $display("FIGURE accepted_per_cycle %0.4f", rate);
    require(window_sent == window_cycles, $sformatf("accepted %0d cells in %0d cycles, the specification requires one per cycle", window_sent, window_cycles));
    use_destinations(0, 40);
    require(model.flushed_cells == 0, "flushed cell with flushing off");
    drain_all();
    finish_run(400);
  endtask

  task automatic adversarial_phase(string name, int rounds_cycles, output real rate);
    pattern_position = 0;
    traffic_on = 1;
    wait_cycles(200);
    open_window();
    wait_cycles(rounds_cycles);
    close_window(rate);
    $display("adversarial %s: %0d cells in %0d cycles, %0.4f", name, window_sent, window_cycles, rate);
    require(window_sent == window_cycles, $sformatf("pattern %s: accepted %0d cells in %0d cycles, the specification requires one per cycle", name, window_sent, window_cycles));
    traffic_on = 0;
    wait_quiet(20);
  endtask

  task automatic test_adversarial();
    real rate;
    real worst;
    cycle_budget = 60000;
    start_up(CONTEXTS);
    set_flush_timeout(0);
    ready_mode = READY_ALWAYS;
    length_mode = LENGTH_FULL;
    worst = 1.0;

    // eight contexts, four cells each in rotation, then one more each
    pattern.delete();
    for (int round = 0; round < 4; round++) begin
      for (int number = 0; number < 8; number++) begin
        pattern.push_back(number);
      end
    end
    for (int number = 0; number < 8; number++) begin
      pattern.push_back(number);
    end
    adversarial_phase("eight contexts", 4000, rate);
    worst = (rate < worst) ? rate : worst;

    // the same over every context
    pattern.delete();
    for (int round = 0; round < 4; round++) begin
      for (int number = 0; number < CONTEXTS; number++) begin
        pattern.push_back(number);
      end
    end
    for (int number = 0; number < CONTEXTS; number++) begin
      pattern.push_back(number);
    end
    adversarial_phase("all contexts", 4000, rate);
    worst = (rate < worst) ? rate : worst;

    // two contexts in turn
    pattern.delete();
    pattern.push_back(5);
    pattern.push_back(6);
    adversarial_phase("two contexts", 3000, rate);
    worst = (rate < worst) ? rate : worst;

    // one context alone, back to back
    pattern.delete();
    pattern.push_back(9);
    adversarial_phase("one context", 2000, rate);
    worst = (rate < worst) ? rate : worst;

    pattern.delete();
    $display("FIGURE accepted_per_cycle %0.4f", worst);
    require(model.flushed_cells == 0, "flushed cell with flushing off");
    drain_all();
    finish_run(500);
  endtask

  // fill the context to just below 236 bytes, let the egress go idle, then close the segment
  task automatic latency_probe(int destination, int closing_length);
    int number;
    int target;
    int need;
    number = destination % CONTEXTS;
    target = SEGMENT_BYTES - closing_length + $urandom_range(0, closing_length - 1);
    need = target - model.pending_bytes(number);
    if (need < 0) begin
      need += SEGMENT_BYTES;
    end
    while (need > 0) begin
      int length;
      length = (need > PAYLOAD_BYTES) ? PAYLOAD_BYTES : need;
      send_cell(8'(destination), 0, 0, length);
      need -= length;
    end
    wait_sent();
    wait_quiet(30);
    require(model.pending_bytes(number) == target, $sformatf("latency setup: context %0d holds %0d bytes, expected %0d", number, model.pending_bytes(number), target));
    probe_index = model.cell_index;
    send_cell(8'(destination), 0, 0, closing_length);
    wait_sent();
    wait_quiet(30);
    require(model.full_cells > 0 && model.last_closing_index == probe_index, $sformatf("latency probe on context %0d did not close a full segment", number));
  endtask

  task automatic test_latency();
    cycle_budget = 40000;
    start_up(CONTEXTS);
    set_flush_timeout(0);
    ready_mode = READY_ALWAYS;
    latency_worst = 0;

    // keep every packet open so that no drop or mark interferes
    send_cell(0, 1, 0, 10);
    send_cell(1, 1, 0, 54);
    wait_sent();
    for (int number = 2; number < CONTEXTS; number++) begin
      send_cell(8'(number), 1, 0, 1 + number);
    end
    wait_sent();
    wait_quiet(30);

    for (int probe = 0; probe < 12; probe++) begin
      int destination;
      int closing;
      destination = (probe * 7) % CONTEXTS;
      closing = (probe % 3 == 0) ? PAYLOAD_BYTES : $urandom_range(1, PAYLOAD_BYTES);
      latency_probe(destination, closing);
    end
    require(latency_samples >= 12, $sformatf("only %0d latency samples", latency_samples));
    $display("FIGURE latency_cycles %0d", latency_worst);
    require(latency_worst <= LATENCY_LIMIT, $sformatf("worst latency %0d cycles above the specification's %0d", latency_worst, LATENCY_LIMIT));
    drain_all();
    finish_run(12);
  endtask

  task automatic test_errors();
    bit [511:0] legacy;
    bit [31:0] value;
    int bad_before;
    int map_drops_before;
    int sequence_before[$];
    int open_contexts[$];
    cycle_budget = 60000;
    start_up(32);
    set_flush_timeout(300);
    // 200 and 202 unmapped, 201 disabled on context 5
    map_write(200, make_entry(0, 1, 3, 16'h1111, 32'h2222_3333));
    map_write(201, make_entry(1, 0, 5, 16'h4444, 32'h5555_6666));
    map_write(202, make_entry(0, 0, 7, 16'h7777, 32'h8888_9999));
    error_destinations.push_back(200);
    error_destinations.push_back(201);
    error_destinations.push_back(202);
    ready_mode = READY_ALWAYS;

    // header errors alone
    legacy = make_cell(1, 1, 1, 20);
    legacy[8*7] ^= 1'b1;
    send_queue.push_back(legacy);
    send_queue.push_back(corrupt_cell(make_cell(2, 1, 1, 20), 1));
    legacy = make_cell(3, 1, 1, 20);
    legacy[8*2 +: 6] = 0;
    send_queue.push_back(seal_cell(legacy));
    legacy = make_cell(3, 1, 1, 20);
    legacy[8*2 +: 6] = 55;
    send_queue.push_back(seal_cell(legacy));
    // a HEC error that also names an unmapped entry counts as a header drop
    legacy = make_cell(200, 1, 1, 20);
    legacy[8*4] ^= 1'b1;
    send_queue.push_back(legacy);
    // unmapped with a bad payload counts as a map drop
    legacy = make_cell(202, 1, 1, 20);
    legacy[8*30] ^= 1'b1;
    send_queue.push_back(legacy);
    wait_sent();
    require(model.dropped_header == 5 && model.dropped_map == 1, "error setup: header and map drops");

    // payload error inside an open packet of context 4
    send_cell(4, 1, 0, 54);
    send_queue.push_back(corrupt_cell(make_cell(4, 0, 0, 54), 2));
    send_cell(4, 0, 1, 54);
    // disabled entry of context 5 inside an open packet
    send_cell(5, 1, 0, 30);
    send_cell(201, 0, 0, 30);
    send_cell(5, 0, 1, 30);
    // disabled entry of context 5 with no open packet changes nothing
    send_cell(201, 1, 1, 30);
    // orphan on context 6, cut-short packet on context 7
    send_cell(6, 0, 1, 40);
    send_cell(7, 1, 0, 40);
    send_cell(7, 1, 1, 40);
    wait_sent();

    // header error with packets open in contexts 10, 11 and 12, none in 13
    send_cell(10, 1, 0, 54);
    send_cell(11, 1, 0, 54);
    send_cell(12, 1, 0, 54);
    send_cell(13, 1, 1, 54);
    legacy = make_cell(14, 1, 1, 54);
    legacy[8*0 + 3] ^= 1'b1;
    send_queue.push_back(legacy);
    for (int round = 0; round < 4; round++) begin
      send_cell(10, 0, 0, 54);
      send_cell(11, 0, 0, 54);
      send_cell(12, 0, 0, 54);
      send_cell(13, 1, 1, 54);
    end
    wait_sent();
    wait_quiet(20);
    for (int number = 10; number < 14; number++) begin
      require(model.pending_bytes(number) < SEGMENT_BYTES, "error setup: full segments of contexts 10 to 13 left");
    end
    bad_before = model.bad_cells;
    require(bad_before >= 3, $sformatf("only %0d bad new cells after the header error with three open packets", bad_before));

    // Entries that name context 24 or 31 are unmapped, even when disabled or
    // met with a bad payload. Packets stay open in the contexts that a
    // truncated context number would reach, and their next full segments
    // must carry no bad mark.
    map_write(203, make_entry(1, 1, CONTEXTS, 16'hAAAA, 32'hBBBB_CCCC));
    map_write(204, make_entry(1, 1, 31, 16'hDDDD, 32'hEEEE_FFFF));
    map_write(205, make_entry(1, 0, CONTEXTS, 16'h1234, 32'h5678_9ABC));
    error_destinations.push_back(203);
    error_destinations.push_back(204);
    open_contexts = '{0, 8, 15, 16, 23};
    foreach (open_contexts[index]) begin
      sequence_before.push_back(int'(model.streams[open_contexts[index]].sequence_number));
      send_cell(8'(open_contexts[index]), 1, 0, 54);
    end
    map_drops_before = model.dropped_map;
    send_cell(203, 1, 0, 54);
    send_cell(204, 0, 1, 30);
    send_cell(204, 1, 1, 12);
    send_cell(205, 0, 0, 54);
    send_queue.push_back(corrupt_cell(make_cell(203, 0, 0, 54), 2));
    send_queue.push_back(corrupt_cell(make_cell(204, 1, 0, 54), 2));
    wait_sent();
    require(model.dropped_map == map_drops_before + 6, "error setup: unmapped contexts 24 and 31");
    for (int round = 0; round < 4; round++) begin
      foreach (open_contexts[index]) begin
        send_cell(8'(open_contexts[index]), 0, round == 3, 54);
      end
    end
    wait_sent();
    wait_quiet(20);
    foreach (open_contexts[index]) begin
      require(int'(model.streams[open_contexts[index]].sequence_number) == sequence_before[index] + 1,
              $sformatf("context %0d closed no full segment after the unmapped cells", open_contexts[index]));
    end
    reg_read_word(ADDR_DROP_MAP, value);
    require(value == model.dropped_map, $sformatf("DROP_MAP %0d after cells for contexts 24 and 31, expected %0d", value, model.dropped_map));
    reg_read_word(ADDR_DROP_PAYLOAD, value);
    require(value == model.dropped_payload, $sformatf("DROP_PAYLOAD %0d after cells for contexts 24 and 31, expected %0d", value, model.dropped_payload));

    // random mix with errors and protocol faults
    use_destinations(0, 32);
    length_mode = LENGTH_RANDOM;
    error_percent = 12;
    protocol_percent = 5;
    ready_mode = READY_BURSTS;
    traffic_on = 1;
    wait_cycles(6000);
    traffic_on = 0;
    error_percent = 0;
    protocol_percent = 0;
    drain_all();
    require(fates[FATE_HEADER] >= 30 && fates[FATE_UNMAPPED] >= 20 && fates[FATE_DISABLED] >= 10 && fates[FATE_PAYLOAD] >= 20,
            "the random mix produced too few drops of some kind");
    require(model.bad_cells >= bad_before + 20, $sformatf("only %0d bad new cells in the random mix", model.bad_cells - bad_before));
    finish_run(300);
  endtask

  // Rows are taken lowest first, so from a core reset with out_ready low the
  // pool fills in row order. Every context first holds 235 bytes, then closes
  // two segments in turn, which needs more rows than the pool has.
  task automatic fill_pool();
    bit [31:0] value;
    ready_mode = READY_LOW;
    for (int round = 0; round < 3; round++) begin
      for (int number = 0; number < CONTEXTS; number++) begin
        for (int index = 0; index < 4; index++) begin
          send_cell(8'(number), 1, 1, PAYLOAD_BYTES);
        end
        send_cell(8'(number), 1, 1, (round == 0) ? 19 : 20);
      end
    end
    wait_cycles(600);
    require(credits == 0, "pool fill: the ingress did not stall");
    reg_read_word(ADDR_STATUS, value);
    $display("pool fill: %0d free rows with the ingress stalled", value[24:16]);
    require(value[24:16] <= 6, $sformatf("pool fill: %0d free rows left, so the last rows were never taken", value[24:16]));
    ready_mode = READY_ALWAYS;
    wait_sent();
    wait_quiet(20);
  endtask

  // With out_ready low, 1-byte cells for every context are flushed with the
  // shortest timeout until the ready queue or the pool is full and credits
  // stop, and timers keep expiring while flushes wait for room.
  task automatic flush_full_queue();
    bit [31:0] value;
    int waited;
    int stalled;
    int unsigned flushes_before;
    int unsigned cells_before;
    ready_mode = READY_ALWAYS;
    traffic_on = 0;
    wait_sent();
    set_flush_timeout(64);
    waited = 0;
    while (model.pending_total() > 0 || beat_count != 0) begin
      @(posedge clk_core);
      waited++;
      require(waited < 20000, "flush against a full queue: the bytes before it never left");
    end
    wait_cycles(20);
    flushes_before = model.flushes;
    cells_before = model.cells_sent;

    ready_mode = READY_LOW;
    stalled = 0;
    for (int round = 0; round < 8; round++) begin
      for (int number = 0; number < CONTEXTS; number++) begin
        send_cell(8'(number), 1, 1, 1);
      end
      for (int wait_index = 0; wait_index < 200; wait_index++) begin
        @(posedge clk_core);
        if (credits == 0) begin
          stalled++;
        end
      end
    end
    wait_cycles(400);
    reg_read_word(ADDR_STATUS, value);
    $display("flush against a full queue: %0d cells still to send, ingress stalled %0d cycles, %0d free rows, %0d flushed cells taken with out_ready low",
             send_queue.size(), stalled, value[24:16], model.flushes - flushes_before);
    require(credits == 0 && send_queue.size() > 0, "flush against a full queue: credits did not stop with out_ready low");

    ready_mode = READY_ALWAYS;
    wait_sent();
    waited = 0;
    while (model.pending_total() > 0 || beat_count != 0) begin
      @(posedge clk_core);
      waited++;
      require(waited < 20000, "flush against a full queue: flushed bytes never left");
    end
    require(model.flushes - flushes_before >= 2 * CONTEXTS, $sformatf("flush against a full queue: only %0d flushed cells", model.flushes - flushes_before));
    require(model.cells_sent - cells_before == model.flushes - flushes_before, "flush against a full queue: a full segment closed");
    wait_cycles(20);
    reg_read_word(ADDR_FLUSHES, value);
    require(flushes_match(value), $sformatf("flush against a full queue: FLUSHES %0d, %0d flushed cells taken%s", value, model.flushes, either_text()));
    $display("flush against a full queue: %0d flushed cells taken, FLUSHES %0d", model.flushes - flushes_before, value);
  endtask

  task automatic test_backpressure();
    int stalled;
    longint sent_before;
    cycle_budget = 60000;
    start_up(40);
    fill_pool();
    length_mode = LENGTH_MOSTLY_FULL;
    traffic_on = 1;

    for (int round = 0; round < 3; round++) begin
      ready_mode = READY_ALWAYS;
      wait_cycles(300);
      ready_mode = (round == 1) ? READY_RANDOM : READY_LOW;
      ready_percent = 3;
      sent_before = cells_sent_total;
      stalled = 0;
      for (int wait_index = 0; wait_index < 3500; wait_index++) begin
        @(posedge clk_core);
        if (credits == 0) begin
          stalled++;
        end
      end
      $display("backpressure round %0d: %0d cells taken while out_ready was held off, ingress stalled %0d cycles", round, cells_sent_total - sent_before, stalled);
      require(stalled > 1500, "the ingress never stalled under backpressure, so admission was not exercised");
      ready_mode = READY_ALWAYS;
      wait_cycles(1500);
    end
    length_mode = LENGTH_RANDOM;
    ready_mode = READY_BURSTS;
    wait_cycles(3000);
    flush_full_queue();
    drain_all();
    finish_run(300);
  endtask

  function automatic taken_list_t taken_of(int number);
    taken_list_t own;
    foreach (taken[index]) begin
      if (taken[index].number == number) begin
        own.push_back(taken[index]);
      end
    end
    return own;
  endfunction

  // Cell A, then cell B a swept number of cycles after the timeout. A single
  // flushed cell that leaves before B's own timeout has passed means that B
  // joined the flush of A, a single one that leaves later that B restarted
  // the timer, and two cells that the flush closed before B came.
  task automatic flush_race(int destination, int timeout, int offset);
    int number;
    longint first;
    longint last;
    int waited;
    taken_list_t own;
    number = destination % CONTEXTS;
    taken.delete();
    send_cell(8'(destination), 1, 0, 10);
    wait_sent();
    first = last_send_cycle;
    wait_cycles(timeout + offset - 1);
    send_cell(8'(destination), 0, 1, 30);
    wait_sent();
    last = last_send_cycle;
    flush_watch_timeout = timeout;
    flush_watch_timed[number] = 1;
    flush_watch[number] = last;
    waited = 0;
    while (model.pending_bytes(number) > 0 || beat_count != 0) begin
      @(posedge clk_core);
      waited++;
      require(waited < 2000, "flush race did not settle");
      if (flush_watch[number] < 0 && model.pending_bytes(number) > 0) begin
        flush_watch[number] = last;
      end
    end
    flush_watch[number] = -1;
    own = taken_of(number);

    race_gaps.push_back(last - first);
    if (own.size() == 2) begin
      require(own[0].flushed && own[0].length == 10 && own[1].flushed && own[1].length == 30, "flush race: the two new cells are not the flushed cells of A and B");
      race_outcomes.push_back(RACE_SPLIT);
      race_closings.push_back(own[0].present - first);
    end else begin
      require(own.size() == 1 && own[0].flushed && own[0].length == 40, "flush race: A and B are not in one flushed cell");
      if (own[0].present - last < timeout) begin
        race_outcomes.push_back(RACE_JOINED);
        race_closings.push_back(own[0].present - first);
      end else begin
        race_outcomes.push_back(RACE_RESTARTED);
        race_closings.push_back(-1);
      end
    end
  endtask

  // Four cells leave a segment 20 bytes short, and a fifth of 54 bytes comes
  // a swept number of cycles after the timeout. The fifth joins the flush
  // (a full segment, then its remaining 34 bytes flushed before its own
  // timeout), restarts the timer (the same two cells, the second after its
  // timeout), or comes after the flush closed the four cells.
  task automatic flush_fill_race(int destination, int timeout, int offset);
    int number;
    longint first;
    longint last;
    int waited;
    taken_list_t own;
    number = destination % CONTEXTS;
    taken.delete();
    for (int index = 0; index < 4; index++) begin
      send_cell(8'(destination), index == 0, 0, PAYLOAD_BYTES);
    end
    wait_sent();
    first = last_send_cycle;
    wait_cycles(timeout + offset - 1);
    send_cell(8'(destination), 0, 1, PAYLOAD_BYTES);
    wait_sent();
    last = last_send_cycle;
    waited = 0;
    while (model.pending_bytes(number) > 0 || beat_count != 0) begin
      @(posedge clk_core);
      waited++;
      require(waited < 2000, "flush race against a filling cell did not settle");
    end
    own = taken_of(number);

    require(own.size() == 2, $sformatf("flush race against a filling cell: %0d new cells, expected 2", own.size()));
    if (own[0].flushed) begin
      require(own[0].length == 4 * PAYLOAD_BYTES && own[1].flushed && own[1].length == PAYLOAD_BYTES, "flush race against a filling cell: the flushed cells do not hold the four cells and the fifth");
      race_gaps.push_back(last - first);
      race_outcomes.push_back(RACE_SPLIT);
      race_closings.push_back(own[0].present - first);
    end else begin
      require(own[0].length == SEGMENT_BYTES && own[1].flushed && own[1].length == 5 * PAYLOAD_BYTES - SEGMENT_BYTES, "flush race against a filling cell: expected a full segment and its flushed remainder");
      // the full segment's beat 0 places the fifth cell's acceptance
      race_gaps.push_back(own[0].present - full_latency - first);
      race_outcomes.push_back((own[1].present - last < timeout) ? RACE_JOINED : RACE_RESTARTED);
      race_closings.push_back(-1);
    end
  endtask

  // The closing cycle is not visible at the ports. In an idle core the beat 0
  // of a flushed cell leaves a fixed number of cycles (closing) after the send
  // of its cell, and the close is taken to lead that beat 0 as the acceptance
  // of a cell that closes a full segment leads its beat 0. So a cell sent
  // full_latency cycles before that beat 0 is accepted in the closing cycle,
  // and delta counts the acceptance of B from there. At two or more cycles
  // before the close B is in the segment (joined, or restarted the timer
  // before the expiry), at one it cancels the flush, and from the close on it
  // is left out.
  task automatic judge_races(string name, int timeout);
    longint closing;
    int joined;
    int cancelled;
    int split;
    longint restarted_last;
    longint joined_first;
    closing = -1;
    foreach (race_closings[index]) begin
      if (race_closings[index] >= 0) begin
        if (closing < 0) begin
          closing = race_closings[index];
        end
        require(race_closings[index] == closing, $sformatf("%s: the flush of an idle context left %0d and %0d cycles after its cell, so the sweep cannot place the closing cycle",
                                                         name, closing, race_closings[index]));
      end
    end
    require(closing >= 0, $sformatf("%s: no sweep showed the flush of the first cell alone", name));
    joined = 0;
    cancelled = 0;
    split = 0;
    restarted_last = -1000;
    joined_first = 1000;
    foreach (race_gaps[index]) begin
      longint delta;
      delta = race_gaps[index] + full_latency - closing;
      if (delta <= -2) begin
        require(race_outcomes[index] != RACE_SPLIT, $sformatf("%s: a cell accepted %0d cycles before the flush closed is not in the flushed segment", name, -delta));
        if (race_outcomes[index] == RACE_JOINED) begin
          require(race_gaps[index] >= timeout, $sformatf("%s: a cell accepted %0d cycles after the first one joined its flush, before FLUSH_TIMEOUT %0d had passed", name, race_gaps[index], timeout));
          joined++;
          joined_first = (delta < joined_first) ? delta : joined_first;
        end else begin
          restarted_last = (delta > restarted_last) ? delta : restarted_last;
        end
      end else if (delta == -1) begin
        require(race_outcomes[index] == RACE_RESTARTED, $sformatf("%s: a cell accepted one cycle before the flush closed did not cancel it (%s)", name,
                                                                 (race_outcomes[index] == RACE_JOINED) ? "it joined the flushed segment" : "the flush closed without it"));
        cancelled++;
      end else begin
        require(race_outcomes[index] == RACE_SPLIT, $sformatf("%s: a cell accepted %0d cycles after the flush closed is in the flushed segment", name, delta));
        split++;
      end
    end
    // a cell accepted at or after the earliest joining one came after the expiry, in either sweep
    if (closing == race_closing_seen) begin
      joined_first = (race_joined_seen < joined_first) ? race_joined_seen : joined_first;
    end
    race_closing_seen = closing;
    race_joined_seen = joined_first;
    require(restarted_last < joined_first, $sformatf("%s: a cell accepted %0d cycles before the close restarted the timer, though one accepted %0d cycles before it joined the flush",
                                                   name, -restarted_last, -joined_first));
    $display("%s: %0d sweeps joined the flush, %0d cancelled it, %0d came after it, %0d restarted the timer before the expiry; beat 0 %0d cycles after the first cell",
             name, joined, cancelled, split, race_gaps.size() - joined - cancelled - split, closing);
    require(joined > 0 && cancelled > 0 && split > 0, $sformatf("%s: the sweep never reached every side of the flush closing cycle", name));
    race_gaps.delete();
    race_outcomes.delete();
    race_closings.delete();
  endtask

  task automatic wait_context_idle(int number);
    int waited;
    waited = 0;
    while (model.pending_bytes(number) > 0 || beat_count != 0 || out_idle_cycles < 10 || send_queue.size() > 0) begin
      @(posedge clk_core);
      waited++;
      require(waited < 4000, $sformatf("context %0d never went idle", number));
    end
  endtask

  // beat 0 of the flushed cell of a lone cell, in cycles after its send
  task automatic lone_flush(int destination, int length, output int delay);
    int number;
    longint sent;
    taken_list_t own;
    number = destination % CONTEXTS;
    wait_context_idle(number);
    taken.delete();
    send_cell(8'(destination), 1, 1, length);
    wait_sent();
    sent = last_send_cycle;
    wait_context_idle(number);
    own = taken_of(number);
    require(own.size() == 1 && own[0].flushed && own[0].length == length, $sformatf("lone flush of context %0d: expected one flushed cell of %0d bytes", number, length));
    delay = int'(own[0].present - sent);
  endtask

  // Cell A is flushed, and cell B of the same context comes a given number of
  // slots after the close. A's last lane word is shared with B's first bytes,
  // so B may write it while the egress reads it. Returns the slots measured.
  task automatic flush_word_race(int destination, int length, int target, output int slots);
    int number;
    longint first;
    taken_list_t own;
    number = destination % CONTEXTS;
    wait_context_idle(number);
    taken.delete();
    send_cell(8'(destination), 1, 1, length);
    wait_sent();
    first = last_send_cycle;
    wait_cycles(target - 1);
    send_cell(8'(destination), 1, 1, 20);
    wait_sent();
    wait_context_idle(number);
    own = taken_of(number);
    require(own.size() == 2 && own[0].flushed && own[0].length == length && own[1].flushed && own[1].length == 20,
            $sformatf("flush and a cell after it: context %0d did not send the %0d-byte flushed cell and then the 20-byte one", number, length));
    slots = int'(last_send_cycle - (own[0].present - full_latency));
  endtask

  // A segment closes full at exactly 236 bytes, then 1-byte cells of the
  // same context write the word of its last bytes while beat 3 is read.
  task automatic full_close_word(int destination, int ones);
    int number;
    taken_list_t own;
    number = destination % CONTEXTS;
    wait_context_idle(number);
    taken.delete();
    for (int index = 0; index < 4; index++) begin
      send_cell(8'(destination), index == 0, 0, PAYLOAD_BYTES);
    end
    send_cell(8'(destination), 0, 1, SEGMENT_BYTES - 4 * PAYLOAD_BYTES);
    for (int index = 0; index < ones; index++) begin
      send_cell(8'(destination), 1, 1, 1);
    end
    for (int index = 0; index < 12; index++) begin
      send_cell(8'((index % 3 == 0) ? destination : 13 + index % 4), 1, 1, PAYLOAD_BYTES - index);
    end
    wait_sent();
    wait_quiet(4);
    own = taken_of(number);
    require(own.size() > 0 && !own[0].flushed && own[0].length == SEGMENT_BYTES, $sformatf("full close at 236 bytes: context %0d sent no full segment first", number));
  endtask

  // A cell dropped for its payload CRC-16 in a swept slot around the one
  // directly ahead of a flush. The flush is not cancelled: the segment closes
  // within the closing window, as late at most as one slot taken, and without
  // the dropped bytes. Returns the slots of the drop ahead of the close.
  task automatic flush_drop_race(int destination, int length, int target, int delay, output int slots);
    int number;
    longint first;
    int late;
    taken_list_t own;
    number = destination % CONTEXTS;
    wait_context_idle(number);
    taken.delete();
    send_cell(8'(destination), 1, 1, length);
    wait_sent();
    first = last_send_cycle;
    wait_cycles(target - 1);
    send_queue.push_back(corrupt_cell(make_cell(8'(destination), 1, 1, PAYLOAD_BYTES), 2));
    wait_sent();
    wait_context_idle(number);
    own = taken_of(number);
    require(own.size() == 1 && own[0].flushed && own[0].length == length,
            $sformatf("payload drop ahead of a flush: context %0d did not send one flushed cell of %0d bytes", number, length));
    late = int'(own[0].present - first) - delay;
    require(own[0].present - full_latency - first - 64 <= FLUSH_WINDOW, "payload drop ahead of a flush: the flush closed outside the closing window");
    require(late <= 1, $sformatf("payload drop ahead of a flush: the flushed cell left %0d cycles later than that of a lone cell", late));
    slots = int'((own[0].present - late - full_latency) - last_send_cycle);
  endtask

  task automatic flush_word_cases();
    int delay;
    int slots;
    bit covered[8];
    int drop_seen;

    // same-word write after a flush, 1 to 5 slots after the close
    foreach (covered[index]) begin
      covered[index] = 0;
    end
    for (int round = 0; round < 2; round++) begin
      for (int step = 0; step <= 6; step++) begin
        int destination;
        int length;
        destination = 13 + (step + round) % 4;
        length = 3 + 5 * step + 11 * round;
        if (length % 8 == 0) begin
          length++;
        end
        lone_flush(destination, length, delay);
        flush_word_race(destination, length, delay - full_latency + step, slots);
        if (slots >= 0 && slots < 8) begin
          covered[slots] = 1;
        end
      end
    end
    for (int k = 1; k <= 5; k++) begin
      require(covered[k], $sformatf("flush and a cell after it: no cell came %0d slots after the close", k));
    end

    // same-word write after a full close
    for (int ones = 1; ones <= 4; ones++) begin
      full_close_word(17 + ones % 2, ones);
    end
    wait_quiet(4);

    // payload drop directly ahead of the flush
    drop_seen = 0;
    for (int step = -3; step <= 0; step++) begin
      lone_flush(19, 9 - step, delay);
      flush_drop_race(19, 9 - step, delay - full_latency + step, delay, slots);
      if (slots == 1) begin
        drop_seen++;
      end
    end
    require(drop_seen > 0, "payload drop ahead of a flush: no drop in the slot directly ahead of the close");
    $display("flush word cases: cells 1 to 5 slots after a flush close, 1 to 4 cells after a full close, %0d payload drops directly ahead of a flush", drop_seen);
  endtask

  task automatic test_flush();
    int timeout;
    taken_list_t own;
    cycle_budget = 90000;
    start_up(32);
    ready_mode = READY_ALWAYS;
    model.wait_spread = ACCEPT_SLACK;
    for (int number = 0; number < CONTEXTS; number++) begin
      flush_watch[number] = -1;
    end

    // part segment
    timeout = 100;
    set_flush_timeout(timeout);
    flush_watch_timeout = timeout;
    send_cell(3, 1, 0, 54);
    send_cell(3, 0, 1, 46);
    wait_sent();
    flush_watch_timed[3] = 1;
    flush_watch[3] = last_send_cycle;
    while (flush_watch[3] >= 0) begin
      @(posedge clk_core);
    end
    require(flush_length[3] == 100, $sformatf("flushed cell of context 3 holds %0d bytes, expected 100", flush_length[3]));

    // a full segment followed by its remainder's flush, the closing cell alone for its latency
    send_cell(4, 1, 0, 54);
    send_cell(4, 0, 0, 54);
    send_cell(4, 0, 0, 54);
    send_cell(4, 0, 0, 54);
    wait_sent();
    wait_cycles(20);
    taken.delete();
    send_cell(4, 0, 1, 54);
    wait_sent();
    wait_quiet(4);
    own = taken_of(4);
    require(own.size() > 0 && !own[0].flushed, "the fifth cell of context 4 closed no full segment");
    full_latency = int'(own[0].present - last_send_cycle);
    require(full_latency <= LATENCY_LIMIT, $sformatf("full segment of context 4 on out_data %0d cycles after its closing cell", full_latency));
    flush_watch_timed[4] = 1;
    flush_watch[4] = last_send_cycle;
    while (flush_watch[4] >= 0) begin
      @(posedge clk_core);
    end
    require(flush_length[4] == 270 - SEGMENT_BYTES, $sformatf("flushed remainder of context 4 holds %0d bytes", flush_length[4]));

    // a same-context cell swept across the expiry and the closing window
    timeout = 64;
    set_flush_timeout(timeout);
    for (int offset = -3; offset <= FLUSH_WINDOW + 6; offset++) begin
      flush_race(9 + (offset & 1), timeout, offset);
    end
    judge_races("flush race", timeout);

    // a context queued twice before its first cell is read, with marks and starts
    set_flush_timeout(0);
    model.wait_spread = -1;
    ready_mode = READY_LOW;
    send_cell(16, 1, 0, 54);
    send_cell(17, 1, 1, 54);
    send_cell(16, 0, 0, 54);
    send_cell(16, 0, 1, 54);
    send_cell(16, 1, 0, 54);
    send_queue.push_back(corrupt_cell(make_cell(16, 0, 0, 54), 2));
    send_cell(16, 0, 1, 54);
    send_cell(16, 1, 1, 17);
    send_cell(16, 0, 1, 54);
    send_cell(16, 1, 0, 54);
    send_cell(16, 0, 0, 54);
    send_cell(16, 0, 1, 54);
    wait_sent();
    wait_cycles(40);
    ready_mode = READY_ALWAYS;
    wait_quiet(20);
    for (int round = 0; round < 6; round++) begin
      send_cell(18, 1, 0, 54);
      send_cell(19, 1, 0, 54);
      send_cell(20, 1, 0, 54);
    end
    for (int round = 0; round < 10; round++) begin
      send_cell(21, (round % 3) == 0, (round % 3) == 2, 54);
    end
    wait_sent();
    wait_quiet(20);

    // beat 3's word written while it is read: the segment closes a few bytes into a lane word
    for (int shift = 0; shift < 8; shift++) begin
      int number;
      int fill;
      number = 5 + (shift % 4);
      fill = SEGMENT_BYTES - model.pending_bytes(number);
      while (fill > PAYLOAD_BYTES - 8) begin
        send_cell(8'(number), 0, 0, PAYLOAD_BYTES);
        fill -= PAYLOAD_BYTES;
      end
      send_cell(8'(number), 0, 0, fill + 1 + shift);
      for (int trailing = 0; trailing < 12; trailing++) begin
        send_cell(8'(number), 0, 0, 1);
      end
      wait_sent();
      wait_quiet(20);
    end

    // expiry against a cell that closes a full segment
    timeout = 64;
    set_flush_timeout(timeout);
    model.wait_spread = ACCEPT_SLACK;
    for (int offset = -3; offset <= 8; offset++) begin
      flush_fill_race(11 + (offset & 1), timeout, offset);
    end
    judge_races("flush race against a filling cell", timeout);
    flush_word_cases();

    drain_all();
    require(model.flushed_cells >= 70, $sformatf("only %0d flushed cells", model.flushed_cells));
    finish_run(100);
  endtask

  task automatic core_reset_pulse(int low_cycles);
    @(posedge clk_core);
    #(period_ns * 0.37);
    reset_fall_cycle = cycle;
    rst_core_n = 0;
    repeat (low_cycles) @(posedge clk_core);
    #(period_ns * 0.61);
    rst_core_n = 1;
  endtask

  // The link layer sends from a swept cycle after the first initial credit,
  // while the initial return still runs. With the sends known and the
  // send-to-credit latency of an idle buffer measured, every credit owed in a
  // cycle must be on in_credit then, and none may be lost.
  task automatic credit_return_sweep();
    for (int offset = 1; offset <= 3; offset++) begin
      int cells;
      int pulses;
      int latency;
      int owed;
      int pulse_index;
      longint last_pulse;
      traffic_on = 0;
      core_reset_pulse(4);
      wait_ready_status();
      cells = 5 + offset;
      credit_probe_pulses.delete();
      credit_probe_sends.delete();
      credit_probe_first = -1;
      credit_probe_offset = offset;
      credit_probe_on = 1;
      for (int index = 0; index < cells; index++) begin
        send_cell(8'((index * 7 + offset) % 40), 1, 1, random_length());
      end
      reg_write_word(ADDR_CONTROL, 1);
      wait_sent();
      wait_credits(IN_CREDITS, 400);
      wait_cycles(30);
      pulses = credit_probe_pulses.size();
      require(credit_probe_sends.size() == cells, "credit return sweep: not every cell was sent");
      require(credit_probe_sends[0] == credit_probe_first + offset - 1, $sformatf("credit return sweep: first cell sent %0d cycles after the first credit, expected %0d",
                                                                                 credit_probe_sends[0] - credit_probe_first + 1, offset));

      // latency of a lone cell from its send to its credit
      send_cell(8'(offset), 1, 1, 7);
      wait_sent();
      wait_credits(IN_CREDITS, 400);
      wait_cycles(10);
      require(credit_probe_pulses.size() == pulses + 1, "credit return sweep: the lone cell did not return one credit");
      latency = int'(credit_probe_pulses[pulses] - credit_probe_sends[cells]);
      credit_probe_on = 0;

      require(pulses == IN_CREDITS + cells, $sformatf("credit return sweep, first send %0d cycles after the first credit: %0d in_credit pulses, expected %0d",
                                                      offset, pulses, IN_CREDITS + cells));
      last_pulse = credit_probe_pulses[pulses - 1];
      pulse_index = 0;
      for (longint at = credit_probe_first; at <= last_pulse + latency; at++) begin
        bit pulse;
        owed = IN_CREDITS - pulse_index;
        for (int index = 0; index < cells; index++) begin
          if (credit_probe_sends[index] + latency <= at) begin
            owed++;
          end
        end
        pulse = (pulse_index < pulses && credit_probe_pulses[pulse_index] == at);
        if (owed > 0 && !pulse) begin
          fail($sformatf("credit return sweep, first send %0d cycles after the first credit: in_credit low %0d cycles after the first credit with %0d credits owed (send-to-credit latency %0d)",
                         offset, at - credit_probe_first, owed, latency));
        end
        if (pulse) begin
          pulse_index++;
        end
      end
      require(credits == IN_CREDITS, $sformatf("credit return sweep: the link layer ends with %0d credits", credits));
      $display("credit return sweep: first send %0d cycles after the first credit, %0d cells, %0d pulses in %0d cycles, send-to-credit latency %0d",
               offset, cells, pulses, last_pulse - credit_probe_first + 1, latency);
    end
  endtask

  // FLUSHES must read 0 after a core reset even when the flush was counted in
  // the cycle before the reset reached the counters. The pin falls once in
  // every cycle from a lone cell's send until after its flushed cell's first
  // beat, so one of the resets meets the count whatever the pipeline depth.
  task automatic flush_count_reset_sweep(output int resets);
    int timeout;
    int length;
    int delay;
    int first_offset;
    longint sent;
    bit [31:0] value;

    timeout = 12;
    length = 20;
    first_offset = 4;
    resets = 0;
    traffic_on = 0;
    ready_mode = READY_ALWAYS;
    wait_credits(IN_CREDITS, 4000);
    set_flush_timeout(timeout);
    lone_flush(5, length, delay);

    for (int offset = first_offset; offset <= delay + 4; offset++) begin
      set_flush_timeout(timeout);
      send_cell(5, 1, 1, length);
      wait_sent();
      sent = last_send_cycle;
      require(cycle < sent + offset, $sformatf("bench error: flush count sweep reached cycle %0d after the send, past offset %0d", cycle - sent, offset));
      while (cycle + 1 < sent + offset) begin
        @(posedge clk_core);
      end
      core_reset_pulse(4);
      resets++;
      require(reset_fall_cycle - sent == offset, $sformatf("bench error: flush count sweep reset fell %0d cycles after the send, expected %0d", reset_fall_cycle - sent, offset));
      wait_ready_status();
      reg_read_word(ADDR_FLUSHES, value);
      require(value == 0, $sformatf("FLUSHES reads %0d after a core reset that fell %0d cycles after a lone cell was sent, whose flushed cell leaves %0d cycles after its send",
                                    value, offset, delay));
      reg_write_word(ADDR_CONTROL, 1);
      wait_credits(IN_CREDITS, 200);
    end
    $display("flush count across a core reset: %0d resets falling %0d to %0d cycles after the send of a lone cell, flushed %0d cycles after its send; FLUSHES read 0 after each",
             resets, first_offset, delay + 4, delay);
  endtask

  task automatic test_reset_core();
    bit [31:0] value;
    bit [63:0] entry;
    int credits_seen;
    int sweep_resets;
    cycle_budget = 90000;

    // power-up: random map contents, no credit before MAP_ENABLE
    power_up();
    wait_ready_status();
    map_read(77, entry);
    $display("power-up map entry 77: 0x%016h", entry);
    reg_read_word(ADDR_CONTROL, value);
    reg_read_word(ADDR_FLUSH_TIMEOUT, value);
    reg_read_word(ADDR_CELLS_RECEIVED, value);
    wait_cycles(600);
    require(credits_returned == 0, "credits returned before MAP_ENABLE");
    load_map(40);
    use_destinations(0, 40);
    credits_seen = credits_returned;
    reg_write_word(ADDR_CONTROL, 1);
    wait_credits(IN_CREDITS, 200);
    wait_cycles(50);
    require(credits_returned - credits_seen == IN_CREDITS, $sformatf("%0d credits returned after MAP_ENABLE, expected %0d", credits_returned - credits_seen, IN_CREDITS));

    length_mode = LENGTH_RANDOM;
    ready_mode = READY_BURSTS;
    traffic_on = 1;
    wait_cycles(1500);

    for (int round = 0; round < 4; round++) begin
      int sequence_seen;
      traffic_on = 1;
      ready_mode = (round == 2) ? READY_RANDOM : READY_BURSTS;
      ready_percent = 40;
      wait_cycles($urandom_range(200, 900));
      if (round == 1) begin
        // a read in flight across the reset completes once both domains run
        fork
          begin
            reg_read_word(ADDR_ID, value);
          end
          begin
            wait (reg_req == 1);
            core_reset_pulse(8);
          end
        join
        require(value == ID_VALUE, "ID read across a core reset");
      end else if (round == 0) begin
        // a write that meets a core reset leaves the written or the reset value
        fork
          begin
            reg_write_word(ADDR_FLUSH_TIMEOUT, 3000);
          end
          begin
            wait (reg_req == 1);
            wait_cycles($urandom_range(0, 24));
            core_reset_pulse(6);
          end
        join
      end else begin
        if (round == 3) begin
          reg_write_word(ADDR_MAP_STAGE, $urandom());
        end
        core_reset_pulse(4 + round);
      end
      traffic_on = 0;
      require(model.pending_total() == 0 && credits == 0, "model not cleared by the core reset");
      if (round == 0) begin
        reg_read_word(ADDR_FLUSH_TIMEOUT, value);
        $display("FLUSH_TIMEOUT write across a core reset left %0d", value);
      end

      // the map enable written in the first clk_reg cycle after the reset ends
      if (round == 3) begin
        reg_read_word(ADDR_CONTROL, value);
        reg_read_word(ADDR_FLUSH_TIMEOUT, value);
        reg_read_word(ADDR_CELLS_RECEIVED, value);
        reg_read_word(ADDR_CELLS_SENT, value);
        reg_read_word(ADDR_MAP_STAGE, value);
        wait_cycles(100);
        require(credits == 0, "credits returned after a core reset before MAP_ENABLE");
      end
      // in odd rounds the link layer spends each initial credit as it returns
      credits_seen = credits_returned;
      traffic_on = round % 2;
      reg_write_word(ADDR_CONTROL, 1);
      if (!traffic_on) begin
        wait_credits(IN_CREDITS, 200);
        wait_cycles(20);
        require(credits_returned - credits_seen == IN_CREDITS, $sformatf("%0d credits returned after the core reset, expected %0d", credits_returned - credits_seen, IN_CREDITS));
      end
      traffic_on = 1;
      map_read($urandom_range(0, 39), entry);
      sequence_seen = model.cells_sent;
      wait_cycles(1200);
      require(model.cells_sent > sequence_seen, "no new cell after the core reset");
      if (round % 2 == 1) begin
        traffic_on = 0;
        wait_credits(IN_CREDITS, 4000);
      end
    end

    credit_return_sweep();
    flush_count_reset_sweep(sweep_resets);
    drain_all();
    require(core_resets == 8 + sweep_resets, "core reset count");
    finish_run(200);
  endtask

  task automatic register_reset_pulse();
    @(posedge clk_reg);
    #1.3;
    rst_reg_n = 0;
    repeat (4) @(posedge clk_reg);
    #0.7;
    rst_reg_n = 1;
  endtask

  task automatic test_reset_register();
    bit [31:0] value;
    bit [63:0] entry;
    bit [63:0] old_entry;
    bit [63:0] new_entry;
    bit completed;
    longint sent_before;
    longint cycles_before;
    cycle_budget = 60000;
    start_up(32);
    set_flush_timeout(1500);
    length_mode = LENGTH_RANDOM;
    ready_mode = READY_ALWAYS;
    traffic_on = 1;
    wait_cycles(300);

    for (int round = 0; round < 6; round++) begin
      int index;
      index = 100 + round;
      old_entry = standard_entry(round);
      new_entry = make_entry(1, 0, round + 8, 16'(round + 100), 32'(round + 100));
      map_write(index, old_entry);
      reg_write_word(ADDR_MAP + 12'(2 * index), new_entry[31:0]);
      sent_before = cells_sent_total;
      cycles_before = cycle;

      // register reset during a map write, a read, or an acknowledged access
      fork
        begin
          case (round % 3)
            0: reg_access(1, ADDR_MAP + 12'(2 * index + 1), new_entry[63:32], value, completed);
            1: reg_access(0, ADDR_ID, 0, value, completed);
            default: reg_access(0, ADDR_CONTROL, 0, value, completed);
          endcase
        end
        begin
          if (round % 3 == 2) begin
            wait (reg_ack == 1);
          end else begin
            wait (reg_req == 1);
            repeat (round / 3) @(posedge clk_reg);
          end
          register_reset_pulse();
        end
      join
      // the access in the first clk_reg cycle after the reset ends
      reg_read_word(ADDR_FLUSH_TIMEOUT, value);
      require(value == 1500, $sformatf("FLUSH_TIMEOUT %0d after a register reset", value));
      require(cells_sent_total - sent_before >= cycle - cycles_before - 3, $sformatf("ingress slowed during a register reset: %0d cells in %0d cycles", cells_sent_total - sent_before, cycle - cycles_before));
      reg_read_word(ADDR_CONTROL, value);
      reg_read_word(ADDR_MAP_STAGE, value);
      map_read(index, entry);
      require(entry == old_entry || (round % 3 == 0 && entry == new_entry), $sformatf("map entry %0d is 0x%016h after a write abandoned by a register reset, expected 0x%016h or 0x%016h", index, entry, old_entry, new_entry));
      model.write_map(index, entry);
      wait_cycles(200);
    end
    require(reg_resets == 7, "register reset count");
    traffic_on = 0;
    drain_all();
    finish_run(300);
  endtask

  task automatic test_slots();
    real rate;
    int accesses_before;
    int flushes_before;
    int cuts_before;
    int lost;
    int quiet;
    cycle_budget = 80000;
    tag_payload = 1;
    start_up(40);
    model.wait_spread = ACCEPT_SLACK;
    for (int number = 0; number < CONTEXTS; number++) begin
      flush_watch[number] = -1;
    end
    set_flush_timeout(400);
    length_mode = LENGTH_RANDOM;
    ready_mode = READY_ALWAYS;
    // the last context is kept out of the mix and flushed under full traffic
    quiet = CONTEXTS - 1;
    mix_destinations.delete();
    for (int destination = 0; destination < 40; destination++) begin
      if (destination % CONTEXTS != quiet) begin
        mix_destinations.push_back(destination);
      end
    end
    traffic_on = 1;
    wait_cycles(300);

    accesses_before = map_accesses;
    flushes_before = model.flushes;
    cuts_before = model.cut_cells + model.either_cells;
    open_window();
    // Same context, new destination and template, under traffic. The
    // entries rewritten are the only ones of their contexts, so each
    // rewrite cuts one segment.
    for (int round = 0; round < 16; round++) begin
      int destination;
      bit [63:0] entry;
      bit [63:0] read_back;
      destination = $urandom_range(40 - CONTEXTS, quiet - 1);
      entry = make_entry(1, 1, destination % CONTEXTS, 16'($urandom()), $urandom());
      map_write(destination, entry);
      map_read(destination, read_back);
      require(read_back == entry, "map read after write under traffic");
      if (round % 4 == 0) begin
        send_queue.push_back(make_cell(8'(quiet), 1, 0, $urandom_range(1, 54)));
        wait_sent();
        flush_watch_timeout = 400;
        flush_watch_timed[quiet] = 0;
        flush_watch[quiet] = last_send_cycle;
      end
    end
    wait_cycles(600);
    close_window(rate);
    lost = int'(window_cycles - window_sent);
    $display("slots: %0d cells in %0d cycles with %0d map accesses, %0d flushes and %0d cuts", window_sent, window_cycles, map_accesses - accesses_before,
             model.flushes - flushes_before, model.cut_cells + model.either_cells - cuts_before);
    require(lost <= map_accesses - accesses_before, $sformatf("%0d cycles lost to %0d map accesses, each may take one, and %0d flushes, which take none",
                                                             lost, map_accesses - accesses_before, model.flushes - flushes_before));
    require(model.cut_cells + model.either_cells - cuts_before >= 8, $sformatf("only %0d segments cut by the map writes under traffic", model.cut_cells + model.either_cells - cuts_before));
    require(flush_watch_hits >= 3, "too few flushes under full traffic");

    // Cells waiting in the input buffer may use the old or the new entry,
    // which sends them to another context. Each is a one-cell packet between
    // closed packets, so that only its bytes show which entry it used. The
    // new entry carries its context's fields, so that no segment is cut.
    model.wait_spread = -1;
    traffic_on = 0;
    wait_sent();
    for (int number = 0; number < 6; number++) begin
      if (model.packet_open(number)) begin
        send_cell(8'(number), 0, 1, $urandom_range(1, PAYLOAD_BYTES));
      end
      packet_left[number] = 0;
    end
    wait_sent();
    single_packets = 1;
    use_destinations(0, 3);
    ready_mode = READY_LOW;
    traffic_on = 1;
    wait_cycles(1200);
    require(credits == 0, "ingress not stalled");
    for (int destination = 0; destination < 3; destination++) begin
      map_write(destination, standard_entry(destination + 3));
    end
    single_packets = 0;
    use_destinations(0, 40);
    ready_mode = READY_ALWAYS;
    wait_cycles(2000);
    drain_all();
    $display("slots: %0d cells met a map write, %0d kept the old context, %0d moved to the new one, %0d kept the old fields, %0d took the new ones",
             model.met_cells, model.kept_cells, model.moved_cells, model.old_field_cells, model.new_field_cells);
    require(model.kept_cells + model.moved_cells >= IN_CREDITS, $sformatf("only %0d cells in the input buffer met a map write that moves them", model.kept_cells + model.moved_cells));
    finish_run(400);
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [63:0] entry;
    bit [11:0] unused[$];
    cycle_budget = 90000;
    start_up(32);

    // reset values and masks
    reg_read_word(ADDR_ID, value);
    reg_read_word(ADDR_CONTROL, value);
    reg_read_word(ADDR_FLUSH_TIMEOUT, value);
    require(value == FLUSH_TIMEOUT_RESET, "FLUSH_TIMEOUT reset value");
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_read_word(ADDR_CONTROL, value);
    require(value == 1, "CONTROL other bits");
    reg_write_word(ADDR_FLUSH_TIMEOUT, 32'hFFFF_FFFF);
    reg_read_word(ADDR_FLUSH_TIMEOUT, value);
    require(value == 32'h0000_0FFF, "FLUSH_TIMEOUT mask");
    reg_write_word(ADDR_FLUSH_TIMEOUT, 32'h1234_5A5A);
    reg_read_word(ADDR_FLUSH_TIMEOUT, value);
    reg_write_word(ADDR_FLUSH_TIMEOUT, 1000);
    reg_read_word(ADDR_STATUS, value);
    require(value[0] && value[24:16] == 9'(STAGING_ROWS - CONTEXTS), $sformatf("STATUS 0x%08h when idle", value));

    // read-only registers ignore writes
    reg_write_word(ADDR_ID, 32'h0);
    reg_read_word(ADDR_ID, value);
    reg_write_word(ADDR_CELLS_RECEIVED, 32'h1234);
    reg_read_word(ADDR_CELLS_RECEIVED, value);

    // unused addresses
    unused = '{12'h005, 12'h00F, 12'h016, 12'h01F, 12'h020, 12'h3FF, 12'h7FF, 12'hA00, 12'hC35, 12'hFFF};
    foreach (unused[index]) begin
      reg_write_word(unused[index], 32'hFFFF_FFFF);
      reg_read_word(unused[index], value);
    end
    reg_read_word(ADDR_CONTROL, value);
    reg_read_word(ADDR_FLUSH_TIMEOUT, value);

    // MAP_STAGE: a high write takes the last value written by either address
    reg_write_word(ADDR_MAP_STAGE, 32'hDEAD_BEEF);
    reg_read_word(ADDR_MAP_STAGE, value);
    reg_write_word(ADDR_MAP + 12'(2 * 150), 32'h1357_9BDF);
    reg_read_word(ADDR_MAP_STAGE, value);
    reg_write_word(ADDR_MAP + 12'(2 * 150 + 1), 32'h0000_0001);
    reg_write_word(ADDR_MAP_STAGE, 32'h0BAD_F00D);
    reg_write_word(ADDR_MAP + 12'(2 * 151 + 1), 32'h8000_0002);
    map_read(150, entry);
    require(entry == 64'h0000_0001_1357_9BDF, "MAP_STAGE from a low write");
    map_read(151, entry);
    require(entry == 64'h8000_0002_0BAD_F00D, "MAP_STAGE from its own address");
    // a low write alone leaves the entry
    reg_write_word(ADDR_MAP + 12'(2 * 150), 32'hFFFF_0000);
    map_read(150, entry);

    // map read after write, walking bits and random entries
    for (int bit_index = 0; bit_index < 64; bit_index += 3) begin
      map_write(160 + bit_index / 3, 64'd1 << bit_index);
    end
    for (int index = 0; index < 22; index++) begin
      map_read(160 + index, entry);
    end
    for (int round = 0; round < 24; round++) begin
      int index;
      index = (round < 2) ? round * 255 : $urandom_range(32, 255);
      if (index < 32) begin
        map_write(index, standard_entry(index));
      end else begin
        map_write(index, {$urandom(), $urandom()});
      end
      map_read(index, entry);
    end

    // counters read while they count
    use_destinations(0, 32);
    error_destinations.push_back(255);
    map_write(255, make_entry(0, 0, 0, 0, 0));
    error_percent = 20;
    length_mode = LENGTH_SHORT;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    traffic_on = 1;
    wait_cycles(200);
    for (int round = 0; round < 6; round++) begin
      reg_read_word(ADDR_CELLS_RECEIVED, value);
      reg_read_word(ADDR_CELLS_SENT, value);
      reg_read_word(ADDR_DROP_HEADER, value);
      reg_read_word(ADDR_DROP_MAP, value);
      reg_read_word(ADDR_DROP_PAYLOAD, value);
      reg_read_word(ADDR_FLUSHES, value);
      reg_read_word(ADDR_STATUS, value);
      require(value[0], "STATUS READY clear under traffic");
    end
    traffic_on = 0;
    error_percent = 0;
    drain_all();
    require(reg_reads_checked >= 150, $sformatf("only %0d register reads checked", reg_reads_checked));
    finish_run(20);
  endtask

  // Full cells for every context pile up behind out_ready held low. Then
  // out_ready follows fixed patterns, which take it low on every beat
  // position of a cell, while the backlog lasts.
  task automatic test_ready_toggle();
    int periods[$];
    cycle_budget = 30000;
    start_up(CONTEXTS);
    set_flush_timeout(0);
    length_mode = LENGTH_FULL;
    ready_mode = READY_LOW;
    traffic_on = 1;
    wait_cycles(600);
    require(credits == 0, "ready toggle: the ingress did not stall with out_ready low");
    $display("ready toggle: %0d full segments wait with the ingress stalled", full_segments_waiting());
    require(full_segments_waiting() >= 30, $sformatf("ready toggle: only %0d full segments wait", full_segments_waiting()));

    egress_watch_backlog = 8;
    egress_watch_on = 1;

    // low one cycle in every two, three, five and seven
    periods = '{2, 3, 5, 7};
    foreach (periods[index]) begin
      ready_pattern.delete();
      for (int position = 0; position < periods[index] - 1; position++) begin
        ready_pattern.push_back(1);
      end
      ready_pattern.push_back(0);
      ready_position = 0;
      ready_mode = READY_PATTERN;
      wait_cycles(210);
    end

    // high one cycle in three, then random, then held high
    ready_pattern = '{0, 0, 1};
    ready_position = 0;
    wait_cycles(210);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_cycles(300);
    $display("ready toggle: %0d cycles with out_ready high and a backlog, %0d beats taken; beats held by out_ready low at beat 0 to 3: %0d %0d %0d %0d",
             egress_watch_ready, egress_watch_taken, egress_watch_stalls[0], egress_watch_stalls[1], egress_watch_stalls[2], egress_watch_stalls[3]);
    require(egress_watch_ready >= 600, $sformatf("ready toggle: only %0d cycles with out_ready high and a backlog", egress_watch_ready));
    for (int beat = 0; beat < 4; beat++) begin
      require(egress_watch_stalls[beat] > 0, $sformatf("ready toggle: out_ready never low while beat %0d was shown", beat));
    end
    $display("FIGURE ready_idle_cycles %0d", egress_watch_ready - egress_watch_taken);

    // held high: a beat in every cycle after the first 16
    ready_mode = READY_ALWAYS;
    wait_cycles(16);
    egress_watch_ready = 0;
    egress_watch_taken = 0;
    egress_watch_strict = 1;
    wait_cycles(200);
    egress_watch_strict = 0;
    egress_watch_on = 0;
    require(egress_watch_ready >= 200, $sformatf("ready toggle: the backlog ran out after %0d cycles with out_ready held high", egress_watch_ready));
    $display("ready toggle: %0d beats in %0d cycles with out_ready held high", egress_watch_taken, egress_watch_ready);
    drain_all();
    finish_run(300);
  endtask

  // With out_ready held low, each round sends one 54-byte cell to every
  // context and waits for FLUSH_TIMEOUT at its reset value and the closing
  // window, so that each round closes one flushed segment per context.
  task automatic test_flush_stall();
    bit [31:0] value;
    int stalled;
    int rounds;
    cycle_budget = 30000;
    start_up(CONTEXTS);
    reg_read_word(ADDR_FLUSH_TIMEOUT, value);
    require(value == FLUSH_TIMEOUT_RESET, $sformatf("flush stall: FLUSH_TIMEOUT %0d, expected the reset value", value));
    ready_mode = READY_LOW;
    stalled = 0;
    rounds = 5;
    for (int round = 0; round < rounds; round++) begin
      for (int number = 0; number < CONTEXTS; number++) begin
        send_cell(8'(number), 1, 1, PAYLOAD_BYTES);
      end
      for (int wait_index = 0; wait_index < FLUSH_TIMEOUT_RESET + FLUSH_WINDOW + 40; wait_index++) begin
        @(posedge clk_core);
        if (credits == 0 && send_queue.size() > 0) begin
          stalled++;
        end
      end
      reg_read_word(ADDR_STATUS, value);
      $display("flush stall round %0d: %0d cells sent, %0d still to send, %0d free rows", round, cells_sent_total, send_queue.size(), value[24:16]);
    end
    require(stalled > 0 && send_queue.size() > 0, "flush stall: credits never stopped with out_ready low");
    require(cells_sent_total >= 2 * CONTEXTS, $sformatf("flush stall: only %0d cells sent before the ingress stalled", cells_sent_total));

    ready_mode = READY_ALWAYS;
    drain_all();
    require(model.full_cells == 0, "flush stall: a full segment closed");
    require(model.flushed_cells >= 2 * CONTEXTS, $sformatf("flush stall: only %0d flushed cells", model.flushed_cells));
    $display("flush stall: %0d cells sent, %0d flushed cells taken, ingress stalled %0d cycles", cells_sent_total, model.flushed_cells, stalled);
    finish_run(rounds * CONTEXTS / 2);
  endtask

  // A three-cell packet of context 3 whose first cell is dropped, after an
  // optional closed packet in the same segment. Kinds: 0 HEC, 1 payload
  // CRC-16, 2 disabled entry, 3 nothing dropped.
  task automatic lost_first(int kind, int prefix);
    bit [511:0] first;
    bit [7:0] length;
    bit [7:0] start;
    bit bad;
    string name;
    new_cell_t new_cell;
    wait_context_idle(3);
    kept.delete();
    keep_cells = 1;
    if (prefix > 0) begin
      send_cell(3, 1, 1, prefix);
    end
    case (kind)
      0: begin
        name = "dropped by the HEC";
        first = make_cell(3, 1, 0, PAYLOAD_BYTES);
        first[8*7] = !first[8*7];
      end
      1: begin
        name = "dropped by the payload CRC-16";
        first = make_cell(3, 1, 0, PAYLOAD_BYTES);
        first[8*20 + 3] = !first[8*20 + 3];
      end
      2: begin
        name = "dropped by a disabled entry";
        first = make_cell(200, 1, 0, PAYLOAD_BYTES);
      end
      default: begin
        name = "accepted";
        first = make_cell(3, 1, 0, PAYLOAD_BYTES);
      end
    endcase
    send_queue.push_back(first);
    send_cell(3, 0, 0, PAYLOAD_BYTES);
    send_cell(3, 0, 1, PAYLOAD_BYTES);
    wait_sent();
    wait_context_idle(3);
    keep_cells = 0;

    require(kept.size() == 1, $sformatf("packet of context 3, first cell %s: %0d new cells, expected one", name, kept.size()));
    new_cell = kept[0];
    length = 8'(prefix + ((kind == 3) ? 3 : 2) * PAYLOAD_BYTES);
    start = (prefix > 0 || kind == 3) ? 8'd0 : 8'd255;
    bad = (kind != 3);
    require(new_cell[11][4:0] == 3 && new_cell[10][1] && new_cell[8] == length,
            $sformatf("packet of context 3, first cell %s: new cell of context %0d, flushed %0d, length %0d, expected a flushed cell of context 3 with %0d bytes", name, new_cell[11][4:0], new_cell[10][1], new_cell[8], length));
    require(new_cell[10][0] == bad, $sformatf("packet of context 3, first cell %s, %0d bytes ahead: bad flag %0d, expected %0d", name, prefix, new_cell[10][0], bad));
    require(new_cell[9] == start, $sformatf("packet of context 3, first cell %s, %0d bytes ahead: start %0d, expected %0d", name, prefix, new_cell[9], start));
    $display("packet of context 3, first cell %s, %0d bytes ahead: flushed cell of %0d bytes, bad %0d, start %0d", name, prefix, new_cell[8], new_cell[10][0], new_cell[9]);
  endtask

  task automatic test_lost_first();
    bit [31:0] value;
    cycle_budget = 30000;
    start_up(CONTEXTS);
    set_flush_timeout(200);
    map_write(200, make_entry(1, 0, 3, 16'h3333, 32'h3333_3333));
    ready_mode = READY_ALWAYS;
    for (int kind = 0; kind < 4; kind++) begin
      lost_first(kind, 0);
      lost_first(kind, 30);
    end
    reg_read_word(ADDR_DROP_HEADER, value);
    require(value == 2, $sformatf("DROP_HEADER %0d, expected 2", value));
    reg_read_word(ADDR_DROP_PAYLOAD, value);
    require(value == 2, $sformatf("DROP_PAYLOAD %0d, expected 2", value));
    reg_read_word(ADDR_DROP_MAP, value);
    require(value == 2, $sformatf("DROP_MAP %0d, expected 2", value));
    drain_all();
    finish_run(8);
  endtask

  // Entry 3 is the only entry of context 3, which is idle at the start. Two
  // cells with 100 bytes in all are accepted under the first contents, then
  // three with 162 bytes under the second, with the packet open across the
  // rewrite or not. FLUSH_TIMEOUT is 0 until they are sent, so a short
  // segment can only be a cut.
  task automatic retarget_case(string name, bit [63:0] first, bit [63:0] second, bit open_packet, output int under_replaced);
    bit [31:0] flushes_before;
    bit [31:0] flushes_after;
    bit cut;
    int offset;
    cut = (first[47:0] != second[47:0]);
    set_flush_timeout(0);
    map_write(3, first);
    reg_read_word(ADDR_FLUSHES, flushes_before);
    kept.delete();
    keep_cells = 1;
    send_cell(3, 1, 0, PAYLOAD_BYTES);
    send_cell(3, 0, !open_packet, 100 - PAYLOAD_BYTES);
    wait_sent();
    wait_credits(IN_CREDITS, 100);
    map_write(3, second);
    for (int index = 0; index < 3; index++) begin
      send_cell(3, index == 0 && !open_packet, index == 2, PAYLOAD_BYTES);
    end
    wait_sent();
    wait_quiet(20);
    set_flush_timeout(100);
    wait_context_idle(3);
    keep_cells = 0;
    reg_read_word(ADDR_FLUSHES, flushes_after);

    // bytes accepted under the first entry that left under other fields
    under_replaced = 0;
    offset = 0;
    foreach (kept[index]) begin
      for (int position = 0; position < int'(kept[index][8]); position++) begin
        if (offset + position < 100 && {kept[index][0], kept[index][1], kept[index][2], kept[index][3], kept[index][4], kept[index][5]} != {first[15:0], first[47:16]}) begin
          under_replaced++;
        end
      end
      offset += int'(kept[index][8]);
    end
    require(under_replaced == 0, $sformatf("%s: %0d of the 100 bytes accepted under the first entry left under the second entry's header", name, under_replaced));
    require(kept.size() == 2, $sformatf("%s: %0d new cells of context 3, expected 2", name, kept.size()));
    foreach (kept[index]) begin
      require(kept[index][11][4:0] == 3, $sformatf("%s: new cell %0d is of context %0d", name, index, kept[index][11][4:0]));
    end
    if (cut) begin
      require(kept[0][10][1] && kept[0][8] == 100, $sformatf("%s: first new cell flushed or cut %0d with %0d bytes, expected a cut segment of 100", name, kept[0][10][1], kept[0][8]));
      require({kept[0][0], kept[0][1]} == first[15:0] && {kept[0][2], kept[0][3], kept[0][4], kept[0][5]} == first[47:16],
              $sformatf("%s: cut segment sent to 0x%02h%02h, expected 0x%04h under the first entry", name, kept[0][0], kept[0][1], first[15:0]));
      require(kept[1][10][1] && kept[1][8] == 162 && {kept[1][0], kept[1][1]} == second[15:0] && {kept[1][2], kept[1][3], kept[1][4], kept[1][5]} == second[47:16],
              $sformatf("%s: the 162 bytes after the cut were not flushed under the second entry", name));
      require(kept[0][9] == 0 && kept[1][9] == (open_packet ? 8'd255 : 8'd0), $sformatf("%s: starts %0d and %0d", name, kept[0][9], kept[1][9]));
      require(kept[0][10][0] == open_packet && kept[1][10][0] == open_packet,
              $sformatf("%s: bad flags %0d and %0d, expected %0d on both segments", name, kept[0][10][0], kept[1][10][0], open_packet));
    end else begin
      require(!kept[0][10][1] && kept[0][8] == SEGMENT_BYTES && kept[1][10][1] && kept[1][8] == 262 - SEGMENT_BYTES,
              $sformatf("%s: expected a full segment and a flushed one of %0d bytes with no cut", name, 262 - SEGMENT_BYTES));
      require(kept[0][10][0] == 0 && kept[1][10][0] == 0, $sformatf("%s: a segment marked bad without a cut", name));
    end
    require(flushes_after == flushes_before + 1, $sformatf("%s: FLUSHES rose by %0d, expected 1 for the last segment alone", name, flushes_after - flushes_before));
    if (cut) begin
      $display("%s: cut, %0d new cells, bad %0d %0d, FLUSHES up by %0d", name, kept.size(), kept[0][10][0], kept[1][10][0], flushes_after - flushes_before);
    end else begin
      $display("%s: no cut, %0d new cells, bad %0d %0d, FLUSHES up by %0d", name, kept.size(), kept[0][10][0], kept[1][10][0], flushes_after - flushes_before);
    end
  endtask

  // A map write takes a lookup slot, so the fields of one entry cannot change
  // between cells in consecutive cycles. Entries 3 and 35 both name context
  // 3 and are rewritten one after the other, so the two disagree in between.
  // A cell under entry 35 closes a full segment at exactly 236 bytes, and the
  // next cell, in the next cycle, comes under the new fields of entry 3. The
  // open segment is then empty, so no cell of length 0 and no short cell
  // under the old fields may leave. With the packet open across the close,
  // the packet is split between the two fields, and the next segment must
  // carry the bad flag.
  task automatic exact_close_retarget(bit [63:0] first, bit [63:0] second, bit open_packet);
    bit [31:0] flushes_before;
    bit [31:0] flushes_after;
    string name;
    name = open_packet ? "exact close inside a packet before a rewrite" : "exact close before a rewrite";
    set_flush_timeout(0);
    map_write(3, first);
    map_write(35, first);
    wait_context_idle(3);
    reg_read_word(ADDR_FLUSHES, flushes_before);
    kept.delete();
    keep_cells = 1;

    // 206 bytes under the shared fields
    send_cell(3, 1, 0, PAYLOAD_BYTES);
    send_cell(35, 0, 0, PAYLOAD_BYTES);
    send_cell(3, 0, 0, PAYLOAD_BYTES);
    send_cell(35, 0, 0, 44);
    wait_sent();
    wait_credits(IN_CREDITS, 100);

    // first half of the rewrite, then the closing cell and the next one back to back
    map_write(3, second);
    send_cell(35, 0, !open_packet, 30);
    send_cell(3, !open_packet, 0, 25);
    send_cell(3, 0, 1, 31);
    wait_sent();
    wait_credits(IN_CREDITS, 100);
    map_write(35, second);
    wait_quiet(20);
    set_flush_timeout(100);
    wait_context_idle(3);
    keep_cells = 0;
    reg_read_word(ADDR_FLUSHES, flushes_after);

    require(kept.size() == 2, $sformatf("%s: %0d new cells of context 3, expected a full segment and a flushed one", name, kept.size()));
    foreach (kept[index]) begin
      require(kept[index][11][4:0] == 3 && kept[index][8] != 0, $sformatf("%s: new cell %0d of context %0d with length %0d", name, index, kept[index][11][4:0], kept[index][8]));
    end
    require(!kept[0][10][1] && kept[0][8] == SEGMENT_BYTES && {kept[0][0], kept[0][1]} == first[15:0] && {kept[0][2], kept[0][3], kept[0][4], kept[0][5]} == first[47:16],
            $sformatf("%s: first new cell flushed or cut %0d with %0d bytes to 0x%02h%02h, expected a full segment under the first fields", name, kept[0][10][1], kept[0][8], kept[0][0], kept[0][1]));
    require(kept[1][10][1] && kept[1][8] == 56 && {kept[1][0], kept[1][1]} == second[15:0] && {kept[1][2], kept[1][3], kept[1][4], kept[1][5]} == second[47:16],
            $sformatf("%s: second new cell flushed or cut %0d with %0d bytes to 0x%02h%02h, expected the 56 bytes after the close flushed under the second fields",
                      name, kept[1][10][1], kept[1][8], kept[1][0], kept[1][1]));
    require(kept[0][9] == 0 && kept[1][9] == (open_packet ? 8'd255 : 8'd0),
            $sformatf("%s: starts %0d and %0d, expected 0 and %0d", name, kept[0][9], kept[1][9], open_packet ? 255 : 0));
    require(kept[0][10][0] == 0 && kept[1][10][0] == open_packet,
            $sformatf("%s: bad flags %0d and %0d, expected 0 on the full segment and %0d on the next", name, kept[0][10][0], kept[1][10][0], open_packet));
    require(flushes_after == flushes_before + 1, $sformatf("%s: FLUSHES rose by %0d, expected 1", name, flushes_after - flushes_before));
    $display("%s: %0d bytes full under 0x%04h, then %0d flushed under 0x%04h with bad %0d, no cut", name, kept[0][8], first[15:0], kept[1][8], second[15:0], kept[1][10][0]);
    map_write(35, 64'd0);
  endtask

  // Bytes accepted under the first contents of entry 3 leave under those
  // fields after the entry is rewritten, flushed or disabled.
  task automatic test_map_retarget();
    bit [63:0] entry_a;
    bit [63:0] entry_b;
    bit [63:0] entry_c;
    bit [63:0] entry_off;
    bit [31:0] value;
    new_cell_t new_cell;
    int cuts_before;
    int under_replaced;
    int total_replaced;
    bit [63:0] disabled_entry;
    cycle_budget = 40000;
    start_up(CONTEXTS);
    ready_mode = READY_ALWAYS;
    entry_a = make_entry(1, 1, 3, 16'h0A0A, 32'hA0A0_A0A0);
    entry_b = make_entry(1, 1, 3, 16'h0B0B, 32'hA0A0_A0A0);
    entry_c = make_entry(1, 1, 3, 16'h0A0A, 32'hC0C0_C0C0);
    entry_off = make_entry(1, 0, 3, 16'h0C0C, 32'hC0C0_C0C0);

    // rewrites under an open segment
    retarget_case("new destination", entry_a, entry_b, 0, under_replaced);
    total_replaced = under_replaced;
    retarget_case("new destination, packet open", entry_a, entry_b, 1, under_replaced);
    total_replaced += under_replaced;
    retarget_case("new template", entry_a, entry_c, 0, under_replaced);
    total_replaced += under_replaced;
    retarget_case("same fields", entry_a, make_entry(1, 1, 3, 16'h0A0A, 32'hA0A0_A0A0), 1, under_replaced);
    total_replaced += under_replaced;
    $display("FIGURE bytes_under_replaced_entry %0d", total_replaced);

    // flushed before the first cell under the new entry: no cut
    set_flush_timeout(100);
    map_write(3, entry_a);
    kept.delete();
    keep_cells = 1;
    send_cell(3, 1, 1, 40);
    wait_sent();
    wait_credits(IN_CREDITS, 100);
    map_write(3, entry_b);
    wait_context_idle(3);
    send_cell(3, 1, 1, 30);
    wait_sent();
    wait_context_idle(3);
    require(kept.size() == 2 && kept[0][8] == 40 && {kept[0][0], kept[0][1]} == entry_a[15:0] && kept[1][8] == 30 && {kept[1][0], kept[1][1]} == entry_b[15:0],
            "flushed before the rewrite took effect: expected 40 bytes under the first entry, then 30 under the second");
    $display("flushed before the first cell under the new entry: 40 bytes to 0x%04h, then 30 to 0x%04h", entry_a[15:0], entry_b[15:0]);

    // a full close at exactly 236 bytes right before a cell under new fields
    exact_close_retarget(entry_a, entry_b, 0);
    exact_close_retarget(entry_b, entry_c, 0);
    exact_close_retarget(entry_a, entry_b, 1);
    exact_close_retarget(entry_a, entry_c, 1);
    keep_cells = 1;

    // Disabled with the packet closed, the flush sends the bytes under A. With
    // the packet open, one more cell is dropped, and they leave marked bad.
    for (int open_packet = 0; open_packet < 2; open_packet++) begin
      set_flush_timeout(1000);
      map_write(3, entry_a);
      kept.delete();
      send_cell(3, 1, 0, PAYLOAD_BYTES);
      send_cell(3, 0, !open_packet, 100 - PAYLOAD_BYTES);
      wait_sent();
      wait_credits(IN_CREDITS, 100);
      map_write(3, entry_off);
      if (open_packet) begin
        send_cell(3, 0, 1, PAYLOAD_BYTES);
        wait_sent();
      end
      wait_context_idle(3);
      require(kept.size() == 1, $sformatf("disabled entry: %0d new cells of context 3, expected one", kept.size()));
      new_cell = kept[0];
      require(new_cell[10][1] && new_cell[8] == 100, $sformatf("disabled entry: flushed %0d, length %0d, expected a flushed cell of 100 bytes", new_cell[10][1], new_cell[8]));
      require({new_cell[0], new_cell[1]} == entry_a[15:0] && {new_cell[2], new_cell[3], new_cell[4], new_cell[5]} == entry_a[47:16],
              $sformatf("disabled entry: new destination 0x%02h%02h, expected 0x%04h of the last accepted cell", new_cell[0], new_cell[1], entry_a[15:0]));
      require(new_cell[10][0] == open_packet, $sformatf("disabled entry, packet open %0d: bad flag %0d", open_packet, new_cell[10][0]));
      $display("disabled entry, packet open %0d: 100 bytes flushed to new destination 0x%04h, bad %0d", open_packet, entry_a[15:0], new_cell[10][0]);
    end
    keep_cells = 0;
    reg_read_word(ADDR_FLUSHES, value);
    require(flushes_match(value), $sformatf("FLUSHES %0d after the rewrites, %0d flushed cells taken", value, model.flushes));

    // Random traffic with drops and packet faults, in which the entries of
    // four contexts are rewritten with new fields. The traffic pauses at
    // random, so that flushes meet cuts, and out_ready stays high, so that
    // the input buffer wait stays bounded.
    cuts_before = model.cut_cells + model.either_cells;
    map_write(3, standard_entry(3));
    disabled_entry = standard_entry(10);
    disabled_entry[62] = 0;
    map_write(200, disabled_entry);
    error_destinations.push_back(200);
    set_flush_timeout(100);
    model.wait_spread = ACCEPT_SLACK;
    length_mode = LENGTH_RANDOM;
    error_percent = 1;
    protocol_percent = 1;
    ready_mode = READY_ALWAYS;
    for (int round = 0; round < 16; round++) begin
      traffic_on = 1;
      wait_cycles($urandom_range(20, 150));
      for (int rewrite = 0; rewrite < 4; rewrite++) begin
        map_write(4 + 5 * rewrite, make_entry(1, 1, 4 + 5 * rewrite, 16'($urandom()), $urandom()));
      end
      wait_cycles($urandom_range(0, 150));
      traffic_on = 0;
      wait_cycles($urandom_range(20, 200));
    end
    error_percent = 0;
    protocol_percent = 0;
    drain_all();
    $display("map changes in random traffic: %0d segments cut, %0d flushed or cut, %0d flushed, %0d full, %0d bad, %0d marked for a packet split without a cut",
             model.cut_cells, model.either_cells, model.flushed_cells, model.full_cells, model.bad_cells, model.split_cells);
    require(model.cut_cells + model.either_cells - cuts_before >= 40, $sformatf("only %0d segments cut in random traffic", model.cut_cells + model.either_cells - cuts_before));
    finish_run(20);
  endtask

  // one cell for each other context in turn, spaced
  task automatic sparse_cells(int spacing);
    while (sparse_on) begin
      for (int number = 1; number < CONTEXTS && sparse_on; number++) begin
        send_cell(8'(number), 1, 1, 20);
        wait_cycles(spacing);
      end
    end
  endtask

  // one cell for every other context in consecutive cycles, once a period
  task automatic clustered_cells(int period);
    while (sparse_on) begin
      for (int number = 1; number < CONTEXTS; number++) begin
        send_cell(8'(number), 1, 1, 20);
      end
      wait_cycles(period);
    end
  endtask

  // A window of full traffic with FLUSH_TIMEOUT at its reset value, opened
  // after a period of warm-up. Every cycle must carry a cell.
  task automatic flush_rate_window(string name, int period, output real rate);
    int flushes_before;
    wait_cycles(period);
    flushes_before = model.flushes;
    open_window();
    wait_cycles(3 * period);
    close_window(rate);
    $display("%s: %0d cells in %0d cycles, %0d flushed cells taken, %0d cycles without a cell", name, window_sent, window_cycles, model.flushes - flushes_before, window_cycles - window_sent);
    require(model.flushes - flushes_before >= 3 * (CONTEXTS - 1) - 2, $sformatf("%s: only %0d flushes in three periods", name, model.flushes - flushes_before));
    require(window_sent == window_cycles, $sformatf("%s: accepted %0d cells in %0d cycles (%0.4f) with %0d flushes, against one cell per cycle for any mix of contexts and flushes",
                                                    name, window_sent, window_cycles, rate, model.flushes - flushes_before));
  endtask

  // The link layer offers a cell in every cycle. Context 0 takes every slot
  // but those of the other contexts, which get one cell a period each, spread
  // over the period or in consecutive cycles. The period exceeds
  // FLUSH_TIMEOUT and the closing window, so each of those cells must leave
  // alone in a flushed cell. The windows open after the start-up, so no cycle
  // in them may go without a cell.
  task automatic test_flush_rate();
    real rate;
    real worst;
    int spacing;
    int period;
    cycle_budget = 40000;
    start_up(CONTEXTS);
    ready_mode = READY_ALWAYS;
    length_mode = LENGTH_FULL;
    use_destinations(0, 1);
    model.wait_spread = ACCEPT_SLACK;
    spacing = (FLUSH_TIMEOUT_RESET + 100) / (CONTEXTS - 1);
    period = spacing * (CONTEXTS - 1);

    // flushing off: the same mix at one cell per cycle
    set_flush_timeout(0);
    traffic_on = 1;
    sparse_on = 1;
    fork
      sparse_cells(spacing);
    join_none
    wait_cycles(300);
    open_window();
    wait_cycles(period);
    close_window(rate);
    $display("rate with flushing off: %0d cells in %0d cycles, %0.4f", window_sent, window_cycles, rate);
    require(window_sent == window_cycles, $sformatf("flushing off: accepted %0d cells in %0d cycles", window_sent, window_cycles));
    require(model.flushed_cells == 0, "flushed cell with flushing off");
    worst = rate;

    // the segments left from it leave before the flushes are timed
    sparse_on = 0;
    set_flush_timeout(FLUSH_TIMEOUT_RESET);
    wait_cycles(spacing + FLUSH_TIMEOUT_RESET + FLUSH_WINDOW + 40);
    flush_watch_timeout = FLUSH_TIMEOUT_RESET;
    flush_watch_sends = 1;
    sparse_length = 20;

    // flushes spread over the period
    sparse_on = 1;
    fork
      sparse_cells(spacing);
    join_none
    flush_rate_window("flushes spread", period, rate);
    worst = (rate < worst) ? rate : worst;
    sparse_on = 0;
    wait_cycles(period + 2);

    // flushes that fall due in consecutive cycles
    sparse_on = 1;
    fork
      clustered_cells(period);
    join_none
    flush_rate_window("flushes together", period, rate);
    worst = (rate < worst) ? rate : worst;
    sparse_on = 0;

    $display("flushed cells: %0d watched, beat 0 at most %0d cycles after FLUSH_TIMEOUT from the send of the last cell", flush_watch_hits, flush_delay_worst);
    require(flush_watch_hits >= 6 * (CONTEXTS - 1), $sformatf("only %0d flushed cells watched", flush_watch_hits));
    $display("FIGURE accepted_per_cycle %0.4f", worst);
    flush_watch_sends = 0;
    sparse_length = 0;
    for (int number = 0; number < CONTEXTS; number++) begin
      flush_watch[number] = -1;
    end
    drain_all();
    finish_run(100);
  endtask

  // One context receives one-cell packets in every cycle, so that a new
  // cell holds several packet starts. Only the first is in its header.
  task automatic test_short_packets();
    real rate;
    int lengths[$];
    int most_starts;
    cycle_budget = 30000;
    start_up(CONTEXTS);
    set_flush_timeout(0);
    ready_mode = READY_ALWAYS;
    single_packets = 1;
    length_mode = LENGTH_FIXED;
    pattern = '{5};
    most_starts = 0;
    lengths = '{40, 1, 13, 54};
    foreach (lengths[index]) begin
      int base;
      int checked;
      fixed_length = lengths[index];
      wait_quiet(20);
      base = model.pending_bytes(5);
      kept.delete();
      keep_cells = 1;
      pattern_position = 0;
      traffic_on = 1;
      open_window();
      wait_cycles(1500);
      close_window(rate);
      traffic_on = 0;
      wait_quiet(20);
      keep_cells = 0;
      $display("packets of %0d bytes: %0d cells in %0d cycles, %0d new cells", fixed_length, window_sent, window_cycles, kept.size());
      require(window_sent == window_cycles, $sformatf("packets of %0d bytes: accepted %0d cells in %0d cycles, the specification requires one per cycle", fixed_length, window_sent, window_cycles));

      // the segment that holds bytes from before the phase is not judged
      checked = 0;
      foreach (kept[position]) begin
        int first_byte;
        int expected;
        int starts;
        first_byte = SEGMENT_BYTES * position - base;
        require(kept[position][11][4:0] == 5 && !kept[position][10][1] && kept[position][8] == SEGMENT_BYTES,
                $sformatf("packets of %0d bytes: new cell %0d is not a full segment of context 5", fixed_length, position));
        if (first_byte < 0) begin
          continue;
        end
        expected = (fixed_length - first_byte % fixed_length) % fixed_length;
        starts = (SEGMENT_BYTES - expected + fixed_length - 1) / fixed_length;
        most_starts = (starts > most_starts) ? starts : most_starts;
        require(kept[position][9] == expected, $sformatf("packets of %0d bytes: new cell %0d has start %0d, expected %0d", fixed_length, position, kept[position][9], expected));
        require(kept[position][10][0] == 0, $sformatf("packets of %0d bytes: new cell %0d marked bad", fixed_length, position));
        checked++;
      end
      require(checked >= 5, $sformatf("packets of %0d bytes: only %0d new cells judged", fixed_length, checked));
    end
    $display("FIGURE accepted_per_cycle %0.4f", rate);
    $display("FIGURE packet_starts_per_cell %0d", most_starts);
    single_packets = 0;
    length_mode = LENGTH_RANDOM;
    drain_all();
    finish_run(20);
  endtask

  // start

  // Bench state and a fresh model, at time 0 and before each part of a
  // combined run. The parts start idle, so only the power-up sequence of the
  // part itself touches the ports.
  task automatic clear_bench();
    finished = 0;
    part_start_cycle = cycle;
    part_start_ns = $realtime;
    cycle_budget = 1000;
    core_low_edges = 0;
    core_release_cycle = 0;
    core_resets = 0;
    reg_low_edges = 0;
    core_low_reg_edges = 0;
    reg_resets = 0;
    credits = 0;
    credits_returned = 0;
    initial_credits_left = IN_CREDITS;
    single_packets = 0;
    tag_payload = 0;
    payload_tag = 0;
    map_enable_requested = 0;
    cells_sent_total = 0;
    last_send_cycle = 0;
    traffic_on = 0;
    pattern_position = 0;
    length_mode = LENGTH_RANDOM;
    error_percent = 0;
    protocol_percent = 0;
    window_open = 0;
    window_cycles = 0;
    window_sent = 0;
    window_starved = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 50;
    burst_left = 0;
    burst_level = 0;
    ready_position = 0;
    fixed_length = PAYLOAD_BYTES;
    keep_cells = 0;
    egress_watch_on = 0;
    egress_watch_strict = 0;
    egress_watch_backlog = 0;
    egress_watch_ready = 0;
    egress_watch_taken = 0;
    for (int beat = 0; beat < 4; beat++) begin
      egress_watch_stalls[beat] = 0;
    end
    sparse_on = 0;
    beat_count = 0;
    hold_pending = 0;
    held_data = 0;
    held_first = 0;
    first_present = 0;
    first_seen = 0;
    cells_checked = 0;
    beat0_taken = 0;
    out_idle_cycles = 0;
    probe_index = -1;
    latency_worst = 0;
    latency_samples = 0;
    flush_watch_timeout = 0;
    flush_watch_hits = 0;
    flush_watch_sends = 0;
    sparse_length = 0;
    flush_delay_worst = 0;
    last_beat_present = 0;
    full_latency = 0;
    race_closing_seen = -1;
    race_joined_seen = 1000;
    control_model = 0;
    timeout_model = FLUSH_TIMEOUT_RESET;
    control_either = 0;
    timeout_either = 0;
    stage_model = 0;
    stage_known = 0;
    reg_checks_on = 1;
    reg_accesses = 0;
    reg_reads_checked = 0;
    reg_ack_worst = 0;
    last_release_ns = 0;
    map_accesses = 0;
    reg_req_cycle = 0;
    reg_ack_cycle = 0;
    reg_ack_previous = 0;
    reg_req_previous = 0;
    reg_rdata_previous = 0;
    for (int index = 0; index < 5; index++) begin
      fates[index] = 0;
    end
    for (int number = 0; number < CONTEXTS; number++) begin
      packet_left[number] = 0;
      flush_watch[number] = -1;
      flush_watch_timed[number] = 0;
      flush_length[number] = 0;
    end
    for (int index = 0; index < 256; index++) begin
      map_busy[index] = 0;
      write_window[index] = 0;
      window_entry[index] = 0;
    end
    for (int counter = 0; counter < 6; counter++) begin
      for (int index = 0; index < HISTORY; index++) begin
        history[counter][index] = 0;
      end
    end

    send_queue.delete();
    mix_destinations.delete();
    pattern.delete();
    error_destinations.delete();
    outstanding_items.delete();
    outstanding_destinations.delete();
    outstanding_fates.delete();
    ready_pattern.delete();
    kept.delete();
    taken.delete();
    race_gaps.delete();
    race_outcomes.delete();
    race_closings.delete();
    credit_probe_on = 0;
    credit_probe_first = -1;
    credit_probe_offset = 0;
    credit_probe_pulses.delete();
    credit_probe_sends.delete();
    model = new();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "adversarial": test_adversarial();
      "latency": test_latency();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "flush": test_flush();
      "reset_core": test_reset_core();
      "reset_register": test_reset_register();
      "slots": test_slots();
      "registers": test_registers();
      "ready_toggle": test_ready_toggle();
      "flush_stall": test_flush_stall();
      "lost_first": test_lost_first();
      "map_retarget": test_map_retarget();
      "flush_rate": test_flush_rate();
      "short_packets": test_short_packets();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Each part starts from the bench's power-up sequence with cleared bench
  // state, a new model and the random stream reseeded, as a run of its own.
  task automatic run_part(string name, int part_seed, bit first_part);
    if (!first_part) begin
      @(negedge clk_core);
      clear_bench();
    end
    test_name = name;
    seed = part_seed;
    void'($urandom(seed));
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    run_test(name);
    if (!finished) begin
      fail("test returned without a verdict");
    end
    $display("part %s, seed %0d: passed in %0d cycles", test_name, seed, cycle - part_start_cycle);
  endtask

  initial begin
    string message;
    string run_name;
    string parts[$];
    int first_seed;
    int seeds;
    failed = 0;
    cycle = 0;
    clear_bench();

    rst_core_n = 0;
    rst_reg_n = 0;
    in_valid = 0;
    in_data = 0;
    out_ready = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_in = 0;

    message = crc_self_test();
    if (message != "") begin
      fail(message);
    end

    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    test_name = run_name;
    if (!$value$plusargs("seed=%d", first_seed)) begin
      first_seed = 1;
    end
    if (!$value$plusargs("seeds=%d", seeds)) begin
      seeds = 1;
    end
    if (seeds < 1) begin
      fail($sformatf("+seeds=%0d, at least one seed is needed", seeds));
    end

    // review runs the short directed tests one after another in one simulation
    if (run_name == "review") begin
      parts = '{"ready_toggle", "flush_stall", "lost_first", "map_retarget", "short_packets", "flush_rate"};
    end else begin
      parts.push_back(run_name);
    end
    foreach (parts[index]) begin
      for (int offset = 0; offset < seeds; offset++) begin
        run_part(parts[index], first_seed + offset, index == 0 && offset == 0);
      end
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog in simulated time, in case the core clock stops
  initial begin
    #1;
    #(real'(cycle_budget) * period_ns * 1.2 + 2000.0);
    forever begin
      if (real'($realtime - part_start_ns) > real'(cycle_budget) * period_ns * 1.2 + 2000.0) begin
        fail("watchdog: simulated time beyond the cycle budget");
      end
      #1000;
    end
  end

endmodule
