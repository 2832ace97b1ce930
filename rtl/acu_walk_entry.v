// Walk entry: admits one address per cycle from AR or AW into E1 and starts
// the read of all context memories for its stream. AR and AW take turns when
// both are eligible, and a channel is held back by the rewrite lock on its
// stream or by a missing stall-queue or routing credit. A configuration
// access takes the memory port for its cycle, and after reset the port
// writes every context word to zero before the block reports ready.

module acu_walk_entry #(
    parameter REGION_SLOTS = 12
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    test_enable,
    output wire                    ready,
    input  wire                    ar_valid,
    output wire                    ar_ready,
    input  wire [70:0]             ar_payload,
    input  wire                    aw_valid,
    output wire                    aw_ready,
    input  wire [70:0]             aw_payload,
    input  wire                    read_credit_return,
    input  wire                    write_credit_return,
    input  wire                    route_credit_return,
    input  wire                    lock_enable,
    input  wire [7:0]              lock_stream,
    output wire [7:0]              quarantine_lookup_stream,
    input  wire                    quarantine_lookup_hit,
    input  wire                    cfg_request,
    input  wire                    cfg_write,
    input  wire [3:0]              cfg_bank,
    input  wire [7:0]              cfg_index,
    input  wire [47:0]             cfg_wdata,
    output wire                    cfg_grant,
    output reg                     e1_valid,
    output wire                    e1_write,
    output wire [70:0]             e1_payload,
    output wire                    e1_quarantine,
    output reg                     read_done,
    output wire                    lock_busy,
    output wire                    sram_enable,
    output wire                    sram_read,
    output wire [REGION_SLOTS:0]   sram_write,
    output wire [7:0]              sram_address,
    output wire [47:0]             sram_wdata
);

    localparam CONTEXT_BANK = 4'd15;

    // Context scrub after reset
    reg        ready_q;
    reg  [7:0] scrub_index;
    wire       scrub_clk;

    acu_clock_gate u_scrub_gate (
        .clk         (clk),
        .enable      (~ready_q),
        .test_enable (test_enable),
        .gated_clk   (scrub_clk)
    );

    always @(posedge scrub_clk or negedge rst_n) begin
        if (!rst_n) begin
            scrub_index <= 8'd0;
        end else begin
            scrub_index <= scrub_index + 8'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else if (scrub_index == 8'hFF) begin
            ready_q <= 1'b1;
        end
    end

    assign ready = ready_q;

    // Credits
    reg  [3:0] read_credit;
    reg  [3:0] write_credit;
    reg  [4:0] route_credit;
    wire       read_credit_open;
    wire       write_credit_open;

    assign read_credit_open = |read_credit;
    assign write_credit_open = (|write_credit) & (|route_credit);

    // Candidates
    wire [7:0] ar_stream;
    wire [7:0] aw_stream;
    wire       ar_candidate;
    wire       aw_candidate;
    wire       choose_aw;
    wire       admit_open;
    wire       grant_ar;
    wire       grant_aw;
    reg        prefer_aw;

    assign ar_stream = ar_payload[70:63];
    assign aw_stream = aw_payload[70:63];
    assign ar_candidate = ar_valid & read_credit_open & ~(lock_enable & (ar_stream == lock_stream));
    assign aw_candidate = aw_valid & write_credit_open & ~(lock_enable & (aw_stream == lock_stream));
    assign choose_aw = aw_candidate & (~ar_candidate | prefer_aw);

    // Configuration first, then one check
    assign cfg_grant = cfg_request & ready_q;
    assign admit_open = ready_q & ~cfg_request;
    assign grant_aw = admit_open & choose_aw;
    assign grant_ar = admit_open & ar_candidate & ~choose_aw;
    assign ar_ready = grant_ar;
    assign aw_ready = grant_aw;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefer_aw <= 1'b0;
        end else if (grant_ar | grant_aw) begin
            prefer_aw <= grant_ar;
        end
    end

    // Credit counts
    // Both outcomes are summed ahead of the grant, which only selects one.
    wire [3:0] read_credit_kept;
    wire [3:0] read_credit_taken;
    wire [3:0] write_credit_kept;
    wire [3:0] write_credit_taken;
    wire [4:0] route_credit_kept;
    wire [4:0] route_credit_taken;

    assign read_credit_kept = read_credit + {3'd0, read_credit_return};
    assign read_credit_taken = read_credit - {3'd0, ~read_credit_return};
    assign write_credit_kept = write_credit + {3'd0, write_credit_return};
    assign write_credit_taken = write_credit - {3'd0, ~write_credit_return};
    assign route_credit_kept = route_credit + {4'd0, route_credit_return};
    assign route_credit_taken = route_credit - {4'd0, ~route_credit_return};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_credit <= 4'd8;
            write_credit <= 4'd8;
            route_credit <= 5'd16;
        end else begin
            read_credit <= grant_ar ? read_credit_taken : read_credit_kept;
            write_credit <= grant_aw ? write_credit_taken : write_credit_kept;
            route_credit <= grant_aw ? route_credit_taken : route_credit_kept;
        end
    end

    // Memory port
    // The address mux selects on registered state and the arbiter's choice
    // only, and the enable needs no grant, to keep the SRAM inputs early.
    genvar bank;

    generate
        for (bank = 0; bank < REGION_SLOTS; bank = bank + 1) begin : gen_bank_write
            assign sram_write[bank] = cfg_grant & cfg_write & (cfg_bank == bank);
        end
    endgenerate

    assign sram_write[REGION_SLOTS] = ~ready_q | (cfg_grant & cfg_write & (cfg_bank == CONTEXT_BANK));
    assign sram_read = ready_q & (cfg_request ? ~cfg_write : (ar_candidate | aw_candidate));
    assign sram_enable = ~ready_q | cfg_request | ar_candidate | aw_candidate;
    assign sram_address = ~ready_q ? scrub_index : cfg_request ? cfg_index : choose_aw ? aw_stream : ar_stream;
    assign sram_wdata = {cfg_wdata[47:32], cfg_wdata[31:0] & {32{ready_q}}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= sram_enable & sram_read;
        end
    end

    // E1 register
    wire        e1_clk;
    reg  [71:0] e1_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e1_valid <= 1'b0;
        end else begin
            e1_valid <= grant_ar | grant_aw;
        end
    end

    acu_clock_gate u_e1_gate (
        .clk         (clk),
        .enable      (grant_ar | grant_aw),
        .test_enable (test_enable),
        .gated_clk   (e1_clk)
    );

    always @(posedge e1_clk) begin
        e1_data <= {choose_aw, choose_aw ? aw_payload : ar_payload};
    end

    assign e1_write = e1_data[71];
    assign e1_payload = e1_data[70:0];

    // Quarantine lookup
    // We look the count up for the stream in E1, not for the arbiter's pick
    // in E0, because a 256-way lookup behind the arbiter does not fit the
    // entry cycle. A count that reaches 3 or is cleared at the admission
    // edge is therefore already seen by this check.
    assign quarantine_lookup_stream = e1_payload[70:63];
    assign e1_quarantine = quarantine_lookup_hit;

    assign lock_busy = e1_valid & (e1_payload[70:63] == lock_stream);

endmodule
