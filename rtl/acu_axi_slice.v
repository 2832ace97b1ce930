// AXI4 channel register slice.
// A shift queue of DEPTH entries whose entry 0 drives the output, so valid,
// data and ready all leave from flip-flops. New data lands behind the last
// valid entry, and a pop moves every entry one place towards the output.
// Ready is registered, so it already counts the entry taken in the cycle
// that it is computed for; accept low holds the input closed.

module acu_axi_slice #(
    parameter WIDTH = 8,
    parameter DEPTH = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_enable,
    input  wire             accept,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data,
    output wire [1:0]       count
);

    reg  [DEPTH-1:0] valid;
    reg  [1:0]       filled;
    reg              ready;
    wire             push;
    wire             pop;
    wire [1:0]       filled_next;
    wire [DEPTH-1:0] valid_next;

    assign push = in_valid & ready;
    assign pop = valid[0] & out_ready;
    assign filled_next = filled + {1'b0, push} - {1'b0, pop};

    // Occupancy
    genvar place;
    generate
        for (place = 0; place < DEPTH; place = place + 1) begin : gen_valid
            assign valid_next[place] = (filled_next > place);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= {DEPTH{1'b0}};
            filled <= 2'd0;
            ready <= 1'b0;
        end else begin
            valid <= valid_next;
            filled <= filled_next;
            ready <= accept & (filled_next < DEPTH);
        end
    end

    // Entries
    wire [WIDTH-1:0] entry [0:DEPTH];

    assign entry[DEPTH] = in_data;

    generate
        for (place = 0; place < DEPTH; place = place + 1) begin : gen_entry
            wire             take_input;
            wire             load;
            wire             gated_clk;
            reg  [WIDTH-1:0] data;

            assign take_input = push & ((pop ? filled - 2'd1 : filled) == place);
            assign load = take_input | (pop & valid[place]);

            acu_clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= take_input ? in_data : entry[place+1];
            end

            assign entry[place] = data;
        end
    endgenerate

    assign in_ready = ready;
    assign out_valid = valid[0];
    assign out_data = entry[0];
    assign count = filled;

endmodule
