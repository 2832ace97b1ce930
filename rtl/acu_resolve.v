// Resolve: carries each check from E1 to E4 beside the region slots, holds
// the context word, and turns the registered slot results into the decision.
// The lowest enabled matching slot is found by a four-level tree that also
// carries that slot's action and secure attribute, so the context default,
// the early faults (quarantine, illegal burst, invalid context) and the
// AxPROT[1] rewrite add only a few levels after it.

module acu_resolve #(
    parameter REGION_SLOTS = 12
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    test_enable,
    input  wire                    e1_valid,
    input  wire                    e1_write,
    input  wire [70:0]             e1_payload,
    input  wire                    e1_quarantine,
    input  wire                    e1_illegal,
    input  wire                    read_done,
    input  wire [31:0]             context_rdata,
    input  wire [REGION_SLOTS-1:0] slot_hit,
    input  wire [REGION_SLOTS-1:0] slot_allowed,
    input  wire [REGION_SLOTS-1:0] slot_secure,
    input  wire [REGION_SLOTS-1:0] slot_deny_fault,
    input  wire                    quarantine_new_valid,
    input  wire [7:0]              quarantine_new_stream,
    input  wire [7:0]              lock_stream,
    output reg                     e4_valid,
    output wire                    e4_write,
    output wire [70:0]             e4_payload,
    output wire [1:0]              e4_action,
    output reg                     fault_syndrome_valid,
    output wire [63:0]             fault_syndrome,
    output wire                    fault_count_valid,
    output wire [7:0]              fault_count_stream,
    output wire [31:0]             context_word,
    output wire                    lock_busy
);

    localparam ACTION_PASS = 2'd0;
    localparam ACTION_BLOCK = 2'd1;
    localparam ACTION_FAULT = 2'd2;

    localparam CAUSE_ILLEGAL = 3'd1;
    localparam CAUSE_INVALID = 3'd2;
    localparam CAUSE_DENY = 3'd3;
    localparam CAUSE_DEFAULT = 3'd4;
    localparam CAUSE_QUARANTINE = 3'd5;

    localparam LEAVES = 16;
    localparam CONTEXT_BITS = REGION_SLOTS + 4;

    // E2 side register
    reg         e2_valid;
    reg  [73:0] e2_data;
    wire        e2_clk;
    wire        e2_write;
    wire        e2_quarantine;
    wire        e2_illegal;
    wire [70:0] e2_payload;
    wire        e1_mark;

    // A stream whose count has just reached 3 marks every check of it still
    // in flight, because those were looked up before the count changed.
    assign e1_mark = quarantine_new_valid & (e1_payload[70:63] == quarantine_new_stream);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e2_valid <= 1'b0;
        end else begin
            e2_valid <= e1_valid;
        end
    end

    acu_clock_gate u_e2_gate (
        .clk         (clk),
        .enable      (e1_valid),
        .test_enable (test_enable),
        .gated_clk   (e2_clk)
    );

    always @(posedge e2_clk) begin
        e2_data <= {e1_illegal, e1_quarantine | e1_mark, e1_write, e1_payload};
    end

    assign e2_illegal = e2_data[73];
    assign e2_quarantine = e2_data[72];
    assign e2_write = e2_data[71];
    assign e2_payload = e2_data[70:0];

    // Context word
    reg  [31:0] context_q;
    wire        context_clk;

    acu_clock_gate u_context_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (test_enable),
        .gated_clk   (context_clk)
    );

    always @(posedge context_clk) begin
        context_q <= context_rdata;
    end

    assign context_word = context_q;

    // E3 side register, with only the context fields that the decision uses
    reg                      e3_valid;
    reg  [CONTEXT_BITS+73:0] e3_data;
    wire                     e3_clk;
    wire                     e2_mark;
    wire                     e3_illegal;
    wire                     e3_quarantine;
    wire                     e3_write;
    wire [70:0]              e3_payload;
    wire                     context_valid;
    wire                     default_secure;
    wire [1:0]               default_action;
    wire [REGION_SLOTS-1:0]  slot_enable;

    assign e2_mark = quarantine_new_valid & (e2_payload[70:63] == quarantine_new_stream);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e3_valid <= 1'b0;
        end else begin
            e3_valid <= e2_valid;
        end
    end

    acu_clock_gate u_e3_gate (
        .clk         (clk),
        .enable      (e2_valid),
        .test_enable (test_enable),
        .gated_clk   (e3_clk)
    );

    always @(posedge e3_clk) begin
        e3_data <= {context_q[31], context_q[18], context_q[17:16], context_q[REGION_SLOTS-1:0],
                    e2_illegal, e2_quarantine | e2_mark, e2_write, e2_payload};
    end

    assign context_valid = e3_data[CONTEXT_BITS+73];
    assign default_secure = e3_data[CONTEXT_BITS+72];
    assign default_action = e3_data[CONTEXT_BITS+71:CONTEXT_BITS+70];
    assign slot_enable = e3_data[REGION_SLOTS+73:74];
    assign e3_illegal = e3_data[73];
    assign e3_quarantine = e3_data[72];
    assign e3_write = e3_data[71];
    assign e3_payload = e3_data[70:0];

    // Lowest matching slot
    // Node k of the tree has children 2k and 2k+1, and slot i is leaf
    // LEAVES+i, so the left child always holds the lower slots.
    wire [2*LEAVES-1:1]   node_any;
    wire [4*LEAVES-1:2]   node_action;
    wire [2*LEAVES-1:1]   node_secure;
    wire [8*LEAVES-1:4]   node_index;

    genvar leaf;
    genvar node;

    generate
        for (leaf = 0; leaf < LEAVES; leaf = leaf + 1) begin : gen_leaf
            if (leaf < REGION_SLOTS) begin : gen_slot
                assign node_any[LEAVES+leaf] = slot_hit[leaf] & slot_enable[leaf];
                assign node_action[2*(LEAVES+leaf)+1:2*(LEAVES+leaf)] = slot_allowed[leaf] ? ACTION_PASS :
                                                                        slot_deny_fault[leaf] ? ACTION_FAULT : ACTION_BLOCK;
                assign node_secure[LEAVES+leaf] = slot_secure[leaf];
            end else begin : gen_absent
                assign node_any[LEAVES+leaf] = 1'b0;
                assign node_action[2*(LEAVES+leaf)+1:2*(LEAVES+leaf)] = ACTION_PASS;
                assign node_secure[LEAVES+leaf] = 1'b0;
            end
            assign node_index[4*(LEAVES+leaf)+3:4*(LEAVES+leaf)] = leaf;
        end

        for (node = 1; node < LEAVES; node = node + 1) begin : gen_node
            wire left_any;

            assign left_any = node_any[2*node];
            assign node_any[node] = left_any | node_any[2*node+1];
            assign node_action[2*node+1:2*node] = left_any ? node_action[4*node+1:4*node] : node_action[4*node+3:4*node+2];
            assign node_secure[node] = left_any ? node_secure[2*node] : node_secure[2*node+1];
            assign node_index[4*node+3:4*node] = left_any ? node_index[8*node+3:8*node] : node_index[8*node+7:8*node+4];
        end
    endgenerate

    // Decision
    wire       slot_any;
    wire [1:0] slot_action;
    wire       slot_secure_chosen;
    wire [3:0] slot_index;
    wire       e3_mark;
    wire       quarantined;
    wire       early_fault;
    wire [1:0] region_action;
    wire       region_secure;
    wire [1:0] context_action;
    wire [1:0] action;
    wire       pass;
    wire       fault;
    wire       rewritten_prot;
    reg  [2:0] cause;
    wire [3:0] deciding_slot;

    assign slot_any = node_any[1];
    assign slot_action = node_action[3:2];
    assign slot_secure_chosen = node_secure[1];
    assign slot_index = node_index[7:4];

    assign e3_mark = quarantine_new_valid & (e3_payload[70:63] == quarantine_new_stream);
    assign quarantined = e3_quarantine | e3_mark;
    assign early_fault = quarantined | e3_illegal | ~context_valid;

    assign context_action = default_action[1] ? ACTION_FAULT : default_action[0] ? ACTION_BLOCK : ACTION_PASS;
    assign region_action = slot_any ? slot_action : context_action;
    assign region_secure = slot_any ? slot_secure_chosen : default_secure;
    assign action = early_fault ? ACTION_FAULT : region_action;
    assign pass = ~early_fault & (region_action == ACTION_PASS);
    assign fault = early_fault | region_action[1];
    assign rewritten_prot = pass ? ~region_secure : e3_payload[57];

    always @(*) begin
        if (quarantined) begin
            cause = CAUSE_QUARANTINE;
        end else if (e3_illegal) begin
            cause = CAUSE_ILLEGAL;
        end else if (~context_valid) begin
            cause = CAUSE_INVALID;
        end else if (slot_any) begin
            cause = CAUSE_DENY;
        end else begin
            cause = CAUSE_DEFAULT;
        end
    end

    assign deciding_slot = (early_fault | ~slot_any) ? 4'd15 : slot_index;

    // Quarantine count event, for faults of the check itself only
    assign fault_count_valid = e3_valid & fault & ~quarantined;
    assign fault_count_stream = e3_payload[70:63];

    // E4 decision register
    reg  [80:0] e4_data;
    wire        e4_clk;
    wire [2:0]  e4_cause;
    wire [3:0]  e4_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e4_valid <= 1'b0;
            fault_syndrome_valid <= 1'b0;
        end else begin
            e4_valid <= e3_valid;
            fault_syndrome_valid <= e3_valid & fault;
        end
    end

    acu_clock_gate u_e4_gate (
        .clk         (clk),
        .enable      (e3_valid),
        .test_enable (test_enable),
        .gated_clk   (e4_clk)
    );

    always @(posedge e4_clk) begin
        e4_data <= {deciding_slot, cause, action, e3_write,
                    e3_payload[70:58], rewritten_prot, e3_payload[56:0]};
    end

    assign e4_slot = e4_data[80:77];
    assign e4_cause = e4_data[76:74];
    assign e4_action = e4_data[73:72];
    assign e4_write = e4_data[71];
    assign e4_payload = e4_data[70:0];

    // Syndrome of the check in E4
    assign fault_syndrome = {8'd0, e4_slot, 1'b0, e4_cause, 1'b0, e4_write,
                             e4_payload[5:0], e4_payload[70:63], e4_payload[37:6]};

    // Streams between E2 and E4, for the rewrite lock
    assign lock_busy = (e2_valid & (e2_payload[70:63] == lock_stream))
                     | (e3_valid & (e3_payload[70:63] == lock_stream))
                     | (e4_valid & (e4_payload[70:63] == lock_stream));

endmodule
