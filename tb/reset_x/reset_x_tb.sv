`timescale 1ns/1ps

module reset_x_tb;
  localparam real CORE_PERIOD_NS = 0.941;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.3;
  localparam real DRIVE_DELAY_NS = 0.2;
  localparam int RESET_REG_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int DRAIN_CYCLES = 600;
  localparam int ACK_LIMIT = 40;

  // An output flop cleared on the third edge after the reset pin falls is first seen on the fourth.
  localparam int RESET_GRACE_EDGES = 3;

  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CONTROL = 12'h001;
  localparam bit [11:0] FLUSH_TIMEOUT = 12'h002;
  localparam bit [11:0] STATUS = 12'h003;
  localparam bit [11:0] MAP_STAGE = 12'h004;
  localparam bit [11:0] CELLS_RECEIVED = 12'h010;
  localparam bit [11:0] CELLS_SENT = 12'h011;
  localparam bit [11:0] FLUSHES = 12'h015;
  localparam bit [31:0] ID_VALUE = 32'h43465401;

  // Five full cells to one context close one 236-byte segment and leave 34 bytes, which a flush
  // closes, as it does the single short cell to the second context.
  localparam int FULL_CELLS = 5;
  localparam int ROUND_BEATS = 12;

  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n;
  logic rst_reg_n;
  logic in_valid;
  logic [511:0] in_data;
  logic out_ready;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic scan_en;
  logic [16:0] scan_in;
  wire in_credit;
  wire out_valid;
  wire out_first;
  wire [511:0] out_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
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

  // clocks
  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;
  end

  // failures, each kind reported once with its count
  int failures = 0;
  string kinds [$];
  int kind_count [$];
  realtime kind_first [$];

  task automatic fail(string message);
    int kind;
    failures++;
    kind = -1;
    foreach (kinds[i]) begin
      if (kinds[i] == message) begin
        kind = i;
      end
    end
    if (kind < 0) begin
      kinds.push_back(message);
      kind_count.push_back(0);
      kind_first.push_back($realtime);
      kind = kinds.size() - 1;
    end
    kind_count[kind]++;
  endtask

  // X checks
  int core_edges = 0;
  int reg_edges = 0;
  int core_release_edge = -1;
  int core_checked = 0;
  int reg_checked = 0;
  int beats = 0;
  int firsts = 0;
  int credits = 0;

  always @(posedge clk_core) begin
    core_edges++;
    if (in_credit === 1'b1) begin
      credits++;
    end
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      beats++;
      if (out_first === 1'b1) begin
        firsts++;
      end
    end
  end

  always @(posedge clk_reg) begin
    reg_edges++;
  end

  // The specification holds in_credit and out_valid low from the third edge of a core reset,
  // and reg_ack from the third edge of a register reset, so these are checked through the
  // reset as well as after it.
  wire core_outputs_checked = core_edges > RESET_GRACE_EDGES;
  wire first_checked = core_release_edge >= 0 && core_edges > core_release_edge + RESET_GRACE_EDGES;
  wire reg_outputs_checked = reg_edges > RESET_GRACE_EDGES;

  always @(negedge clk_core) begin
    if (core_outputs_checked) begin
      core_checked++;
      if ($isunknown(in_credit) || in_credit === 1'bx) begin
        fail("in_credit is unknown");
      end
      if ($isunknown(out_valid) || out_valid === 1'bx) begin
        fail("out_valid is unknown");
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        fail("out_data is unknown while out_valid is high");
      end
    end
    if (first_checked && ($isunknown(out_first) || out_first === 1'bx)) begin
      fail("out_first is unknown");
    end
  end

  always @(negedge clk_reg) begin
    if (reg_outputs_checked) begin
      reg_checked++;
      if ($isunknown(reg_ack) || reg_ack === 1'bx) begin
        fail("reg_ack is unknown");
      end
    end
  end

  // between the edges as well
  always @(in_credit or out_valid) begin
    if (core_outputs_checked && $isunknown({in_credit, out_valid})) begin
      fail($sformatf("in_credit %b out_valid %b between edges", in_credit, out_valid));
    end
  end

  always @(out_first) begin
    if (first_checked && $isunknown(out_first)) begin
      fail("out_first is unknown between edges");
    end
  end

  always @(reg_ack) begin
    if (reg_outputs_checked && $isunknown(reg_ack)) begin
      fail("reg_ack is unknown between edges");
    end
  end

  // codes
  function automatic bit [7:0] crc8(input bit [511:0] frame, input int first, input int count);
    bit [7:0] state;
    state = 8'h00;
    for (int k = first; k < first + count; k++) begin
      for (int b = 7; b >= 0; b--) begin
        state = {state[6:0], 1'b0} ^ ((state[7] ^ frame[8 * k + b]) ? 8'h07 : 8'h00);
      end
    end
    return state;
  endfunction

  function automatic bit [15:0] crc16(input bit [511:0] frame, input int first, input int count);
    bit [15:0] state;
    state = 16'hFFFF;
    for (int k = first; k < first + count; k++) begin
      for (int b = 7; b >= 0; b--) begin
        state = {state[14:0], 1'b0} ^ ((state[15] ^ frame[8 * k + b]) ? 16'h1021 : 16'h0000);
      end
    end
    return state;
  endfunction

  function automatic bit [511:0] legacy_cell(input bit [7:0] destination, input bit start, input bit stop,
      input int length, input bit [7:0] fill);
    bit [511:0] frame;
    bit [15:0] code;
    frame = '0;
    frame[7:0] = destination;
    frame[15:8] = {6'b0, stop, start};
    frame[23:16] = length[7:0];
    frame[63:56] = crc8(frame, 0, 7);
    for (int k = 8; k < 8 + length; k++) begin
      frame[8 * k +: 8] = fill + k[7:0];
    end
    code = crc16(frame, 8, 54);
    frame[8 * 62 +: 8] = code[15:8];
    frame[8 * 63 +: 8] = code[7:0];
    return frame;
  endfunction

  // Register master. Address, direction and write data are unknown whenever reg_req is low, which
  // the specification allows.
  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
      output logic [31:0] read_data);
    int waited;
    @(posedge clk_reg);
    #(DRIVE_DELAY_NS);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'bx;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(posedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address 0x%03x", address));
    end
    read_data = reg_rdata;
    if (!write && $isunknown(read_data)) begin
      fail($sformatf("reg_rdata %h is unknown after a read of 0x%03x", read_data, address));
    end
    #(DRIVE_DELAY_NS);
    reg_req = 0;
    reg_write = 1'bx;
    reg_addr = 12'bx;
    reg_wdata = 32'bx;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(posedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays high after address 0x%03x", address));
    end
  endtask

  task automatic write_map(input bit [7:0] index, input bit [63:0] entry);
    logic [31:0] ignored;
    reg_access(1, MAP_STAGE, entry[31:0], ignored);
    reg_access(1, 12'h801 + 2 * index, entry[63:32], ignored);
  endtask

  // egress back-pressure every third cycle during traffic, so that beats also leave from the skid
  // buffer
  bit ready_pattern = 0;

  always @(negedge clk_core) begin
    out_ready <= !ready_pattern || core_edges % 3 != 0;
  end

  // ingress: one cell per credit, in_data unknown while in_valid is low
  bit [511:0] cells [$];
  int sent = 0;

  always @(negedge clk_core) begin
    if (cells.size() > 0 && credits > sent) begin
      in_valid <= 1'b1;
      in_data <= cells.pop_front();
      sent++;
    end else begin
      in_valid <= 1'b0;
      in_data <= 512'bx;
    end
  end

  function automatic bit [63:0] map_entry(input bit [15:0] destination, input bit [31:0] template,
      input bit [4:0] context_number);
    return {1'b1, 1'b1, 9'b0, context_number, template, destination};
  endfunction

  // One round: enable, a little traffic, the counters. The map survives a core reset, so it is
  // written once.
  task automatic traffic_round();
    logic [31:0] value;
    reg_access(0, ID, 0, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h", value));
    end
    reg_access(0, STATUS, 0, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("STATUS reads %h, READY clear", value));
    end
    reg_access(1, FLUSH_TIMEOUT, 64, value);
    reg_access(1, CONTROL, 1, value);
    ready_pattern = 1;
    for (int i = 0; i < FULL_CELLS; i++) begin
      cells.push_back(legacy_cell(8'h21, i == 0, i == FULL_CELLS - 1, 54, 8'(16 * i)));
    end
    cells.push_back(legacy_cell(8'h22, 1, 1, 10, 8'hA0));
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    ready_pattern = 0;
    reg_access(0, CELLS_RECEIVED, 0, value);
    if (value !== FULL_CELLS + 1) begin
      fail($sformatf("CELLS_RECEIVED reads %h", value));
    end
    reg_access(0, CELLS_SENT, 0, value);
    reg_access(0, FLUSHES, 0, value);
    reg_access(0, CONTROL, 0, value);
  endtask

  // The link layer's credits are cleared with the core.
  task automatic core_reset_alone();
    @(negedge clk_core);
    rst_core_n = 0;
    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    credits = sent;
    rst_core_n = 1;
  endtask

  task automatic register_reset_alone();
    @(posedge clk_reg);
    #(REG_PERIOD_NS / 4);
    rst_reg_n = 0;
    repeat (RESET_REG_CYCLES) @(posedge clk_reg);
    #(REG_PERIOD_NS / 4);
    rst_reg_n = 1;
  endtask

  initial begin
    rst_core_n = 0;
    rst_reg_n = 0;
    in_valid = 0;
    in_data = 512'bx;
    out_ready = 1;
    reg_req = 0;
    reg_write = 1'bx;
    reg_addr = 12'bx;
    reg_wdata = 32'bx;
    scan_en = 0;
    scan_in = '0;

    // both resets from time 0, the register reset released first
    repeat (RESET_REG_CYCLES) @(posedge clk_reg);
    #(REG_PERIOD_NS / 4);
    rst_reg_n = 1;
    repeat (2) @(posedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1;
    core_release_edge = core_edges;

    // context sweep and an idle stretch, then traffic
    repeat (IDLE_CYCLES) @(posedge clk_core);
    write_map(8'h21, map_entry(16'h1234, 32'hCAFEF00D, 5'd3));
    write_map(8'h22, map_entry(16'h5678, 32'h0BADBEEF, 5'd5));
    traffic_round();

    // each reset alone
    register_reset_alone();
    repeat (IDLE_CYCLES) @(posedge clk_core);
    core_reset_alone();
    repeat (IDLE_CYCLES) @(posedge clk_core);
    traffic_round();
    repeat (50) @(posedge clk_core);

    if (beats != 2 * ROUND_BEATS || firsts != 2 * ROUND_BEATS / 4) begin
      fail($sformatf("%0d beats and %0d new cells seen, expected %0d and %0d", beats, firsts, 2 * ROUND_BEATS,
        2 * ROUND_BEATS / 4));
    end
    $display("core cycles checked %0d, register cycles checked %0d, cells sent %0d, beats %0d, new cells %0d",
      core_checked, reg_checked, sent, beats, firsts);
    foreach (kinds[i]) begin
      $display("RESET X FAIL: %s, %0d times from %.3f ns", kinds[i], kind_count[i], kind_first[i]);
    end
    if (failures == 0) begin
      $display("RESET X PASS");
    end
    $finish;
  end
endmodule
