// Ordering tracker between the E4 decision and the downstream address slices.
// Each direction keeps an in-order stall queue and, for every ID, a count of
// passed transactions not yet answered and a count of local responses still
// open. The oldest transaction of a direction (queue head, or E4 when the
// queue is empty) leaves when its ID allows: a pass loads E5 and a block or
// fault goes to the local response store, and later ones wait behind it.

module acu_order (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        e4_valid,
    input  wire        e4_write,
    input  wire [70:0] e4_payload,
    input  wire [1:0]  e4_action,

    output wire        read_credit_return,
    output wire        write_credit_return,

    output wire        down_ar_valid,
    output wire [70:0] down_ar_data,
    input  wire [1:0]  down_ar_count,
    input  wire        down_ar_taken,
    output wire        down_aw_valid,
    output wire [70:0] down_aw_data,
    input  wire [1:0]  down_aw_count,
    input  wire        down_aw_taken,

    output wire        route_push,
    output wire        route_pass,
    output wire [70:0] route_payload,

    output wire        local_read_push,
    output wire        local_write_push,
    output wire [70:0] local_payload,
    output wire        local_fault,
    input  wire [2:0]  local_read_free,
    input  wire [3:0]  local_write_free,

    input  wire        down_read_done,
    input  wire [5:0]  down_read_done_id,
    input  wire        down_write_done,
    input  wire [5:0]  down_write_done_id,
    input  wire        local_read_done,
    input  wire [5:0]  local_read_done_id,
    input  wire        local_write_done,
    input  wire [5:0]  local_write_done_id,

    input  wire [7:0]  lock_stream,
    output wire        lock_busy
);

    localparam ADDR_WIDTH = 71;
    localparam ENTRY_WIDTH = ADDR_WIDTH + 2;
    localparam DEPTH = 8;
    localparam IDS = 64;
    localparam SHADOW_DEPTH = 3;

    // Direction inputs, 0 read and 1 write
    wire [1:0] slice_count [0:1];
    wire [1:0] slice_taken;
    wire [1:0] down_done;
    wire [5:0] down_done_id [0:1];
    wire [1:0] local_done;
    wire [5:0] local_done_id [0:1];
    wire [3:0] local_free [0:1];

    assign slice_count[0] = down_ar_count;
    assign slice_count[1] = down_aw_count;
    assign slice_taken = {down_aw_taken, down_ar_taken};
    assign down_done = {down_write_done, down_read_done};
    assign down_done_id[0] = down_read_done_id;
    assign down_done_id[1] = down_write_done_id;
    assign local_done = {local_write_done, local_read_done};
    assign local_done_id[0] = local_read_done_id;
    assign local_done_id[1] = local_write_done_id;
    assign local_free[0] = {1'b0, local_read_free};
    assign local_free[1] = local_write_free;

    // Direction results
    wire [1:0]            candidate_local;
    wire [1:0]            candidate_fault;
    wire [ADDR_WIDTH-1:0] candidate_payload [0:1];
    wire [1:0]            local_allowed;
    wire [1:0]            exit_pass;
    wire [1:0]            exit_local;
    wire [1:0]            credit_return;
    wire [1:0]            e5_valid;
    wire [ADDR_WIDTH-1:0] e5_data [0:1];
    wire [1:0]            lock_hit;

    // Shared local push port
    // Both directions feed one local_payload, so only one of them may push in
    // a cycle. The turn flips every cycle and is only used when both heads
    // are local, which keeps the arbitration off the count lookup.
    reg local_turn_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            local_turn_write <= 1'b0;
        end else begin
            local_turn_write <= !local_turn_write;
        end
    end

    assign local_allowed[0] = !local_turn_write | !candidate_local[1];
    assign local_allowed[1] = local_turn_write | !candidate_local[0];

    genvar direction;
    genvar place;
    genvar id;

    generate
        for (direction = 0; direction < 2; direction = direction + 1) begin : gen_direction
            localparam [0:0] WRITE = direction;

            reg  [DEPTH-1:0]             entry_valid;
            reg  [2:0]                   read_pointer;
            reg  [2:0]                   write_pointer;
            wire [2:0]                   next_pointer;
            reg                          queue_empty;
            reg  [5:0]                   head_id;
            reg  [1:0]                   head_action;
            reg                          e5_valid_q;
            reg  [ADDR_WIDTH-1:0]        e5_data_q;
            reg                          credit_return_q;
            wire [DEPTH*ENTRY_WIDTH-1:0] entries;
            wire [ENTRY_WIDTH-1:0]       head_entry;
            wire [ENTRY_WIDTH-1:0]       next_entry;
            wire                         next_valid;
            wire                         arrival;
            wire                         candidate_valid;
            wire [5:0]                   candidate_id;
            wire [1:0]                   candidate_action;
            wire                         candidate_pass;
            wire [2:0]                   slice_used;
            wire                         down_room;
            wire                         local_room;
            wire                         pass_ready;
            wire                         local_ready;
            wire [IDS-1:0]               pass_ok;
            wire [IDS-1:0]               local_ok;
            wire [IDS-1:0]               candidate_select;
            wire [IDS-1:0]               down_done_select;
            wire [IDS-1:0]               local_done_select;
            wire                         leaves;
            wire                         push;
            wire                         pop;

            // Candidate
            assign arrival = e4_valid & (e4_write == WRITE);
            assign head_entry = entries[ENTRY_WIDTH*read_pointer +: ENTRY_WIDTH];
            assign next_pointer = read_pointer + 3'd1;
            assign next_entry = entries[ENTRY_WIDTH*next_pointer +: ENTRY_WIDTH];
            assign next_valid = entry_valid[next_pointer];

            assign candidate_valid = !queue_empty | arrival;
            assign candidate_id = queue_empty ? e4_payload[5:0] : head_id;
            assign candidate_action = queue_empty ? e4_action : head_action;
            assign candidate_payload[direction] = queue_empty ? e4_payload : head_entry[ADDR_WIDTH-1:0];
            assign candidate_pass = candidate_valid & (candidate_action == 2'd0);
            assign candidate_local[direction] = candidate_valid & (candidate_action != 2'd0);
            assign candidate_fault[direction] = candidate_action[1];

            // Room behind the exit
            // E4 sends only while the slice entries plus E5 are below three, so
            // the slice has room for E5 at every edge.
            assign slice_used = {1'b0, slice_count[direction]} + {2'b00, e5_valid_q};
            assign down_room = (slice_used < 3'd3);
            assign local_room = (local_free[direction] != 4'd0) & local_allowed[direction];
            assign pass_ready = candidate_pass & down_room;
            assign local_ready = candidate_local[direction] & local_room;

            // Ordering loop
            // Each ID tests its own counts, so the update does not wait for the
            // 64-way lookup, which only drives the exit.
            assign exit_pass[direction] = pass_ready & pass_ok[candidate_id];
            assign exit_local[direction] = local_ready & local_ok[candidate_id];
            assign leaves = exit_pass[direction] | exit_local[direction];

            // The done IDs come from slice data without reset, so the decode
            // is masked by its valid bit to keep 4-state simulation clean.
            assign candidate_select = {{(IDS-1){1'b0}}, 1'b1} << candidate_id;
            assign down_done_select = {IDS{down_done[direction]}} & ({{(IDS-1){1'b0}}, 1'b1} << down_done_id[direction]);
            assign local_done_select = {IDS{local_done[direction]}} & ({{(IDS-1){1'b0}}, 1'b1} << local_done_id[direction]);

            for (id = 0; id < IDS; id = id + 1) begin : gen_id
                reg  [4:0] down_count;
                reg  [1:0] local_count;
                wire       down_increment;
                wire       down_decrement;
                wire       down_change;
                wire       down_clk;
                wire       local_increment;
                wire       local_decrement;

                assign pass_ok[id] = (down_count != 5'd31) & (local_count == 2'd0);
                assign local_ok[id] = (down_count == 5'd0) & (local_count != 2'd3);

                assign down_increment = candidate_select[id] & pass_ready & pass_ok[id];
                assign down_decrement = down_done_select[id];
                assign down_change = down_increment ^ down_decrement;
                assign local_increment = candidate_select[id] & local_ready & local_ok[id];
                assign local_decrement = local_done_select[id];

                acu_clock_gate u_count_gate (
                    .clk         (clk),
                    .enable      (down_change),
                    .test_enable (test_enable),
                    .gated_clk   (down_clk)
                );

                always @(posedge down_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        down_count <= 5'd0;
                    end else begin
                        down_count <= down_increment ? down_count + 5'd1 : down_count - 5'd1;
                    end
                end

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        local_count <= 2'd0;
                    end else if (local_increment & !local_decrement) begin
                        local_count <= local_count + 2'd1;
                    end else if (local_decrement & !local_increment) begin
                        local_count <= local_count - 2'd1;
                    end
                end
            end

            // Stall queue
            // E4 joins the queue when it cannot leave or when older ones wait.
            // Credits at walk entry keep the queue from overflowing.
            assign pop = !queue_empty & leaves;
            assign push = arrival & !(queue_empty & leaves);

            for (place = 0; place < DEPTH; place = place + 1) begin : gen_entry
                localparam [2:0] PLACE = place;

                reg  [ENTRY_WIDTH-1:0] data;
                wire                   load;
                wire                   gated_clk;

                assign load = push & (write_pointer == PLACE);

                acu_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (load),
                    .test_enable (test_enable),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    data <= {e4_action, e4_payload};
                end

                assign entries[ENTRY_WIDTH*place +: ENTRY_WIDTH] = data;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_valid <= {DEPTH{1'b0}};
                    read_pointer <= 3'd0;
                    write_pointer <= 3'd0;
                    queue_empty <= 1'b1;
                end else begin
                    entry_valid <= (entry_valid & ~({DEPTH{pop}} & (8'd1 << read_pointer)))
                                 | ({DEPTH{push}} & (8'd1 << write_pointer));
                    read_pointer <= read_pointer + {2'b00, pop};
                    write_pointer <= write_pointer + {2'b00, push};
                    queue_empty <= queue_empty ? !push : (pop & !push & !next_valid);
                end
            end

            // Head copy
            // The head's ID and action are kept in their own register, so the
            // count lookup starts from a flop rather than the queue read.
            wire       head_load;
            wire       head_clk;
            wire [7:0] head_next;

            assign head_load = (queue_empty & push) | (pop & (next_valid | push));
            assign head_next = (pop & next_valid) ? {next_entry[ENTRY_WIDTH-1:ADDR_WIDTH], next_entry[5:0]}
                                                  : {e4_action, e4_payload[5:0]};

            acu_clock_gate u_head_gate (
                .clk         (clk),
                .enable      (head_load),
                .test_enable (test_enable),
                .gated_clk   (head_clk)
            );

            always @(posedge head_clk) begin
                head_action <= head_next[7:6];
                head_id <= head_next[5:0];
            end

            // E5 and credit return
            wire e5_clk;

            acu_clock_gate u_e5_gate (
                .clk         (clk),
                .enable      (exit_pass[direction]),
                .test_enable (test_enable),
                .gated_clk   (e5_clk)
            );

            always @(posedge e5_clk) begin
                e5_data_q <= candidate_payload[direction];
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    e5_valid_q <= 1'b0;
                    credit_return_q <= 1'b0;
                end else begin
                    e5_valid_q <= exit_pass[direction];
                    credit_return_q <= leaves;
                end
            end

            assign e5_valid[direction] = e5_valid_q;
            assign e5_data[direction] = e5_data_q;
            assign credit_return[direction] = credit_return_q;

            // Streams in the downstream slice
            // The slice does not show its entries, so a FIFO of their streams
            // follows it, pushed as E5 enters and popped as the port takes one.
            reg  [SHADOW_DEPTH-1:0] shadow_valid;
            reg  [1:0]              shadow_write_pointer;
            reg  [1:0]              shadow_read_pointer;
            wire [SHADOW_DEPTH-1:0] shadow_hit;
            wire [SHADOW_DEPTH-1:0] shadow_push;
            wire [SHADOW_DEPTH-1:0] shadow_pop;

            for (place = 0; place < SHADOW_DEPTH; place = place + 1) begin : gen_shadow
                localparam [1:0] PLACE = place;

                reg  [7:0] stream;
                wire       gated_clk;

                assign shadow_push[place] = e5_valid_q & (shadow_write_pointer == PLACE);
                assign shadow_pop[place] = slice_taken[direction] & (shadow_read_pointer == PLACE);

                acu_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (shadow_push[place]),
                    .test_enable (test_enable),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    stream <= e5_data_q[70:63];
                end

                assign shadow_hit[place] = shadow_valid[place] & (stream == lock_stream);
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    shadow_valid <= {SHADOW_DEPTH{1'b0}};
                    shadow_write_pointer <= 2'd0;
                    shadow_read_pointer <= 2'd0;
                end else begin
                    shadow_valid <= (shadow_valid & ~shadow_pop) | shadow_push;
                    if (e5_valid_q) begin
                        shadow_write_pointer <= (shadow_write_pointer == 2'd2) ? 2'd0 : shadow_write_pointer + 2'd1;
                    end
                    if (slice_taken[direction]) begin
                        shadow_read_pointer <= (shadow_read_pointer == 2'd2) ? 2'd0 : shadow_read_pointer + 2'd1;
                    end
                end
            end

            // Lock search
            wire [DEPTH-1:0] queue_hit;

            for (place = 0; place < DEPTH; place = place + 1) begin : gen_queue_hit
                assign queue_hit[place] = entry_valid[place]
                                        & (entries[ENTRY_WIDTH*place+63 +: 8] == lock_stream);
            end

            assign lock_hit[direction] = (|queue_hit)
                                       | (e5_valid_q & (e5_data_q[70:63] == lock_stream))
                                       | (|shadow_hit);
        end
    endgenerate

    // Outputs
    wire local_write_selected;

    assign local_write_selected = candidate_local[1] & local_allowed[1];

    assign read_credit_return = credit_return[0];
    assign write_credit_return = credit_return[1];
    assign down_ar_valid = e5_valid[0];
    assign down_ar_data = e5_data[0];
    assign down_aw_valid = e5_valid[1];
    assign down_aw_data = e5_data[1];
    assign route_push = exit_pass[1] | exit_local[1];
    assign route_pass = exit_pass[1];
    assign route_payload = candidate_payload[1];
    assign local_read_push = exit_local[0];
    assign local_write_push = exit_local[1];
    assign local_payload = local_write_selected ? candidate_payload[1] : candidate_payload[0];
    assign local_fault = local_write_selected ? candidate_fault[1] : candidate_fault[0];
    assign lock_busy = |lock_hit;

endmodule
