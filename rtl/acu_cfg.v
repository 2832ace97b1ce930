// Core side of the configuration port.
// A request from hclk arrives as a synchronized level, and we copy its write
// flag, address and data into clk registers before decoding it. LOCK and
// QCLEAR are served here, while context and region words go through the walk's
// memory port. The response is registered one cycle ahead of acknowledge, and
// acknowledge falls once the request has fallen.

module acu_cfg #(
    parameter REGION_SLOTS = 12,
    parameter REVISION = 0
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       test_enable,
    input  wire                       ready,
    input  wire                       request,
    input  wire                       request_write,
    input  wire [15:0]                request_address,
    input  wire [47:0]                request_wdata,
    output wire                       acknowledge,
    output wire [47:0]                response_rdata,
    output wire                       response_error,
    output wire                       cfg_request,
    output wire                       cfg_write,
    output wire [3:0]                 cfg_bank,
    output wire [7:0]                 cfg_index,
    output wire [47:0]                cfg_wdata,
    input  wire                       cfg_grant,
    input  wire [47:0]                slot_readback,
    input  wire [31:0]                context_word,
    output wire                       lock_enable,
    output wire [7:0]                 lock_stream,
    input  wire                       lock_busy,
    output wire                       quarantine_clear_valid,
    output wire [7:0]                 quarantine_clear_stream
);

    localparam [3:0] SLOT_COUNT = REGION_SLOTS[3:0];

    localparam STATE_IDLE = 3'd0;
    localparam STATE_DECODE = 3'd1;
    localparam STATE_MEMORY = 3'd2;
    localparam STATE_READ_WAIT = 3'd3;
    localparam STATE_READ_TAKE = 3'd4;
    localparam STATE_RESPOND = 3'd5;
    localparam STATE_RELEASE = 3'd6;

    reg [2:0] state;
    reg [2:0] state_next;

    // Request copy
    // The hclk side holds these steady while request is high, and the copy
    // is taken only after request has passed the synchronizer.
    reg         copy_write;
    reg  [15:2] copy_address;
    reg  [47:0] copy_wdata;
    wire        take_request;
    wire        request_clk;

    assign take_request = (state == STATE_IDLE) & request & ready;

    acu_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (take_request),
        .test_enable (test_enable),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        copy_write <= request_write;
        copy_address <= request_address[15:2];
        copy_wdata <= request_wdata;
    end

    // Decode
    wire [3:0] slot;
    wire       is_lock;
    wire       is_qclear;
    wire       is_context;
    wire       is_region;
    wire       is_memory;
    wire       is_error;

    assign slot = copy_address[6:3];
    assign is_lock = (copy_address == 14'h0002);
    assign is_qclear = (REVISION != 0) && (copy_address == 14'h0004);
    assign is_context = (copy_address[15:10] == 6'b010000);
    assign is_region = copy_address[15] & ~copy_address[2] & (slot < SLOT_COUNT);
    assign is_memory = is_context | is_region;
    assign is_error = ~(is_lock | is_qclear | is_memory);

    // Memory port
    reg cfg_request_flag;

    assign cfg_write = copy_write;
    assign cfg_bank = is_context ? 4'd15 : slot;
    assign cfg_index = is_context ? copy_address[9:2] : copy_address[14:7];
    assign cfg_wdata = copy_wdata;
    assign cfg_request = cfg_request_flag;

    // Sequence
    always @(*) begin
        state_next = state;
        case (state)
            STATE_IDLE: begin
                if (take_request) begin
                    state_next = STATE_DECODE;
                end
            end
            STATE_DECODE: begin
                state_next = is_memory ? STATE_MEMORY : STATE_RESPOND;
            end
            STATE_MEMORY: begin
                if (cfg_grant) begin
                    state_next = copy_write ? STATE_RESPOND : STATE_READ_WAIT;
                end
            end
            STATE_READ_WAIT: begin
                state_next = STATE_READ_TAKE;
            end
            STATE_READ_TAKE: begin
                state_next = STATE_RESPOND;
            end
            STATE_RESPOND: begin
                state_next = STATE_RELEASE;
            end
            default: begin
                if (!request) begin
                    state_next = STATE_IDLE;
                end
            end
        endcase
    end

    // After reset we wait in release for the request to fall, so a request
    // left over from before the reset is never served.
    reg acknowledge_flag;
    reg clear_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_RELEASE;
            acknowledge_flag <= 1'b0;
            cfg_request_flag <= 1'b0;
            clear_flag <= 1'b0;
        end else begin
            state <= state_next;
            acknowledge_flag <= (state_next == STATE_RELEASE) & (acknowledge_flag | (state == STATE_RESPOND));
            cfg_request_flag <= (state_next == STATE_MEMORY);
            clear_flag <= (state == STATE_DECODE) & is_qclear & copy_write;
        end
    end

    assign acknowledge = acknowledge_flag;
    assign quarantine_clear_valid = clear_flag;
    assign quarantine_clear_stream = copy_wdata[7:0];

    // Lock
    reg        held;
    reg  [8:0] lock;
    wire       lock_load;
    wire       lock_clk;

    assign lock_load = (state == STATE_DECODE) & is_lock & copy_write;

    acu_clock_gate u_lock_gate (
        .clk         (clk),
        .enable      (lock_load),
        .test_enable (test_enable),
        .gated_clk   (lock_clk)
    );

    always @(posedge lock_clk or negedge rst_n) begin
        if (!rst_n) begin
            lock <= 9'd0;
        end else begin
            lock <= copy_wdata[8:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 1'b0;
        end else begin
            held <= lock[8] & ~lock_busy;
        end
    end

    assign lock_enable = lock[8];
    assign lock_stream = lock[7:0];

    // Read data
    reg  [47:0] rdata;
    reg         error;
    wire [47:0] rdata_next;
    wire        response_load;
    wire        response_clk;

    assign rdata_next = (state == STATE_READ_TAKE) ? (is_context ? {16'd0, context_word} : slot_readback) :
                        (is_lock ? {38'd0, held, lock} : 48'd0);
    assign response_load = (state == STATE_DECODE) | (state == STATE_READ_TAKE);

    acu_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (response_load),
        .test_enable (test_enable),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        rdata <= rdata_next;
        error <= (state == STATE_DECODE) & is_error;
    end

    assign response_rdata = rdata;
    assign response_error = error;

endmodule
