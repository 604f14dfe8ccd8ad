module cft_reg_port (
    input clk_reg,
    input reg_reset,
    input clk_core,
    input core_reset,
    input reg_req,
    input reg_write,
    input [11:0] reg_addr,
    input [31:0] reg_wdata,
    output reg reg_ack,
    output reg [31:0] reg_rdata,
    input count_received,
    input count_sent,
    input count_drop_header,
    input count_drop_map,
    input count_drop_payload,
    input count_flush,
    output reg map_enable,
    output reg [11:0] flush_timeout,
    input ready,
    input [8:0] free_rows,
    output reg map_request,
    output reg map_write,
    output reg [7:0] map_index,
    output [63:0] map_write_data,
    input map_done,
    input [63:0] map_read_data
);

    localparam [11:0] ADDRESS_ID = 12'h000;
    localparam [11:0] ADDRESS_CONTROL = 12'h001;
    localparam [11:0] ADDRESS_FLUSH_TIMEOUT = 12'h002;
    localparam [11:0] ADDRESS_STATUS = 12'h003;
    localparam [11:0] ADDRESS_MAP_STAGE = 12'h004;
    localparam [11:0] ADDRESS_CELLS_RECEIVED = 12'h010;
    localparam [11:0] ADDRESS_CELLS_SENT = 12'h011;
    localparam [11:0] ADDRESS_DROP_HEADER = 12'h012;
    localparam [11:0] ADDRESS_DROP_MAP = 12'h013;
    localparam [11:0] ADDRESS_DROP_PAYLOAD = 12'h014;
    localparam [11:0] ADDRESS_FLUSHES = 12'h015;
    localparam [2:0] MAP_REGION = 3'b100;
    localparam [31:0] IDENTIFIER = 32'h43465401;
    localparam [11:0] FLUSH_TIMEOUT_RESET = 12'd2048;

    reg request_pin;
    reg write_pin;
    reg [11:0] address_pin;
    reg [31:0] write_data_pin;
    reg access_request;
    reg access_write;
    reg [11:0] access_address;
    reg [31:0] access_data;
    wire access_request_synced;
    reg access_done;
    wire access_done_synced;
    reg core_reset_flag;
    wire core_reset_flag_synced;
    wire core_reset_echo;
    reg [31:0] read_data;
    reg [31:0] register_value;
    reg map_high;
    reg [31:0] map_write_high;
    reg [31:0] map_stage;
    wire [191:0] counts;

    // port registers
    always @(posedge clk_reg) begin
        request_pin <= reg_req;
        write_pin <= reg_write;
        address_pin <= reg_addr;
        write_data_pin <= reg_wdata;
    end

    // request level to the core
    wire launch = request_pin & ~reg_ack & ~access_request & ~access_done_synced;
    wire accept = access_request & access_done_synced & ~core_reset_flag_synced;

    always @(posedge clk_reg)
        if (reg_reset)
            access_request <= 1'b0;
        else if (launch)
            access_request <= 1'b1;
        else if (accept)
            access_request <= 1'b0;

    // held from launch to the next launch, so the core samples stable bits
    always @(posedge clk_reg)
        if (launch) begin
            access_write <= write_pin;
            access_address <= address_pin;
            access_data <= write_data_pin;
        end

    // acknowledge to the port
    always @(posedge clk_reg)
        if (reg_reset)
            reg_ack <= 1'b0;
        else if (accept)
            reg_ack <= 1'b1;
        else if (~request_pin)
            reg_ack <= 1'b0;

    always @(posedge clk_reg)
        if (accept)
            reg_rdata <= read_data;

    cft_sync done_sync (
        .clock(clk_reg),
        .reset(reg_reset),
        .data_in(access_done),
        .data_out(access_done_synced)
    );

    cft_sync reset_flag_sync (
        .clock(clk_reg),
        .reset(reg_reset),
        .data_in(core_reset_flag),
        .data_out(core_reset_flag_synced)
    );

    cft_sync request_sync (
        .clock(clk_core),
        .reset(core_reset),
        .data_in(access_request),
        .data_out(access_request_synced)
    );

    cft_sync echo_sync (
        .clock(clk_core),
        .reset(core_reset),
        .data_in(core_reset_flag_synced),
        .data_out(core_reset_echo)
    );

    // core side of the handshake
    wire map_access = access_address[11:9] == MAP_REGION;
    wire map_operation = map_access & ~(access_write & ~access_address[0]);
    wire map_stage_select = (access_address == ADDRESS_MAP_STAGE) | (map_access & ~access_address[0]);
    wire start = access_request_synced & ~access_done & ~core_reset_flag & ~map_request;
    wire register_write = start & access_write;

    // After a core reset no access starts until the flag has made the round trip through clk_reg,
    // however short the reset was. A done level from before the reset is then either taken while
    // its read data is still held or masked by the flag, and never mistaken for the next access.
    always @(posedge clk_core)
        if (core_reset)
            core_reset_flag <= 1'b1;
        else if (core_reset_echo)
            core_reset_flag <= 1'b0;

    always @(posedge clk_core)
        if (core_reset)
            access_done <= 1'b0;
        else if (map_done | (start & ~map_operation))
            access_done <= 1'b1;
        else if (~access_request_synced)
            access_done <= 1'b0;

    always @(posedge clk_core)
        if (start)
            read_data <= register_value;
        else if (map_done)
            read_data <= map_high ? map_read_data[63:32] : map_read_data[31:0];

    // map access
    always @(posedge clk_core)
        if (core_reset)
            map_request <= 1'b0;
        else if (start & map_operation)
            map_request <= 1'b1;
        else if (map_done)
            map_request <= 1'b0;

    always @(posedge clk_core)
        if (start) begin
            map_write <= access_write;
            map_index <= access_address[8:1];
            map_high <= access_address[0];
            map_write_high <= access_data;
        end

    assign map_write_data = {map_write_high, map_stage};

    // control registers
    always @(posedge clk_core)
        if (core_reset)
            map_enable <= 1'b0;
        else if (register_write & (access_address == ADDRESS_CONTROL))
            map_enable <= access_data[0];

    always @(posedge clk_core)
        if (core_reset)
            flush_timeout <= FLUSH_TIMEOUT_RESET;
        else if (register_write & (access_address == ADDRESS_FLUSH_TIMEOUT))
            flush_timeout <= access_data[11:0];

    always @(posedge clk_core)
        if (register_write & map_stage_select)
            map_stage <= access_data;

    // event counters
    wire [5:0] events = {count_flush, count_drop_payload, count_drop_map, count_drop_header, count_sent, count_received};

    genvar index;
    generate
        for (index = 0; index < 6; index = index + 1) begin : event_counter
            reg [31:0] count;

            always @(posedge clk_core)
                if (core_reset)
                    count <= 32'd0;
                else if (events[index])
                    count <= count + 32'd1;

            assign counts[32 * index +: 32] = count;
        end
    endgenerate

    // read decode
    always @(*)
        case (access_address)
            ADDRESS_ID: register_value = IDENTIFIER;
            ADDRESS_CONTROL: register_value = {31'd0, map_enable};
            ADDRESS_FLUSH_TIMEOUT: register_value = {20'd0, flush_timeout};
            ADDRESS_STATUS: register_value = {7'd0, free_rows, 15'd0, ready};
            ADDRESS_MAP_STAGE: register_value = map_stage;
            ADDRESS_CELLS_RECEIVED: register_value = counts[31:0];
            ADDRESS_CELLS_SENT: register_value = counts[63:32];
            ADDRESS_DROP_HEADER: register_value = counts[95:64];
            ADDRESS_DROP_MAP: register_value = counts[127:96];
            ADDRESS_DROP_PAYLOAD: register_value = counts[159:128];
            ADDRESS_FLUSHES: register_value = counts[191:160];
            default: register_value = 32'd0;
        endcase

endmodule
