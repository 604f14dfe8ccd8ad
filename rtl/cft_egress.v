module cft_egress #(
  parameter CONTEXTS = 32
) (
  input clock,
  input reset,
  input test_enable,

  // ready queue head
  input head_valid,
  input [4:0] head_context,
  input [7:0] head_length,
  input [7:0] head_start,
  input head_bad,
  input head_short,
  input [15:0] head_destination,
  input [31:0] head_template,
  input [7:0] head_row,
  input [5:0] head_offset,
  output pop,

  // row links
  output [7:0] link_read_row,
  input [7:0] link_read_next,
  output reg free_valid,
  output reg [7:0] free_row,

  // staging reads
  output [7:0] read_enable_a,
  output [7:0] read_enable_b,
  output [55:0] read_address,
  input [511:0] read_data_a,
  input [511:0] read_data_b,

  // egress port
  output reg out_valid,
  input out_ready,
  output reg out_first,
  output [511:0] out_data,

  output reg count_sent
);

  // a full skid register holds every stage, the staging read data included
  reg skid_valid;
  wire advance = ~skid_valid;

  // cell start: window geometry from the segment's first byte
  wire [3:0] first_window = {1'b0, head_offset[5:3]} + {3'd0, head_offset[2:0] != 3'd0};
  wire first_row_read = first_window >= 4'd2;
  wire [2:0] start_lane = first_window[2:0] + 3'd6;
  wire [8:0] segment_end = {3'd0, head_offset} + {1'd0, head_length};

  // sequence numbers, counted as each context's cells are taken
  wire [16*CONTEXTS-1:0] sequence_all;
  wire [15:0] head_sequence = sequence_all[16*head_context +: 16];
  wire [15:0] sequence_next = head_sequence + 16'd1;

  genvar c;
  generate
    for (c = 0; c < CONTEXTS; c = c + 1) begin : sequence_slot
      reg [15:0] sequence_number;
      wire sequence_clock;

      cft_clock_gate sequence_gate (
        .clock(clock),
        .enable(reset | (pop & (head_context == c))),
        .test_enable(test_enable),
        .gated_clock(sequence_clock)
      );

      always @(posedge sequence_clock) begin
        if (reset)
          sequence_number <= 16'd0;
        else
          sequence_number <= sequence_next;
      end

      assign sequence_all[16*c +: 16] = sequence_number;
    end
  endgenerate

  // new header with its code
  wire [111:0] entry_fields = {16'd0, 3'd0, head_context, 6'd0, head_short, head_bad, head_start, head_length,
                               16'd0,
                               head_template[7:0], head_template[15:8], head_template[23:16], head_template[31:24],
                               head_destination[7:0], head_destination[15:8]};
  wire [111:0] sequence_field = {48'd0, head_sequence[7:0], head_sequence[15:8], 48'd0};
  wire [111:0] header_fields = entry_fields | sequence_field;
  wire [15:0] entry_code;
  wire [15:0] sequence_code;
  wire [15:0] header_code = entry_code ^ sequence_code;

  // The sequence number arrives late through its select, so its share of the code is formed
  // apart and added last, which the code's linearity allows.
  cft_crc #(
    .WIDTH(16),
    .POLYNOMIAL(32'h0000_1021),
    .BYTES(14)
  ) header_crc (
    .state(16'hFFFF),
    .data(entry_fields),
    .next_state(entry_code)
  );

  cft_crc #(
    .WIDTH(16),
    .POLYNOMIAL(32'h0000_1021),
    .BYTES(14)
  ) sequence_crc (
    .state(16'h0000),
    .data(sequence_field),
    .next_state(sequence_code)
  );

  // beat issue
  reg issue_valid;
  reg [1:0] issue_beat;
  reg [7:0] issue_row;
  reg [7:0] issue_next_row;
  reg [2:0] issue_lane;
  reg issue_row_free;
  reg [2:0] issue_free_left;
  reg [5:0] issue_rotate;
  reg [2:0] issue_carry;
  reg [7:0] issue_length;
  reg [127:0] header;
  wire header_clock;

  wire continuing = issue_valid & (issue_beat != 2'd3);
  wire load = advance & ~continuing & head_valid;
  wire fire = advance & issue_valid;
  wire free_now = fire & issue_row_free & (issue_free_left != 3'd0);

  assign pop = load;
  assign link_read_row = continuing ? issue_next_row : head_row;

  always @(posedge clock) begin
    if (reset) begin
      issue_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      if (advance)
        issue_valid <= continuing | head_valid;
      free_valid <= free_now;
    end
  end

  always @(posedge clock) begin
    free_row <= issue_row;
    if (advance & continuing) begin
      issue_beat <= issue_beat + 2'd1;
      issue_row <= issue_next_row;
      issue_next_row <= link_read_next;
      issue_row_free <= 1'b1;
      if (free_now)
        issue_free_left <= issue_free_left - 3'd1;
    end else if (load) begin
      issue_beat <= 2'd0;
      issue_row <= head_row;
      issue_next_row <= first_row_read ? link_read_next : head_row;
      issue_row_free <= first_row_read;
      issue_free_left <= segment_end[8:6];
      issue_lane <= start_lane;
      issue_rotate <= head_offset + 6'd48;
      issue_carry <= 3'd0 - head_offset[2:0];
      issue_length <= head_length;
    end
  end

  cft_clock_gate header_gate (
    .clock(clock),
    .enable(load),
    .test_enable(test_enable),
    .gated_clock(header_clock)
  );

  always @(posedge header_clock)
    header <= {header_code[7:0], header_code[15:8], header_fields};

  // lanes at or after the start lane read the current row, earlier lanes the next row
  wire [7:0] lane_high;

  genvar l;
  generate
    for (l = 0; l < 8; l = l + 1) begin : lane
      wire [7:0] lane_row = (l >= issue_lane) ? issue_row : issue_next_row;

      assign lane_high[l] = lane_row[7];
      assign read_enable_a[l] = fire & ~lane_row[7];
      assign read_enable_b[l] = fire & lane_row[7];
      assign read_address[7*l +: 7] = lane_row[6:0];
    end
  endgenerate

  // bytes of this beat that belong to the segment
  wire [9:0] beat_room = {2'd0, issue_length} + 10'd16 - {2'd0, issue_beat, 6'd0};
  wire [6:0] beat_limit = beat_room[9] ? 7'd0 : ((beat_room >= 10'd64) ? 7'd64 : beat_room[6:0]);

  // read stage: the macro output registers hold the data
  reg read_valid;
  reg [1:0] read_beat;
  reg [7:0] read_high;
  reg [5:0] read_rotate;
  reg [2:0] read_carry;
  reg [6:0] read_limit;

  always @(posedge clock) begin
    if (reset)
      read_valid <= 1'b0;
    else if (advance)
      read_valid <= issue_valid;
  end

  always @(posedge clock) begin
    if (advance) begin
      read_beat <= issue_beat;
      read_high <= lane_high;
      read_rotate <= issue_rotate;
      read_carry <= issue_carry;
      read_limit <= beat_limit;
    end
  end

  wire [511:0] window;

  generate
    for (l = 0; l < 8; l = l + 1) begin : window_lane
      assign window[64*l +: 64] = read_high[l] ? read_data_b[64*l +: 64] : read_data_a[64*l +: 64];
    end
  endgenerate

  wire [1023:0] window_twice = {window, window} >> {read_rotate[2:0], 3'd0};

  // realign stage 1: rotate by 1, 2 and 4 bytes
  reg align_valid;
  reg [1:0] align_beat;
  reg [2:0] align_lanes;
  reg [2:0] align_carry;
  reg [6:0] align_limit;
  reg [511:0] align_data;
  wire align_clock;

  always @(posedge clock) begin
    if (reset)
      align_valid <= 1'b0;
    else if (advance)
      align_valid <= read_valid;
  end

  always @(posedge clock) begin
    if (advance) begin
      align_beat <= read_beat;
      align_lanes <= read_rotate[5:3];
      align_carry <= read_carry;
      align_limit <= read_limit;
    end
  end

  cft_clock_gate align_gate (
    .clock(clock),
    .enable(advance & read_valid),
    .test_enable(test_enable),
    .gated_clock(align_clock)
  );

  always @(posedge align_clock)
    align_data <= window_twice[511:0];

  // realign stage 2: rotate by 8, 16 and 32 bytes, first bytes from the previous window
  wire [1023:0] aligned_twice = {align_data, align_data} >> {align_lanes, 6'd0};
  wire [511:0] aligned = aligned_twice[511:0];
  reg [55:0] carried;
  wire carried_clock;
  wire [511:0] beat;

  generate
    for (l = 0; l < 64; l = l + 1) begin : beat_byte
      wire [7:0] payload_byte;

      // at most seven bytes come from the previous window
      if (l < 7) begin : carried_byte
        assign payload_byte = (l >= align_carry) ? aligned[8*l +: 8] : carried[8*l +: 8];
      end else begin : window_byte
        assign payload_byte = aligned[8*l +: 8];
      end

      if (l < 16) begin : header_byte
        assign beat[8*l +: 8] = (align_beat == 2'd0) ? header[8*l +: 8] : ((l < align_limit) ? payload_byte : 8'd0);
      end else begin : body_byte
        assign beat[8*l +: 8] = (l < align_limit) ? payload_byte : 8'd0;
      end
    end
  endgenerate

  cft_clock_gate carried_gate (
    .clock(clock),
    .enable(advance & align_valid),
    .test_enable(test_enable),
    .gated_clock(carried_clock)
  );

  always @(posedge carried_clock)
    carried <= aligned[55:0];

  // code stage: CRC-32 contribution of the beat's data
  reg code_valid;
  reg code_first;
  reg code_last;
  reg [511:0] code_data;
  wire code_clock;
  wire [31:0] data_code;

  always @(posedge clock) begin
    if (reset)
      code_valid <= 1'b0;
    else if (advance)
      code_valid <= align_valid;
  end

  always @(posedge clock) begin
    if (advance) begin
      code_first <= align_beat == 2'd0;
      code_last <= align_beat == 2'd3;
    end
  end

  cft_clock_gate code_gate (
    .clock(clock),
    .enable(advance & align_valid),
    .test_enable(test_enable),
    .gated_clock(code_clock)
  );

  always @(posedge code_clock)
    code_data <= beat;

  cft_crc #(
    .WIDTH(32),
    .POLYNOMIAL(32'h04C1_1DB7),
    .BYTES(64)
  ) beat_crc (
    .state(32'd0),
    .data(code_data),
    .next_state(data_code)
  );

  // trailer stage: fold the code state across the four beats
  reg trailer_valid;
  reg trailer_first;
  reg trailer_last;
  reg [31:0] trailer_part;
  reg [511:0] trailer_data;
  reg [31:0] code_state;
  wire trailer_clock;
  wire [31:0] state_advanced;
  wire [31:0] state_next;
  wire [31:0] state_rewound;

  always @(posedge clock) begin
    if (reset)
      trailer_valid <= 1'b0;
    else if (advance)
      trailer_valid <= code_valid;
  end

  always @(posedge clock) begin
    if (advance) begin
      trailer_first <= code_first;
      trailer_last <= code_last;
    end
  end

  cft_clock_gate trailer_gate (
    .clock(clock),
    .enable(advance & code_valid),
    .test_enable(test_enable),
    .gated_clock(trailer_clock)
  );

  always @(posedge trailer_clock) begin
    trailer_part <= data_code;
    trailer_data <= code_data;
  end

  cft_crc #(
    .WIDTH(32),
    .POLYNOMIAL(32'h04C1_1DB7),
    .BYTES(64)
  ) state_crc (
    .state(trailer_first ? 32'hFFFF_FFFF : code_state),
    .data(512'd0),
    .next_state(state_advanced)
  );

  assign state_next = state_advanced ^ trailer_part;

  // beat 3 was coded with its last four bytes at zero, so step the state back over them
  cft_crc_rewind #(
    .WIDTH(32),
    .POLYNOMIAL(32'h04C1_1DB7),
    .BITS(32)
  ) trailer_rewind (
    .state(state_next),
    .previous_state(state_rewound)
  );

  wire [31:0] trailer = ~state_rewound;
  wire [511:0] beat_out = trailer_last ? {trailer[7:0], trailer[15:8], trailer[23:16], trailer[31:24], trailer_data[479:0]} : trailer_data;
  wire push = advance & trailer_valid;

  always @(posedge clock) begin
    if (push)
      code_state <= state_next;
  end

  // skid buffer: out_ready reaches only these registers
  reg skid_first;
  wire [7:0] skid_clocks;
  wire [7:0] out_clocks;
  wire out_load = out_ready | ~out_valid;
  wire skid_load = push & ~out_load;
  wire out_enable = reset | out_load & (skid_valid | push);

  always @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      count_sent <= 1'b0;
    end else begin
      out_valid <= ~out_load | skid_valid | push;
      skid_valid <= ~out_load & (skid_valid | push);
      count_sent <= out_valid & out_ready & out_first;
    end
  end

  // One clock gate for each 64-bit slice of the skid and output registers. A gate over all 513
  // flops of a register sits so far up the clock tree that out_ready, which steers its enable,
  // missed setup.
  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : beat_slice
      reg [63:0] skid_part;
      reg [63:0] out_part;

      cft_clock_gate skid_gate (
        .clock(clock),
        .enable(skid_load),
        .test_enable(test_enable),
        .gated_clock(skid_clocks[slice])
      );

      cft_clock_gate out_gate (
        .clock(clock),
        .enable(out_enable),
        .test_enable(test_enable),
        .gated_clock(out_clocks[slice])
      );

      always @(posedge skid_clocks[slice]) begin
        skid_part <= beat_out[64 * slice +: 64];
      end

      always @(posedge out_clocks[slice]) begin
        out_part <= skid_valid ? skid_part : beat_out[64 * slice +: 64];
      end

      assign out_data[64 * slice +: 64] = out_part;
    end
  endgenerate

  always @(posedge skid_clocks[0]) begin
    skid_first <= trailer_first;
  end

  always @(posedge out_clocks[0]) begin
    if (reset)
      out_first <= 1'b0;
    else
      out_first <= skid_valid ? skid_first : trailer_first;
  end

endmodule
