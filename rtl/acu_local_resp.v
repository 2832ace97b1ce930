// Local responses and the upstream R and B multiplexers.
// Blocked and faulted reads are answered from a 4-entry store with bursts of
// zero data, and blocked and faulted writes from an 8-entry B store once the
// W buffer has drained their beats. The R multiplexer changes between
// downstream and local bursts only while no downstream burst is open, and
// the B multiplexer answers the write marked by the W buffer with SLVERR.

module acu_local_resp (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        local_read_push,
    input  wire        local_write_push,
    input  wire [70:0] local_payload,
    input  wire        local_fault,
    output wire [2:0]  local_read_free,
    output wire [3:0]  local_write_free,

    input  wire        drained_valid,
    input  wire        drained_mismatch,
    input  wire        mark_valid,
    input  wire [5:0]  mark_id,
    output wire        mark_done,

    input  wire        down_r_valid,
    output wire        down_r_ready,
    input  wire [72:0] down_r_data,
    input  wire        down_b_valid,
    output wire        down_b_ready,
    input  wire [7:0]  down_b_data,
    output wire        down_b_taken,

    output wire        up_r_valid,
    input  wire        up_r_ready,
    output wire [72:0] up_r_data,
    output wire        up_b_valid,
    input  wire        up_b_ready,
    output wire [7:0]  up_b_data,

    output wire        down_read_done,
    output wire [5:0]  down_read_done_id,
    output wire        down_write_done,
    output wire [5:0]  down_write_done_id,
    output wire        local_read_done,
    output wire [5:0]  local_read_done_id,
    output wire        local_write_done,
    output wire [5:0]  local_write_done_id
);

    localparam READ_DEPTH = 4;
    localparam WRITE_DEPTH = 8;
    localparam READ_WIDTH = 15;
    localparam IDS = 64;
    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    genvar place;

    // Read store, {fault, len, id}
    reg  [2:0]                        read_free;
    reg  [1:0]                        read_write_pointer;
    reg  [1:0]                        read_read_pointer;
    wire [READ_DEPTH*READ_WIDTH-1:0] read_entries;
    wire [READ_WIDTH-1:0]             read_head;
    wire                              read_pending;
    wire                              read_pop;

    generate
        for (place = 0; place < READ_DEPTH; place = place + 1) begin : gen_read_entry
            localparam [1:0] PLACE = place;

            reg  [READ_WIDTH-1:0] data;
            wire                  gated_clk;

            acu_clock_gate u_gate (
                .clk         (clk),
                .enable      (local_read_push & (read_write_pointer == PLACE)),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= {local_fault, local_payload[45:38], local_payload[5:0]};
            end

            assign read_entries[READ_WIDTH*place +: READ_WIDTH] = data;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_free <= 3'd4;
            read_write_pointer <= 2'd0;
            read_read_pointer <= 2'd0;
        end else begin
            read_free <= read_free - {2'd0, local_read_push} + {2'd0, read_pop};
            read_write_pointer <= read_write_pointer + {1'b0, local_read_push};
            read_read_pointer <= read_read_pointer + {1'b0, read_pop};
        end
    end

    assign read_head = read_entries[READ_WIDTH*read_read_pointer +: READ_WIDTH];
    assign read_pending = !read_free[2];
    assign local_read_free = read_free;

    // Local read burst
    reg  [7:0] local_beat;
    wire       local_last;
    wire       local_taken;
    wire       local_beat_clk;

    assign local_last = (local_beat == read_head[13:6]);

    acu_clock_gate u_local_beat_gate (
        .clk         (clk),
        .enable      (local_taken),
        .test_enable (test_enable),
        .gated_clk   (local_beat_clk)
    );

    always @(posedge local_beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            local_beat <= 8'd0;
        end else begin
            local_beat <= local_last ? 8'd0 : local_beat + 8'd1;
        end
    end

    // Open downstream bursts
    // Downstream bursts of different IDs may interleave, so each ID keeps an
    // open bit and a local burst starts only when none is open.
    reg  [IDS-1:0] down_open;
    wire           down_taken;
    wire [5:0]     down_r_id;
    wire           down_r_last;

    assign down_r_id = down_r_data[5:0];
    assign down_r_last = down_r_data[72];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            down_open <= {IDS{1'b0}};
        end else if (down_taken) begin
            down_open[down_r_id] <= !down_r_last;
        end
    end

    // R multiplexer
    // After a downstream burst ends the local store gets the next turn, and
    // after a local one the downstream side does. A local burst once offered
    // keeps the channel until its last beat.
    reg  local_owner;
    reg  prefer_local;
    wire serve_local;

    assign serve_local = local_owner
                       | (!(|down_open) & read_pending & (!down_r_valid | prefer_local));
    assign local_taken = serve_local & up_r_ready;
    assign read_pop = local_taken & local_last;
    assign down_taken = down_r_valid & !serve_local & up_r_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            local_owner <= 1'b0;
            prefer_local <= 1'b0;
        end else begin
            local_owner <= serve_local & !read_pop;
            if (down_taken & down_r_last) begin
                prefer_local <= 1'b1;
            end else if (read_pop) begin
                prefer_local <= 1'b0;
            end
        end
    end

    assign up_r_valid = serve_local | down_r_valid;
    assign up_r_data = serve_local ? {local_last, read_head[14] ? SLVERR : OKAY, 64'd0, read_head[5:0]}
                                   : down_r_data;
    assign down_r_ready = !serve_local & up_r_ready;

    assign down_read_done = down_taken & down_r_last;
    assign down_read_done_id = down_r_id;
    assign local_read_done = read_pop;
    assign local_read_done_id = read_head[5:0];

    // Write store, {error, id}
    // Entries leave in push order, which is also the routing order of the
    // dropped writes, so each drained pulse belongs to the oldest entry not
    // yet drained. A place is busy for five cycles from push until its free
    // count is seen again, through the W buffer's input register, the drop,
    // the drained pulse and the B handshake, so eight places keep blocked
    // single-beat writes at one per cycle.
    reg  [3:0]               write_free;
    reg  [3:0]               drained_count;
    reg  [2:0]               write_write_pointer;
    reg  [2:0]               write_read_pointer;
    wire [WRITE_DEPTH*7-1:0] write_entries;
    wire [6:0]               write_head;
    wire [2:0]               drained_place;
    wire                     write_ready;
    wire                     serve_local_b;
    wire                     local_b_taken;

    assign drained_place = write_read_pointer + drained_count[2:0];
    assign write_ready = (drained_count != 4'd0);

    generate
        for (place = 0; place < WRITE_DEPTH; place = place + 1) begin : gen_write_entry
            localparam [2:0] PLACE = place;

            reg  [5:0] id;
            reg        error;
            wire       load;
            wire       drain;

            assign load = local_write_push & (write_write_pointer == PLACE);
            assign drain = drained_valid & drained_mismatch & (drained_place == PLACE);

            always @(posedge clk) begin
                if (load) begin
                    id <= local_payload[5:0];
                end
            end

            // A mismatch found while draining turns the answer into SLVERR
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    error <= 1'b0;
                end else if (load) begin
                    error <= local_fault;
                end else if (drain) begin
                    error <= 1'b1;
                end
            end

            assign write_entries[7*place +: 7] = {error, id};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_free <= 4'd8;
            drained_count <= 4'd0;
            write_write_pointer <= 3'd0;
            write_read_pointer <= 3'd0;
        end else begin
            write_free <= write_free - {3'd0, local_write_push} + {3'd0, local_b_taken};
            drained_count <= drained_count + {3'd0, drained_valid} - {3'd0, local_b_taken};
            write_write_pointer <= write_write_pointer + {2'd0, local_write_push};
            write_read_pointer <= write_read_pointer + {2'd0, local_b_taken};
        end
    end

    assign write_head = write_entries[7*write_read_pointer +: 7];

    assign local_write_free = write_free;

    // B multiplexer
    reg  prefer_local_b;
    wire marked;

    assign serve_local_b = write_ready & (!down_b_valid | prefer_local_b);
    assign local_b_taken = serve_local_b & up_b_ready;
    assign down_b_ready = !serve_local_b & up_b_ready;
    assign down_b_taken = down_b_valid & down_b_ready;
    assign marked = mark_valid & (down_b_data[5:0] == mark_id);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefer_local_b <= 1'b0;
        end else if (local_b_taken) begin
            prefer_local_b <= 1'b0;
        end else if (down_b_taken) begin
            prefer_local_b <= 1'b1;
        end
    end

    assign up_b_valid = write_ready | down_b_valid;
    assign up_b_data = serve_local_b ? {write_head[6] ? SLVERR : OKAY, write_head[5:0]}
                                     : {marked ? SLVERR : down_b_data[7:6], down_b_data[5:0]};
    assign mark_done = down_b_taken & marked;

    assign down_write_done = down_b_taken;
    assign down_write_done_id = down_b_data[5:0];
    assign local_write_done = local_b_taken;
    assign local_write_done_id = write_head[5:0];

endmodule
