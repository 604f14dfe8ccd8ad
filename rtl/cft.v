module cft #(
  parameter CONTEXTS = 24
) (
  input clk_core,
  input rst_core_n,

  // ingress
  input in_valid,
  input [511:0] in_data,
  output in_credit,

  // egress
  output out_valid,
  input out_ready,
  output out_first,
  output [511:0] out_data,

  // register port
  input clk_reg,
  input rst_reg_n,
  input reg_req,
  input reg_write,
  input [11:0] reg_addr,
  input [31:0] reg_wdata,
  output reg_ack,
  output [31:0] reg_rdata,

  // scan, stitched during layout
  input scan_en,
  input [16:0] scan_in,
  output [16:0] scan_out
);

  localparam IN_CREDITS = 4;
  localparam QUEUE_DEPTH = 41;

  assign scan_out = 17'd0;

  // resets
  wire core_reset;
  wire reg_reset;

  cft_reset_sync core_reset_sync (
    .clock(clk_core),
    .reset_n(rst_core_n),
    .reset(core_reset)
  );

  cft_reset_sync reg_reset_sync (
    .clock(clk_reg),
    .reset_n(rst_reg_n),
    .reset(reg_reset)
  );

  // register port
  wire count_received;
  wire count_sent;
  wire count_drop_header;
  wire count_drop_map;
  wire count_drop_payload;
  wire count_flush;
  wire map_enable;
  wire [11:0] flush_timeout;
  wire ready;
  wire [8:0] free_rows;
  wire map_request;
  wire map_write;
  wire [7:0] map_index;
  wire [63:0] map_write_data;
  wire map_done;
  wire [63:0] map_read_data;

  cft_reg_port reg_port (
    .clk_reg(clk_reg),
    .reg_reset(reg_reset),
    .clk_core(clk_core),
    .core_reset(core_reset),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .count_received(count_received),
    .count_sent(count_sent),
    .count_drop_header(count_drop_header),
    .count_drop_map(count_drop_map),
    .count_drop_payload(count_drop_payload),
    .count_flush(count_flush),
    .map_enable(map_enable),
    .flush_timeout(flush_timeout),
    .ready(ready),
    .free_rows(free_rows),
    .map_request(map_request),
    .map_write(map_write),
    .map_index(map_index),
    .map_write_data(map_write_data),
    .map_done(map_done),
    .map_read_data(map_read_data)
  );

  // input buffer
  wire take;
  wire head_valid;
  wire [511:0] head_data;
  wire [15:0] head_code;

  cft_in_buffer #(
    .IN_CREDITS(IN_CREDITS)
  ) in_buffer (
    .clock(clk_core),
    .reset(core_reset),
    .test_enable(scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_credit(in_credit),
    .credit_enable(ready & map_enable),
    .take(take),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_code(head_code),
    .received(count_received)
  );

  // header unit
  wire pool_room;
  wire queue_room;
  wire context_read_enable;
  wire [4:0] context_read_address;
  wire op_accept;
  wire op_drop_header;
  wire op_drop_map;
  wire op_drop_payload;
  wire op_charge;
  wire [4:0] op_context;
  wire op_sop;
  wire op_eop;
  wire [5:0] op_length;
  wire [15:0] op_destination;
  wire [31:0] op_template;
  wire op_same_fields;
  wire [431:0] op_payload;

  cft_header #(
    .CONTEXTS(CONTEXTS)
  ) header (
    .clock(clk_core),
    .reset(core_reset),
    .test_enable(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_code(head_code),
    .take(take),
    .room(pool_room & queue_room),
    .map_request(map_request),
    .map_write(map_write),
    .map_index(map_index),
    .map_write_data(map_write_data),
    .map_done(map_done),
    .map_read_data(map_read_data),
    .context_read_enable(context_read_enable),
    .context_read_address(context_read_address),
    .op_accept(op_accept),
    .op_drop_header(op_drop_header),
    .op_drop_map(op_drop_map),
    .op_drop_payload(op_drop_payload),
    .op_charge(op_charge),
    .op_context(op_context),
    .op_sop(op_sop),
    .op_eop(op_eop),
    .op_length(op_length),
    .op_destination(op_destination),
    .op_template(op_template),
    .op_same_fields(op_same_fields),
    .op_payload(op_payload)
  );

  assign count_drop_header = op_drop_header;
  assign count_drop_map = op_drop_map;
  assign count_drop_payload = op_drop_payload;

  // context pipeline
  wire [7:0] alloc_row;
  wire consume;
  wire link_write;
  wire [7:0] link_row;
  wire [7:0] link_next;
  wire write_valid;
  wire [5:0] write_offset;
  wire [7:0] write_row;
  wire [7:0] write_next_row;
  wire push;
  wire [4:0] entry_context;
  wire [7:0] entry_length;
  wire [7:0] entry_start;
  wire entry_bad;
  wire entry_short;
  wire [15:0] entry_destination;
  wire [31:0] entry_template;
  wire [7:0] entry_row;
  wire [5:0] entry_offset;
  wire [1:0] flushes_ahead;
  wire flush_push;
  wire [4:0] flush_entry_context;
  wire [7:0] flush_entry_length;
  wire [7:0] flush_entry_start;
  wire flush_entry_bad;
  wire [15:0] flush_entry_destination;
  wire [31:0] flush_entry_template;
  wire [7:0] flush_entry_row;
  wire [5:0] flush_entry_offset;

  cft_context #(
    .CONTEXTS(CONTEXTS)
  ) context_pipeline (
    .clock(clk_core),
    .reset(core_reset),
    .test_enable(scan_en),
    .flush_timeout(flush_timeout),
    .ready(ready),
    .read_enable(context_read_enable),
    .read_address(context_read_address),
    .accept(op_accept),
    .drop_header(op_drop_header),
    .charge(op_charge),
    .op_context(op_context),
    .sop(op_sop),
    .eop(op_eop),
    .length(op_length),
    .destination(op_destination),
    .template(op_template),
    .same_fields(op_same_fields),
    .alloc_row(alloc_row),
    .consume(consume),
    .link_write(link_write),
    .link_row(link_row),
    .link_next(link_next),
    .write_valid(write_valid),
    .write_offset(write_offset),
    .write_row(write_row),
    .write_next_row(write_next_row),
    .push(push),
    .entry_context(entry_context),
    .entry_length(entry_length),
    .entry_start(entry_start),
    .entry_bad(entry_bad),
    .entry_short(entry_short),
    .entry_destination(entry_destination),
    .entry_template(entry_template),
    .entry_row(entry_row),
    .entry_offset(entry_offset),
    .queue_room(queue_room),
    .flushes_ahead(flushes_ahead),
    .flush_push(flush_push),
    .flush_entry_context(flush_entry_context),
    .flush_entry_length(flush_entry_length),
    .flush_entry_start(flush_entry_start),
    .flush_entry_bad(flush_entry_bad),
    .flush_entry_destination(flush_entry_destination),
    .flush_entry_template(flush_entry_template),
    .flush_entry_row(flush_entry_row),
    .flush_entry_offset(flush_entry_offset),
    .count_flush(count_flush)
  );

  // row pool
  wire [7:0] link_read_row;
  wire [7:0] link_read_next;
  wire free_valid;
  wire [7:0] free_row;

  cft_row_pool #(
    .CONTEXTS(CONTEXTS)
  ) row_pool (
    .clock(clk_core),
    .reset(core_reset),
    .test_enable(scan_en),
    .alloc_row(alloc_row),
    .consume(consume),
    .link_write(link_write),
    .link_row(link_row),
    .link_next(link_next),
    .link_read_row(link_read_row),
    .link_read_next(link_read_next),
    .free_valid(free_valid),
    .free_row(free_row),
    .free_rows(free_rows),
    .room(pool_room)
  );

  // ingress rotator and staging buffer
  wire [7:0] write_enable_a;
  wire [7:0] write_enable_b;
  wire [55:0] write_address;
  wire [511:0] write_data;
  wire [63:0] write_mask;
  wire [7:0] read_enable_a;
  wire [7:0] read_enable_b;
  wire [55:0] read_address;
  wire [511:0] read_data_a;
  wire [511:0] read_data_b;

  cft_write_rotator write_rotator (
    .clock(clk_core),
    .reset(core_reset),
    .test_enable(scan_en),
    .valid(write_valid),
    .payload(op_payload),
    .offset(write_offset),
    .length(op_length),
    .row(write_row),
    .next_row(write_next_row),
    .write_enable_a(write_enable_a),
    .write_enable_b(write_enable_b),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask)
  );

  cft_staging staging (
    .clock(clk_core),
    .test_enable(scan_en),
    .write_enable_a(write_enable_a),
    .write_enable_b(write_enable_b),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_enable_a(read_enable_a),
    .read_enable_b(read_enable_b),
    .read_address(read_address),
    .read_data_a(read_data_a),
    .read_data_b(read_data_b)
  );

  // scheduler
  wire pop;
  wire head_ready;
  wire [4:0] head_context;
  wire [7:0] head_length;
  wire [7:0] head_start;
  wire head_bad;
  wire head_short;
  wire [15:0] head_destination;
  wire [31:0] head_template;
  wire [7:0] head_row;
  wire [5:0] head_offset;

  cft_scheduler #(
    .DEPTH(QUEUE_DEPTH)
  ) scheduler (
    .clock(clk_core),
    .reset(core_reset),
    .test_enable(scan_en),
    .push(push),
    .push_context(entry_context),
    .push_length(entry_length),
    .push_start(entry_start),
    .push_bad(entry_bad),
    .push_short(entry_short),
    .push_destination(entry_destination),
    .push_template(entry_template),
    .push_row(entry_row),
    .push_offset(entry_offset),
    .flush_push(flush_push),
    .flush_context(flush_entry_context),
    .flush_length(flush_entry_length),
    .flush_start(flush_entry_start),
    .flush_bad(flush_entry_bad),
    .flush_destination(flush_entry_destination),
    .flush_template(flush_entry_template),
    .flush_row(flush_entry_row),
    .flush_offset(flush_entry_offset),
    .flushes_ahead(flushes_ahead),
    .pop(pop),
    .head_valid(head_ready),
    .head_context(head_context),
    .head_length(head_length),
    .head_start(head_start),
    .head_bad(head_bad),
    .head_short(head_short),
    .head_destination(head_destination),
    .head_template(head_template),
    .head_row(head_row),
    .head_offset(head_offset),
    .room(queue_room)
  );

  // egress
  cft_egress #(
    .CONTEXTS(CONTEXTS)
  ) egress (
    .clock(clk_core),
    .reset(core_reset),
    .test_enable(scan_en),
    .head_valid(head_ready),
    .head_context(head_context),
    .head_length(head_length),
    .head_start(head_start),
    .head_bad(head_bad),
    .head_short(head_short),
    .head_destination(head_destination),
    .head_template(head_template),
    .head_row(head_row),
    .head_offset(head_offset),
    .pop(pop),
    .link_read_row(link_read_row),
    .link_read_next(link_read_next),
    .free_valid(free_valid),
    .free_row(free_row),
    .read_enable_a(read_enable_a),
    .read_enable_b(read_enable_b),
    .read_address(read_address),
    .read_data_a(read_data_a),
    .read_data_b(read_data_b),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_first(out_first),
    .out_data(out_data),
    .count_sent(count_sent)
  );

endmodule
