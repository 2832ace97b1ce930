// Stream quarantine: a two-bit fault count per stream that saturates at 3.
// Walk entry looks up its stream's count each cycle, and a stream at 3 is
// quarantined. The counts are held in groups of four streams, each group
// clocked only when a fault or a clear touches one of its streams.

module acu_quarantine (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_enable,
    input  wire [7:0] lookup_stream,
    output wire       lookup_hit,
    input  wire       count_valid,
    input  wire [7:0] count_stream,
    input  wire       clear_valid,
    input  wire [7:0] clear_stream,
    output reg        new_valid,
    output reg  [7:0] new_stream
);

    localparam STREAMS = 256;
    localparam GROUPS = STREAMS / 4;

    wire [STREAMS-1:0]   at_three;
    wire [STREAMS-1:0]   at_two;

    // Stream decode, by group of four and member within the group
    wire [3:0] count_member;
    wire [3:0] clear_member;

    assign count_member = 4'b0001 << count_stream[1:0];
    assign clear_member = 4'b0001 << clear_stream[1:0];

    // Fault counts
    genvar group;
    genvar member;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
            wire       group_clk;
            wire       count_here;
            wire       clear_here;
            reg  [7:0] group_count;
            wire [7:0] group_next;

            assign count_here = count_valid & (count_stream[7:2] == group);
            assign clear_here = clear_valid & (clear_stream[7:2] == group);

            acu_clock_gate u_gate (
                .clk         (clk),
                .enable      (count_here | clear_here),
                .test_enable (test_enable),
                .gated_clk   (group_clk)
            );

            for (member = 0; member < 4; member = member + 1) begin : gen_member
                wire [1:0] count;
                wire [1:0] saturated;
                wire       increment;
                wire       clear;

                assign count = group_count[2*member+1:2*member];
                assign saturated = {count[1] | count[0], count[1] | ~count[0]};
                assign increment = count_here & count_member[member];
                assign clear = clear_here & clear_member[member];

                // A clear and a fault together leave one fault counted
                assign group_next[2*member+1:2*member] = clear ? {1'b0, increment} :
                                                         increment ? saturated : count;

                assign at_three[4*group+member] = count[1] & count[0];
                assign at_two[4*group+member] = count[1] & ~count[0];
            end

            always @(posedge group_clk or negedge rst_n) begin
                if (!rst_n) begin
                    group_count <= 8'd0;
                end else begin
                    group_count <= group_next;
                end
            end
        end
    endgenerate

    assign lookup_hit = at_three[lookup_stream];

    // New quarantine, the cycle after a count reaches 3
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            new_valid <= 1'b0;
        end else begin
            new_valid <= count_valid & at_two[count_stream] & ~(clear_valid & (clear_stream == count_stream));
        end
    end

    always @(posedge clk) begin
        new_stream <= count_stream;
    end

endmodule
