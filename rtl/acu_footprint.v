// Footprint of a burst in 4 KB granules, and illegal-burst detection.
// A legal burst never leaves the granule of its address, so only an INCR
// burst needs a sum: the position of its last beat within the granule,
// whose carry marks a 4 KB crossing and moves the last granule on by one.

module acu_footprint (
    input  wire [31:0] address,
    input  wire [7:0]  length,
    input  wire [2:0]  size,
    input  wire [1:0]  burst,
    output wire [19:0] first_granule,
    output wire [19:0] last_granule,
    output wire        illegal
);

    localparam BURST_FIXED = 2'd0;
    localparam BURST_INCR = 2'd1;
    localparam BURST_WRAP = 2'd2;
    localparam BURST_RESERVED = 2'd3;

    // Byte lanes below the transfer size
    reg [2:0] lane_mask;

    always @(*) begin
        case (size[1:0])
            2'd0: lane_mask = 3'b000;
            2'd1: lane_mask = 3'b001;
            2'd2: lane_mask = 3'b011;
            default: lane_mask = 3'b111;
        endcase
    end

    // 4 KB crossing of an INCR burst
    // The last beat lies AxLEN beats above the first, counted in beats of
    // the transfer size, so each size gets its own sum and the size only
    // picks a carry. This keeps a length shifter off the operand path to
    // the slots. Wider sizes are illegal on their own.
    wire [12:0] beat_byte;
    wire [11:0] beat_half;
    wire [10:0] beat_word;
    wire [9:0]  beat_double;
    reg         incr_carry;
    wire        crossing;

    assign beat_byte = {1'b0, address[11:0]} + {5'd0, length};
    assign beat_half = {1'b0, address[11:1]} + {4'd0, length};
    assign beat_word = {1'b0, address[11:2]} + {3'd0, length};
    assign beat_double = {1'b0, address[11:3]} + {2'd0, length};

    always @(*) begin
        case (size[1:0])
            2'd0: incr_carry = beat_byte[12];
            2'd1: incr_carry = beat_half[11];
            2'd2: incr_carry = beat_word[10];
            default: incr_carry = beat_double[9];
        endcase
    end

    assign crossing = (burst == BURST_INCR) & incr_carry;

    // Granules of the first and last byte
    // The increment is built from a carry prefix of the address alone, so
    // the crossing enters only at the last two gates of each bit.
    wire [19:0] carry_prefix;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1) begin : gen_prefix
            if (bit_index == 0) begin : gen_first
                assign carry_prefix[bit_index] = 1'b1;
            end else begin : gen_rest
                assign carry_prefix[bit_index] = &address[11+bit_index:12];
            end
        end
    endgenerate

    assign first_granule = address[31:12];
    assign last_granule = address[31:12] ^ (carry_prefix & {20{crossing}});

    // Illegal bursts
    wire size_too_wide;
    wire wrap_bad_length;
    wire wrap_unaligned;
    wire fixed_too_long;

    assign size_too_wide = size[2];
    assign wrap_bad_length = (length != 8'd1) & (length != 8'd3) & (length != 8'd7) & (length != 8'd15);
    assign wrap_unaligned = |(address[2:0] & lane_mask);
    assign fixed_too_long = |length[7:4];

    assign illegal = (burst == BURST_RESERVED)
                   | size_too_wide
                   | ((burst == BURST_WRAP) & (wrap_bad_length | wrap_unaligned))
                   | ((burst == BURST_FIXED) & fixed_too_long)
                   | crossing;

endmodule
