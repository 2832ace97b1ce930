// AHB-Lite slave on hclk.
// Registers held on hclk answer with no wait state, and bad accesses get the
// two-cycle ERROR response. An access to a core register is sent to the clk
// side as a four-phase request and holds hreadyout low until the acknowledge
// has risen and fallen again, or until the core is seen going down.

module acu_ahb #(
    parameter REGION_SLOTS = 12,
    parameter REVISION = 0
) (
    input  wire        hclk,
    input  wire        hrst_n,
    input  wire        test_enable,
    input  wire        hsel,
    input  wire [15:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire [31:0] hrdata,
    output wire        hreadyout,
    output wire        hresp,
    input  wire        core_up,
    output wire        request,
    output wire        request_write,
    output wire [15:0] request_address,
    output wire [47:0] request_wdata,
    input  wire        acknowledge,
    input  wire [47:0] response_rdata,
    input  wire        response_error,
    output wire        syndrome_pop,
    output wire        syndrome_clear_overflow,
    input  wire [63:0] syndrome_head,
    input  wire        syndrome_head_valid,
    input  wire [3:0]  syndrome_count,
    input  wire        syndrome_overflow,
    output wire        irq_enable
);

    localparam [3:0] REVISION_FIELD = REVISION[3:0];
    localparam [3:0] SLOTS_FIELD = REGION_SLOTS[3:0];
    localparam [31:0] ID_VALUE = {16'h4143, 8'h01, REVISION_FIELD, SLOTS_FIELD};

    localparam STATE_IDLE = 3'd0;
    localparam STATE_ERROR = 3'd1;
    localparam STATE_ERROR_LAST = 3'd2;
    localparam STATE_LOAD = 3'd3;
    localparam STATE_RAISE = 3'd4;
    localparam STATE_WAIT = 3'd5;
    localparam STATE_RELEASE = 3'd6;
    localparam STATE_DONE = 3'd7;

    reg  [2:0] state;
    reg  [2:0] state_next;

    // Address decode
    wire       sample;
    wire       low_page;
    wire       is_id;
    wire       is_status;
    wire       is_lock;
    wire       is_stage;
    wire       is_qclear;
    wire       is_irq_enable;
    wire       is_pop;
    wire       is_synd_addr;
    wire       is_synd_info;
    wire       is_context;
    wire       is_region;
    wire       is_local;
    wire       is_core;
    wire       is_read_only;
    wire       bad;

    assign sample = hsel & htrans[1] & hready;
    assign low_page = (haddr[15:6] == 10'd0);
    assign is_id = low_page & (haddr[5:2] == 4'd0);
    assign is_status = low_page & (haddr[5:2] == 4'd1);
    assign is_lock = low_page & (haddr[5:2] == 4'd2);
    assign is_stage = low_page & (haddr[5:2] == 4'd3);
    assign is_qclear = low_page & (haddr[5:2] == 4'd4);
    assign is_irq_enable = low_page & (haddr[5:2] == 4'd5);
    assign is_pop = low_page & (haddr[5:2] == 4'd6);
    assign is_synd_addr = low_page & (haddr[5:2] == 4'd8);
    assign is_synd_info = low_page & (haddr[5:2] == 4'd9);
    assign is_context = (haddr[15:10] == 6'b010000);
    assign is_region = haddr[15];
    assign is_local = is_id | is_status | is_stage | is_irq_enable | is_pop | is_synd_addr | is_synd_info;
    assign is_core = is_lock | is_qclear | is_context | is_region;
    assign is_read_only = is_id | is_status | is_synd_addr | is_synd_info;

    // The core_up synchronizer is cleared by our own reset, so core_up means
    // nothing for two cycles after it ends. A transfer taken then gets one wait
    // state, and a core access holds in the load state until core_up is valid.
    reg  [1:0] awake;
    reg        settle;
    wire       core_known;

    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            awake <= 2'b00;
            settle <= 1'b0;
        end else begin
            awake <= {awake[0], 1'b1};
            settle <= sample & ~awake[1];
        end
    end

    assign core_known = awake[1];

    // Region slot range and the REGION + 4 hole are checked on the core side
    assign bad = (hsize != 3'd2) | (haddr[1:0] != 2'd0) | ~(is_local | is_core) | (hwrite & is_read_only) | (is_core & ~core_up & core_known);

    // Data phase selects
    reg read_id;
    reg read_status;
    reg read_stage;
    reg read_irq_enable;
    reg read_synd_addr;
    reg read_synd_info;
    reg write_stage;
    reg write_irq_enable;
    reg write_pop;

    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            read_id <= 1'b0;
            read_status <= 1'b0;
            read_stage <= 1'b0;
            read_irq_enable <= 1'b0;
            read_synd_addr <= 1'b0;
            read_synd_info <= 1'b0;
            write_stage <= 1'b0;
            write_irq_enable <= 1'b0;
            write_pop <= 1'b0;
        end else if (hready) begin
            read_id <= sample & ~bad & ~hwrite & is_id;
            read_status <= sample & ~bad & ~hwrite & is_status;
            read_stage <= sample & ~bad & ~hwrite & is_stage;
            read_irq_enable <= sample & ~bad & ~hwrite & is_irq_enable;
            read_synd_addr <= sample & ~bad & ~hwrite & is_synd_addr;
            read_synd_info <= sample & ~bad & ~hwrite & is_synd_info;
            write_stage <= sample & ~bad & hwrite & is_stage;
            write_irq_enable <= sample & ~bad & hwrite & is_irq_enable;
            write_pop <= sample & ~bad & hwrite & is_pop;
        end
    end

    // Core access address phase
    reg         phase_write;
    reg  [15:2] phase_address;
    wire        phase_load;
    wire        phase_clk;

    assign phase_load = sample & ~bad & is_core;

    acu_clock_gate u_phase_gate (
        .clk         (hclk),
        .enable      (phase_load),
        .test_enable (test_enable),
        .gated_clk   (phase_clk)
    );

    always @(posedge phase_clk) begin
        phase_write <= hwrite;
        phase_address <= haddr[15:2];
    end

    // Sequence
    reg core_error;

    always @(*) begin
        state_next = state;
        case (state)
            STATE_ERROR: begin
                state_next = STATE_ERROR_LAST;
            end
            STATE_LOAD: begin
                if (core_known) begin
                    state_next = core_up ? STATE_RAISE : STATE_ERROR;
                end
            end
            STATE_RAISE: begin
                if (!core_up) begin
                    state_next = STATE_ERROR;
                end else if (!acknowledge) begin
                    state_next = STATE_WAIT;
                end
            end
            STATE_WAIT: begin
                if (!core_up) begin
                    state_next = STATE_ERROR;
                end else if (acknowledge) begin
                    state_next = STATE_RELEASE;
                end
            end
            STATE_RELEASE: begin
                if (!acknowledge) begin
                    state_next = core_error ? STATE_ERROR : STATE_DONE;
                end
            end
            default: begin
                if (!sample) begin
                    state_next = STATE_IDLE;
                end else if (bad) begin
                    state_next = STATE_ERROR;
                end else if (is_core) begin
                    state_next = STATE_LOAD;
                end else begin
                    state_next = STATE_IDLE;
                end
            end
        endcase
    end

    reg request_flag;

    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            state <= STATE_IDLE;
            request_flag <= 1'b0;
        end else begin
            state <= state_next;
            request_flag <= (state_next == STATE_WAIT);
        end
    end

    assign request = request_flag;
    assign hreadyout = ((state == STATE_IDLE) | (state == STATE_ERROR_LAST) | (state == STATE_DONE)) & ~settle;
    assign hresp = (state == STATE_ERROR) | (state == STATE_ERROR_LAST);

    // Request payload
    // These registers have no reset and load only in the load state, which
    // reset never enters, so a request that the core has already seen keeps
    // its staged data through an hresetn pulse.
    reg         payload_write;
    reg  [15:2] payload_address;
    reg  [47:0] payload_wdata;
    reg  [15:0] stage;
    wire        payload_load;
    wire        payload_clk;

    assign payload_load = (state == STATE_LOAD);

    acu_clock_gate u_payload_gate (
        .clk         (hclk),
        .enable      (payload_load),
        .test_enable (test_enable),
        .gated_clk   (payload_clk)
    );

    always @(posedge payload_clk) begin
        payload_write <= phase_write;
        payload_address <= phase_address;
        payload_wdata <= {stage, hwdata};
    end

    assign request_write = payload_write;
    assign request_address = {payload_address, 2'b00};
    assign request_wdata = payload_wdata;

    // Response
    reg  [31:0] core_rdata;
    wire        response_take;
    wire        response_clk;

    assign response_take = (state == STATE_WAIT) & core_up & acknowledge;

    acu_clock_gate u_response_gate (
        .clk         (hclk),
        .enable      (response_take),
        .test_enable (test_enable),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        core_rdata <= response_rdata[31:0];
    end

    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            core_error <= 1'b0;
        end else if (response_take) begin
            core_error <= response_error;
        end
    end

    // STAGE and IRQ_ENABLE
    reg  irq_enable_flag;
    wire stage_write;
    wire stage_from_core;
    wire stage_load;
    wire stage_clk;

    // A REGION read returns bits 31 to 0 and leaves bits 47 to 32 in STAGE.
    // response_error comes from clk, so it selects data here and stays out of
    // the gate enable, which follows only the acknowledge synchronizer.
    assign stage_from_core = response_take & ~payload_write & payload_address[15];
    assign stage_write = write_stage & hreadyout;
    assign stage_load = stage_write | stage_from_core;

    acu_clock_gate u_stage_gate (
        .clk         (hclk),
        .enable      (stage_load),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk or negedge hrst_n) begin
        if (!hrst_n) begin
            stage <= 16'd0;
        end else begin
            if (stage_write) begin
                stage <= hwdata[15:0];
            end else if (!response_error) begin
                stage <= response_rdata[47:32];
            end
        end
    end

    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            irq_enable_flag <= 1'b0;
        end else if (write_irq_enable & hreadyout) begin
            irq_enable_flag <= hwdata[0];
        end
    end

    assign irq_enable = irq_enable_flag;

    // SYND_POP acts in its data phase, so a read right behind it sees the next syndrome
    assign syndrome_pop = write_pop & hreadyout & hwdata[0];
    assign syndrome_clear_overflow = write_pop & hreadyout & hwdata[1];

    // Read data
    wire [31:0] status_word;
    wire [31:0] info_word;
    wire        read_core;

    assign status_word = {15'd0, syndrome_overflow, 4'd0, syndrome_count, 7'd0, core_up};
    assign info_word = {syndrome_head_valid, 7'd0, syndrome_head[55:52], 1'b0, syndrome_head[50:48], 1'b0, syndrome_head[46:32]};
    assign read_core = (state == STATE_DONE) & ~payload_write;

    assign hrdata = ({32{read_id}} & ID_VALUE)
                  | ({32{read_status}} & status_word)
                  | ({32{read_stage}} & {16'd0, stage})
                  | ({32{read_irq_enable}} & {31'd0, irq_enable_flag})
                  | ({32{read_synd_addr}} & syndrome_head[31:0])
                  | ({32{read_synd_info}} & info_word)
                  | ({32{read_core}} & core_rdata);

endmodule
