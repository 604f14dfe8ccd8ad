module cft_context #(
  parameter CONTEXTS = 32
) (
  input clock,
  input reset,
  input test_enable,
  input [11:0] flush_timeout,
  output ready,

  // context macro read, one stage ahead
  input read_enable,
  input [4:0] read_address,

  // operation
  input accept,
  input drop_header,
  input charge,
  input [4:0] op_context,
  input sop,
  input eop,
  input [5:0] length,
  input [15:0] destination,
  input [31:0] template,
  input same_fields,

  // row pool
  input [7:0] alloc_row,
  output consume,
  output reg link_write,
  output reg [7:0] link_row,
  output reg [7:0] link_next,

  // ingress rotator
  output write_valid,
  output [5:0] write_offset,
  output [7:0] write_row,
  output [7:0] write_next_row,

  // ready queue, segment closed by the cell
  output push,
  output [4:0] entry_context,
  output [7:0] entry_length,
  output [7:0] entry_start,
  output entry_bad,
  output entry_short,
  output [15:0] entry_destination,
  output [31:0] entry_template,
  output [7:0] entry_row,
  output [5:0] entry_offset,

  // ready queue, segment closed by a flush
  input queue_room,
  output [1:0] flushes_ahead,
  output flush_push,
  output [4:0] flush_entry_context,
  output [7:0] flush_entry_length,
  output [7:0] flush_entry_start,
  output flush_entry_bad,
  output [15:0] flush_entry_destination,
  output [31:0] flush_entry_template,
  output [7:0] flush_entry_row,
  output [5:0] flush_entry_offset,

  output reg count_flush
);

  localparam [7:0] SEGMENT = 8'd236;
  localparam [7:0] NO_START = 8'd255;
  localparam integer LAST_CONTEXT = CONTEXTS - 1;

  // reset sweep of the context macro
  reg sweeping;
  reg [4:0] sweep_context;

  always @(posedge clock) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_context <= 5'd0;
    end else if (sweeping) begin
      sweep_context <= sweep_context + 5'd1;
      if (sweep_context == LAST_CONTEXT[4:0])
        sweeping <= 1'b0;
    end
  end

  assign ready = ~sweeping;

  // context macro word: write row and offset
  wire [45:0] stored;

  // one cell back: this operation's reads fell on the edge that ended the previous one
  reg previous_accept;
  reg previous_pointer;
  reg previous_bad_write;
  reg previous_drop_header;
  reg same;
  reg [4:0] previous_context;
  reg [5:0] previous_base_offset;
  reg [5:0] previous_step;
  reg [5:0] previous_split_step;
  reg [7:0] previous_start;
  reg [7:0] previous_fill;
  reg previous_split;
  reg previous_open;
  reg previous_bad;
  reg [15:0] previous_destination;
  reg [31:0] previous_template;

  // two cells back: the macro is written from the registered result a cycle after the pointer stage
  reg older_write;
  reg same_older;
  reg [7:0] older_row;
  reg [5:0] older_offset;

  // rows are resolved a cycle late from the registered choice, off the macro path
  wire [7:0] previous_row = link_write ? link_next : link_row;
  wire [7:0] previous_read_row = previous_split ? link_next : link_row;
  wire [5:0] previous_offset = previous_base_offset + previous_step;
  wire [5:0] previous_read_offset = previous_base_offset + previous_split_step;

  cft_context_ram ram (
    .clock(clock),
    .test_enable(test_enable),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(stored),
    .write_enable(sweeping | previous_accept),
    .write_address(sweeping ? sweep_context : previous_context),
    .write_data(sweeping ? {32'd0, 6'd0, 3'd0, sweep_context} : {32'd0, previous_offset, previous_row})
  );

  wire forward = previous_accept & same;
  wire forward_older = ~forward & older_write & same_older;
  wire [7:0] current_row = forward ? previous_row : (forward_older ? older_row : stored[7:0]);
  wire [5:0] current_offset = forward ? previous_offset : (forward_older ? older_offset : stored[13:8]);

  // flush pipeline: pick, select, close
  reg flush_valid;
  reg [4:0] flush_context;
  reg flush_closing;
  reg [4:0] closing_context;
  reg [7:0] closing_fill;
  reg closing_cancelled;
  reg same_closing;

  wire flush_close = flush_closing & (closing_fill != 8'd0) & ~closing_cancelled;
  wire flush_same = flush_close & same_closing;

  assign flushes_ahead = {1'b0, flush_valid} + {1'b0, flush_closing};

  // per-context flops, selected a stage ahead like the macro read
  wire [8*CONTEXTS-1:0] fill_all;
  wire [8*CONTEXTS-1:0] start_all;
  wire [8*CONTEXTS-1:0] read_row_all;
  wire [6*CONTEXTS-1:0] read_offset_all;
  wire [16*CONTEXTS-1:0] destination_all;
  wire [32*CONTEXTS-1:0] template_all;
  wire [CONTEXTS-1:0] open_all;
  wire [CONTEXTS-1:0] bad_all;
  wire [31:0] expired;

  reg [7:0] fill_ahead;
  reg [7:0] start_ahead;
  reg [7:0] read_row_ahead;
  reg [5:0] read_offset_ahead;
  reg open_ahead;
  reg bad_ahead;
  reg [15:0] destination_ahead;
  reg [31:0] template_ahead;
  wire ahead_clock;

  cft_clock_gate ahead_gate (
    .clock(clock),
    .enable(read_enable),
    .test_enable(test_enable),
    .gated_clock(ahead_clock)
  );

  // Read pointers are written a cycle late, so the one written on this edge is taken from the
  // previous operation. A flush that closes the context on this edge empties it.
  wire read_pointer_late = previous_pointer & (read_address == previous_context);
  wire flush_hit = flush_close & (read_address == closing_context);

  always @(posedge ahead_clock) begin
    fill_ahead <= flush_hit ? 8'd0 : fill_all[8*read_address +: 8];
    start_ahead <= start_all[8*read_address +: 8];
    read_row_ahead <= read_pointer_late ? previous_read_row : read_row_all[8*read_address +: 8];
    read_offset_ahead <= read_pointer_late ? previous_read_offset : read_offset_all[6*read_address +: 6];
    open_ahead <= open_all[read_address];
    bad_ahead <= ~flush_hit & bad_all[read_address];
    destination_ahead <= destination_all[16*read_address +: 16];
    template_ahead <= template_all[32*read_address +: 32];
  end

  // a header drop one back has marked every open packet
  wire [7:0] fill = (same & previous_accept) ? previous_fill : fill_ahead;
  wire [7:0] current_start = (same & previous_accept) ? previous_start : start_ahead;
  wire [7:0] read_row = (same & previous_pointer) ? previous_read_row : read_row_ahead;
  wire [5:0] read_offset = (same & previous_pointer) ? previous_read_offset : read_offset_ahead;
  wire open_packet = (same & previous_accept) ? previous_open : open_ahead;
  wire bad = (same & previous_bad_write) ? previous_bad : (bad_ahead | (previous_drop_header & open_ahead));
  wire [15:0] last_destination = (same & previous_accept) ? previous_destination : destination_ahead;
  wire [31:0] last_template = (same & previous_accept) ? previous_template : template_ahead;

  // Carries compare the offset with the room left in the row, which is known early.
  wire [6:0] row_room = 7'd64 - {1'b0, length};
  wire carry = forward ? ({1'b0, previous_offset} >= row_room) : (forward_older ? ({1'b0, older_offset} >= row_room) : ({1'b0, stored[13:8]} >= row_room));
  wire [7:0] fill_sum = fill + {2'b0, length};
  wire [8:0] fill_sum_ahead = {1'b0, fill_ahead} + {3'b0, length};
  wire [8:0] fill_sum_previous = {1'b0, previous_fill} + {3'b0, length};

  // segment decisions for both fill sources first, so that the forward select comes last
  wire full = (same & previous_accept) ? (fill_sum_previous >= {1'b0, SEGMENT}) : (fill_sum_ahead >= {1'b0, SEGMENT});
  wire filled = (same & previous_accept) ? (previous_fill != 8'd0) : (fill_ahead != 8'd0);

  // A cell under other map fields than the open segment's bytes cuts the segment, and a flush
  // closing this context in the same cycle takes the segment without the cell. Either way the
  // cell's bytes start the next segment.
  wire differ_ahead = (destination != destination_ahead) | (template != template_ahead);
  wire differ = (same & previous_accept) ? ~same_fields : differ_ahead;
  wire cut = accept & filled & differ & ~flush_same;
  wire restart = cut | flush_same;
  wire fresh = ~filled | restart;
  wire close_full = accept & full & ~restart;

  assign consume = accept & carry;

  // the next segment starts inside this cell, at most 54 bytes on
  wire [5:0] remaining = SEGMENT[5:0] - fill[5:0];
  wire [6:0] split_room = 7'd64 - {1'b0, remaining};
  wire split_carry = forward ? ({1'b0, previous_offset} >= split_room) : (forward_older ? ({1'b0, older_offset} >= split_room) : ({1'b0, stored[13:8]} >= split_room));

  // Packet marks. A cut inside a packet marks both segments. A cell under other fields that
  // meets an open packet with no segment to cut, after an exact full close or a flush, marks the
  // next segment, since the packet's earlier bytes have already left under the old fields.
  wire bad_mark = accept & (sop == open_packet);
  wire split = differ & open_packet;
  wire bad_kept = bad & ~flush_same;
  wire [7:0] start = (sop & (current_start == NO_START)) ? fill : current_start;
  wire [7:0] fill_left = fill_sum - SEGMENT;
  wire [7:0] fill_next = restart ? {2'b0, length} : (full ? fill_left : fill_sum);
  wire [7:0] start_next = fresh ? (sop ? 8'd0 : NO_START) : (full ? NO_START : start);
  wire bad_next = accept ? (split | (cut ? bad_mark : (~close_full & (bad_kept | bad_mark)))) : (bad_kept | open_packet);
  wire bad_write = accept | charge;

  always @(posedge clock) begin
    if (reset) begin
      previous_accept <= 1'b0;
      previous_pointer <= 1'b0;
      previous_bad_write <= 1'b0;
      previous_drop_header <= 1'b0;
      older_write <= 1'b0;
    end else begin
      previous_accept <= accept;
      older_write <= previous_accept;

      previous_pointer <= close_full | (accept & fresh);
      previous_bad_write <= bad_write;
      previous_drop_header <= drop_header;
    end
  end

  always @(posedge clock) begin
    same <= read_address == op_context;
    same_older <= read_address == previous_context;
    same_closing <= read_address == flush_context;

    previous_context <= op_context;
    older_row <= previous_row;
    older_offset <= previous_offset;
    previous_base_offset <= current_offset;
    previous_step <= accept ? length : 6'd0;
    previous_start <= start_next;
    previous_fill <= fill_next;
    previous_split <= close_full & split_carry;
    previous_split_step <= close_full ? remaining : 6'd0;
    previous_open <= ~eop;
    previous_bad <= bad_next;
    previous_destination <= destination;
    previous_template <= template;
  end

  // flush timers restart on every accepted cell
  wire timeout_enabled = flush_timeout != 12'd0;

  genvar c;
  generate
    for (c = 0; c < CONTEXTS; c = c + 1) begin : slot
      wire selected = op_context == c;
      wire flushed = flush_close & (closing_context == c);
      reg [7:0] fill_level;
      reg [7:0] segment_start;
      reg [7:0] read_pointer_row;
      reg [5:0] read_pointer_offset;
      reg [11:0] timer;
      reg open_flag;
      reg bad_flag;
      reg [15:0] destination_kept;
      reg [31:0] template_kept;
      wire cell_clock;

      // a cell and a flush of this context in one cycle: the cell's result already has the flush in it
      always @(posedge clock) begin
        if (reset) begin
          fill_level <= 8'd0;
          read_pointer_row <= c;
          read_pointer_offset <= 6'd0;
          open_flag <= 1'b0;
          bad_flag <= 1'b0;
        end else begin
          if (selected & accept)
            fill_level <= fill_next;
          else if (flushed)
            fill_level <= 8'd0;
          if (previous_pointer & (previous_context == c)) begin
            read_pointer_row <= previous_read_row;
            read_pointer_offset <= previous_read_offset;
          end
          if (selected & accept)
            open_flag <= ~eop;
          if (selected & bad_write)
            bad_flag <= bad_next;
          else if (flushed)
            bad_flag <= drop_header & open_flag;
          else if (drop_header)
            bad_flag <= bad_flag | open_flag;
        end
      end

      always @(posedge clock) begin
        if (selected & accept)
          timer <= 12'd1;
        else if (timer != 12'hFFF)
          timer <= timer + 12'd1;
      end

      cft_clock_gate cell_gate (
        .clock(clock),
        .enable(selected & accept),
        .test_enable(test_enable),
        .gated_clock(cell_clock)
      );

      // the segment start is read only while the segment holds bytes, so it needs no reset
      always @(posedge cell_clock) begin
        segment_start <= start_next;
        destination_kept <= destination;
        template_kept <= template;
      end

      assign fill_all[8*c +: 8] = fill_level;
      assign start_all[8*c +: 8] = segment_start;
      assign read_row_all[8*c +: 8] = read_pointer_row;
      assign read_offset_all[6*c +: 6] = read_pointer_offset;
      assign destination_all[16*c +: 16] = destination_kept;
      assign template_all[32*c +: 32] = template_kept;
      assign open_all[c] = open_flag;
      assign bad_all[c] = bad_flag;
      assign expired[c] = timeout_enabled & (timer >= flush_timeout) & (fill_level != 8'd0);
    end

    for (c = CONTEXTS; c < 32; c = c + 1) begin : absent
      assign expired[c] = 1'b0;
    end
  endgenerate

  // flush pick: lowest expired context that has no flush in flight
  wire [31:0] busy = ({31'd0, flush_valid} << flush_context) | ({31'd0, flush_closing} << closing_context);
  wire [31:0] candidates = expired & ~busy;
  wire candidate_found;
  wire [4:0] candidate;

  cft_find_first #(
    .WIDTH(32),
    .INDEX_BITS(5),
    .GROUP(8)
  ) flush_pick (
    .bits(candidates),
    .found(candidate_found),
    .index(candidate),
    .first()
  );

  // The flush closes two cycles after the pick, beside whatever cell is in the pointer stage. A
  // cell of the same context one cycle before the close has restarted the timer and cancels it.
  always @(posedge clock) begin
    if (reset) begin
      flush_valid <= 1'b0;
      flush_closing <= 1'b0;
      count_flush <= 1'b0;
      link_write <= 1'b0;
    end else begin
      flush_valid <= candidate_found & queue_room;
      flush_closing <= flush_valid;
      count_flush <= flush_close;
      link_write <= consume;
    end
  end

  always @(posedge clock) begin
    flush_context <= candidate;
    closing_context <= flush_context;
    closing_fill <= fill_all[8*flush_context +: 8];
    closing_cancelled <= accept & (op_context == flush_context);
    link_row <= current_row;
    link_next <= alloc_row;
  end

  // ingress rotator
  assign write_valid = accept;
  assign write_offset = current_offset;
  assign write_row = current_row;
  assign write_next_row = alloc_row;

  // queue entry of a full or cut segment
  assign push = close_full | cut;
  assign entry_context = op_context;
  assign entry_length = cut ? fill : SEGMENT;
  assign entry_start = cut ? current_start : start;
  assign entry_bad = cut ? (bad | open_packet) : (bad | bad_mark);
  assign entry_short = cut;
  assign entry_destination = last_destination;
  assign entry_template = last_template;
  assign entry_row = read_row;
  assign entry_offset = read_offset;

  // queue entry of a flushed segment, from the context's flops
  assign flush_push = flush_close;
  assign flush_entry_context = closing_context;
  assign flush_entry_length = closing_fill;
  assign flush_entry_start = start_all[8*closing_context +: 8];
  assign flush_entry_bad = bad_all[closing_context];
  assign flush_entry_destination = destination_all[16*closing_context +: 16];
  assign flush_entry_template = template_all[32*closing_context +: 32];
  assign flush_entry_row = read_row_all[8*closing_context +: 8];
  assign flush_entry_offset = read_offset_all[6*closing_context +: 6];

endmodule
