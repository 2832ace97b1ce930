// Syndrome FIFO, written on clk and read on hclk.
// Eight entries sit in clk flops, and both pointers cross as Gray codes
// through three-stage synchronizers. Each pointer is reset only by its own
// domain's reset, and the other domain's reset state (ahb_up or core_up) clears
// it synchronously. That state crosses in two stages, so the clear acts before
// a reset pointer value can arrive.

module acu_syndrome (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hclk,
    input  wire        hrst_n,
    input  wire        test_enable,
    input  wire        ahb_up,
    input  wire        core_up,
    input  wire        fault_valid,
    input  wire [63:0] fault_syndrome,
    input  wire        mismatch_valid,
    output wire        mismatch_ready,
    input  wire [63:0] mismatch_syndrome,
    input  wire        pop,
    input  wire        clear_overflow,
    output wire [63:0] head,
    output wire        head_valid,
    output wire [3:0]  count,
    output wire        overflow,
    input  wire        irq_enable,
    output wire        irq
);

    // Stored fields: slot, cause, write, id, stream, address
    localparam ENTRY_WIDTH = 54;

    // Pointers
    reg  [3:0]             write_gray;
    reg  [2:0]             drop_gray;
    reg  [3:0]             read_gray;

    // Write side
    wire [3:0]             read_gray_clk;
    wire [3:0]             write_binary;
    wire [3:0]             write_binary_next;
    wire [3:0]             read_binary_clk;
    wire [3:0]             used;
    wire [2:0]             drop_binary;
    wire [2:0]             drop_binary_next;
    wire                   write_request;
    wire                   full;
    wire                   store;
    wire                   drop;
    wire [63:0]            syndrome;
    wire [ENTRY_WIDTH-1:0] incoming;

    acu_sync #(.STAGES(3), .WIDTH(4)) u_read_pointer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_gray),
        .q     (read_gray_clk)
    );

    assign write_binary = {write_gray[3], ^write_gray[3:2], ^write_gray[3:1], ^write_gray[3:0]};
    assign read_binary_clk = {read_gray_clk[3], ^read_gray_clk[3:2], ^read_gray_clk[3:1], ^read_gray_clk[3:0]};
    assign drop_binary = {drop_gray[2], ^drop_gray[2:1], ^drop_gray[2:0]};
    assign write_binary_next = write_binary + 4'd1;
    assign drop_binary_next = drop_binary + 3'd1;
    assign used = write_binary - read_binary_clk;
    assign full = used[3];

    // Decision faults never wait, so a mismatch syndrome waits behind one
    assign write_request = fault_valid | mismatch_valid;
    assign mismatch_ready = ~fault_valid;
    assign syndrome = fault_valid ? fault_syndrome : mismatch_syndrome;
    assign incoming = {syndrome[55:52], syndrome[50:48], syndrome[46:0]};

    // A syndrome that arrives while the AHB-Lite side is down is dropped
    // without counting as an overflow.
    assign store = write_request & ahb_up & ~full;
    assign drop = write_request & ahb_up & full;

    // Drops cross as a Gray count rather than a toggle, because several drops
    // can fall between two hclk samples and must still show as a change.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_gray <= 4'd0;
            drop_gray <= 3'd0;
        end else if (!ahb_up) begin
            write_gray <= 4'd0;
            drop_gray <= 3'd0;
        end else begin
            if (store) begin
                write_gray <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
            end
            if (drop) begin
                drop_gray <= drop_binary_next ^ {1'b0, drop_binary_next[2:1]};
            end
        end
    end

    // Entries
    wire [8*ENTRY_WIDTH-1:0] entries;

    genvar place;
    generate
        for (place = 0; place < 8; place = place + 1) begin : gen_entry
            wire                   gated_clk;
            reg  [ENTRY_WIDTH-1:0] word;

            acu_clock_gate u_gate (
                .clk         (clk),
                .enable      (store & (write_binary[2:0] == place)),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                word <= incoming;
            end

            assign entries[ENTRY_WIDTH*place +: ENTRY_WIDTH] = word;
        end
    endgenerate

    // Read side
    reg  [2:0]             drop_seen;
    reg                    overflow_flag;
    reg                    irq_flag;
    reg  [ENTRY_WIDTH-1:0] oldest;
    wire [3:0]             write_gray_hclk;
    wire [2:0]             drop_gray_hclk;
    wire [3:0]             write_binary_hclk;
    wire [3:0]             read_binary;
    wire [3:0]             read_binary_next;
    wire [3:0]             waiting;

    acu_sync #(.STAGES(3), .WIDTH(4)) u_write_pointer_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (write_gray),
        .q     (write_gray_hclk)
    );

    acu_sync #(.STAGES(3), .WIDTH(3)) u_drop_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (drop_gray),
        .q     (drop_gray_hclk)
    );

    assign write_binary_hclk = {write_gray_hclk[3], ^write_gray_hclk[3:2], ^write_gray_hclk[3:1], ^write_gray_hclk[3:0]};
    assign read_binary = {read_gray[3], ^read_gray[3:2], ^read_gray[3:1], ^read_gray[3:0]};
    assign read_binary_next = read_binary + 4'd1;
    assign waiting = write_binary_hclk - read_binary;

    // Nothing is shown while the core is down, because the write pointer
    // may still be on its way back to zero.
    assign head_valid = core_up & (waiting != 4'd0);
    assign count = {4{core_up}} & waiting;

    integer index;

    always @(*) begin
        oldest = {ENTRY_WIDTH{1'b0}};
        for (index = 0; index < 8; index = index + 1) begin
            if (read_binary[2:0] == index[2:0]) begin
                oldest = entries[ENTRY_WIDTH*index +: ENTRY_WIDTH];
            end
        end
    end

    assign head = {8'd0, oldest[53:50], 1'b0, oldest[49:47], 1'b0, oldest[46:0]} & {64{head_valid}};

    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            read_gray <= 4'd0;
        end else if (!core_up) begin
            read_gray <= 4'd0;
        end else if (pop & head_valid) begin
            read_gray <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
        end
    end

    // Overflow and interrupt
    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            drop_seen <= 3'd0;
            overflow_flag <= 1'b0;
            irq_flag <= 1'b0;
        end else begin
            drop_seen <= drop_gray_hclk;
            if (!core_up) begin
                overflow_flag <= 1'b0;
            end else if (drop_gray_hclk != drop_seen) begin
                overflow_flag <= 1'b1;
            end else if (clear_overflow) begin
                overflow_flag <= 1'b0;
            end
            irq_flag <= irq_enable & head_valid;
        end
    end

    assign overflow = overflow_flag;
    assign irq = irq_flag;

endmodule
