// One region slot of the walk: the bank's data register, the operand copies
// of the check, and the compare of both footprint ends against base and limit.
// The word register sits under the bank's pins and the operand copies at the
// channel mouth, so each compare starts from flip-flops on both sides.

module acu_region_slot (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        read_done,
    input  wire [47:0] rdata,
    input  wire        e1_valid,
    input  wire        e1_write,
    input  wire        e1_privileged,
    input  wire [19:0] first_granule,
    input  wire [19:0] last_granule,
    input  wire        read_select,
    input  wire [47:0] read_chain_in,
    output wire [47:0] read_chain_out,
    output reg         hit,
    output reg         allowed,
    output reg         secure,
    output reg         deny_fault
);

    // Region word
    wire        word_clk;
    reg  [47:0] word_q;

    acu_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word_q <= rdata;
    end

    // Configuration read-back
    // The slots pass the selected word along the column as an OR chain, so a
    // single 48-bit bus leaves the column instead of one per slot. The select
    // is registered here, because the chain takes most of a cycle and the
    // address behind the select is held for the whole access.
    reg read_select_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select_q <= 1'b0;
        end else begin
            read_select_q <= read_select;
        end
    end

    assign read_chain_out = read_chain_in | (word_q & {48{read_select_q}});

    // Operand copies
    wire        operand_clk;
    reg  [19:0] first_q;
    reg  [19:0] last_q;
    reg         write_q;
    reg         privileged_q;

    acu_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (e1_valid),
        .test_enable (test_enable),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        first_q <= first_granule;
        last_q <= last_granule;
        write_q <= e1_write;
        privileged_q <= e1_privileged;
    end

    // Compare and permission
    wire [19:0] base;
    wire [19:0] limit;
    wire        covered;
    wire        permitted;

    assign base = word_q[47:28];
    assign limit = word_q[27:8];
    assign covered = (base <= first_q) & (first_q <= limit) & (base <= last_q) & (last_q <= limit);
    assign permitted = (write_q ? word_q[6] : word_q[7]) & (~word_q[5] | privileged_q);

    // Results are qualified by the resolve pipeline's valid, so they load
    // every cycle and need no reset.
    always @(posedge clk) begin
        hit <= covered;
        allowed <= permitted;
        secure <= word_q[4];
        deny_fault <= word_q[3];
    end

endmodule
