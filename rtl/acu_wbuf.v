// W holding buffer between the upstream and downstream W slices.
// Beats wait in a 16-beat FIFO until the routing queue, filled in AW exit
// order, says whether their burst passed. We count each burst from AWLEN, so
// passed beats leave with our own WLAST, dropped beats are consumed, and an
// upstream WLAST that disagrees is repaired by padding or dropping beats.
// A passed write with such a mismatch is kept alone downstream until its B
// has returned, so that the B multiplexer can answer it with SLVERR.

module acu_wbuf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        up_w_valid,
    output wire        up_w_ready,
    input  wire [72:0] up_w_data,
    output wire        down_w_valid,
    input  wire        down_w_ready,
    output wire [72:0] down_w_data,

    input  wire        route_push,
    input  wire        route_pass,
    input  wire [70:0] route_payload,
    output wire        route_credit_return,

    output wire        drained_valid,
    output wire        drained_mismatch,
    input  wire        down_b_taken,
    output wire        mark_valid,
    output wire [5:0]  mark_id,
    input  wire        mark_done,

    output wire        syndrome_valid,
    input  wire        syndrome_ready,
    output wire [63:0] syndrome
);

    localparam W_WIDTH = 73;
    localparam BEATS = 16;
    localparam ROUTE_WIDTH = 55;
    localparam ROUTES = 16;

    genvar place;

    // Beat FIFO
    reg  [4:0]                 fifo_count;
    reg  [3:0]                 fifo_write_pointer;
    reg  [3:0]                 fifo_read_pointer;
    wire [BEATS*W_WIDTH-1:0]   fifo_entries;
    wire [W_WIDTH-1:0]         fifo_head;
    wire                       fifo_push;
    wire                       fifo_pop;

    assign up_w_ready = !fifo_count[4];
    assign fifo_push = up_w_valid & !fifo_count[4];

    generate
        for (place = 0; place < BEATS; place = place + 1) begin : gen_beat
            localparam [3:0] PLACE = place;

            reg  [W_WIDTH-1:0] data;
            wire               gated_clk;

            acu_clock_gate u_gate (
                .clk         (clk),
                .enable      (fifo_push & (fifo_write_pointer == PLACE)),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= up_w_data;
            end

            assign fifo_entries[W_WIDTH*place +: W_WIDTH] = data;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_count <= 5'd0;
            fifo_write_pointer <= 4'd0;
            fifo_read_pointer <= 4'd0;
        end else begin
            fifo_count <= fifo_count + {4'd0, fifo_push} - {4'd0, fifo_pop};
            fifo_write_pointer <= fifo_write_pointer + {3'd0, fifo_push};
            fifo_read_pointer <= fifo_read_pointer + {3'd0, fifo_pop};
        end
    end

    assign fifo_head = fifo_entries[W_WIDTH*fifo_read_pointer +: W_WIDTH];

    // Routing input register
    // The push is decided late in the cycle by the ordering tracker's exit
    // test, so we register it before it reaches the queue's clock gates.
    reg         push_q;
    reg         pass_q;
    reg  [70:0] payload_q;
    wire        push_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_q <= 1'b0;
        end else begin
            push_q <= route_push;
        end
    end

    acu_clock_gate u_push_gate (
        .clk         (clk),
        .enable      (route_push),
        .test_enable (test_enable),
        .gated_clk   (push_clk)
    );

    always @(posedge push_clk) begin
        pass_q <= route_pass;
        payload_q <= route_payload;
    end

    // Routing queue
    // An entry is {pass, len, id, stream, addr}, and its low 46 bits are laid
    // out as in a syndrome.
    reg  [4:0]                  route_count;
    reg  [3:0]                  route_write_pointer;
    reg  [3:0]                  route_read_pointer;
    wire [3:0]                  route_next_pointer;
    wire [ROUTES*ROUTE_WIDTH-1:0] route_entries;
    wire [ROUTE_WIDTH-1:0]      route_head;
    wire [ROUTE_WIDTH-1:0]      route_next;
    wire [ROUTE_WIDTH-1:0]      route_new;
    wire                        route_valid;
    wire                        route_pop;

    assign route_new = {pass_q, payload_q[45:38], payload_q[5:0], payload_q[70:63],
                        payload_q[37:6]};

    generate
        for (place = 0; place < ROUTES; place = place + 1) begin : gen_route
            localparam [3:0] PLACE = place;

            reg  [ROUTE_WIDTH-1:0] data;
            wire                   gated_clk;

            acu_clock_gate u_gate (
                .clk         (clk),
                .enable      (push_q & (route_write_pointer == PLACE)),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= route_new;
            end

            assign route_entries[ROUTE_WIDTH*place +: ROUTE_WIDTH] = data;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            route_count <= 5'd0;
            route_write_pointer <= 4'd0;
            route_read_pointer <= 4'd0;
        end else begin
            route_count <= route_count + {4'd0, push_q} - {4'd0, route_pop};
            route_write_pointer <= route_write_pointer + {3'd0, push_q};
            route_read_pointer <= route_read_pointer + {3'd0, route_pop};
        end
    end

    assign route_valid = (route_count != 5'd0);
    assign route_head = route_entries[ROUTE_WIDTH*route_read_pointer +: ROUTE_WIDTH];
    assign route_next_pointer = route_read_pointer + 4'd1;
    assign route_next = route_entries[ROUTE_WIDTH*route_next_pointer +: ROUTE_WIDTH];

    // Head pass and length
    // A copy of the head's pass bit and length starts the beat count from a
    // flop. It is loaded from the next entry as the head pops, so bursts
    // follow each other without a gap.
    reg        head_pass;
    reg  [7:0] head_length;
    wire       next_valid;
    wire       head_load;
    wire       head_clk;

    assign next_valid = (route_count > 5'd1);
    assign head_load = (!route_valid & push_q) | (route_pop & (next_valid | push_q));

    acu_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        if (route_pop & next_valid) begin
            head_pass <= route_next[54];
            head_length <= route_next[53:46];
        end else begin
            head_pass <= pass_q;
            head_length <= payload_q[45:38];
        end
    end

    // Routing of the head burst
    // A burst is in one of three phases: normal (beats taken from the FIFO),
    // pad (WLAST came early, beats made up with strobes off) or extra (AWLEN
    // is reached, beats dropped up to the upstream WLAST).
    reg  [7:0]  beat_count;
    reg         pad_phase;
    reg         extra_phase;
    reg         mark_valid_q;
    reg  [5:0]  mark_id_q;
    reg  [10:0] outstanding;
    reg         syndrome_valid_q;
    wire        beat_ready;
    wire        upstream_last;
    wire        at_last;
    wire        normal_phase;
    wire        early;
    wire        late;
    wire        sends;
    wire        takes_beat;
    wire        mismatch_done;
    wire        burst_done;
    wire        final_mismatch;
    wire        blocked;
    wire        ready_to_step;
    wire        step;

    assign beat_ready = (fifo_count != 5'd0);
    assign upstream_last = fifo_head[72];
    assign at_last = (beat_count == head_length);
    assign normal_phase = !pad_phase & !extra_phase;
    assign early = normal_phase & upstream_last & !at_last;
    assign late = normal_phase & !upstream_last & at_last;
    assign sends = head_pass & !extra_phase;
    assign takes_beat = !pad_phase;

    assign mismatch_done = (pad_phase & at_last) | (early & !head_pass) | (extra_phase & upstream_last);
    assign burst_done = (normal_phase & at_last & upstream_last) | mismatch_done;

    // The last downstream beat of a mismatched pass waits until every
    // earlier write has been answered, so the next B of this ID is its own.
    assign final_mismatch = head_pass & ((pad_phase & at_last) | late);

    assign blocked = (mark_valid_q & !extra_phase)
                   | (final_mismatch & (outstanding != 11'd0))
                   | (mismatch_done & syndrome_valid_q);
    assign ready_to_step = route_valid & (!takes_beat | beat_ready) & !blocked;
    assign step = ready_to_step & (!sends | down_w_ready);

    assign fifo_pop = step & takes_beat;
    assign route_pop = step & burst_done;

    assign down_w_valid = ready_to_step & sends;
    assign down_w_data = {at_last, pad_phase ? 72'd0 : fifo_head[71:0]};

    // Beat count
    wire beat_clk;

    acu_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (step),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count <= 8'd0;
        end else if (burst_done | late | extra_phase) begin
            beat_count <= 8'd0;
        end else begin
            beat_count <= beat_count + 8'd1;
        end
    end

    // Phases and mark
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pad_phase <= 1'b0;
            extra_phase <= 1'b0;
            mark_valid_q <= 1'b0;
        end else begin
            if (step & early & head_pass) begin
                pad_phase <= 1'b1;
            end else if (step & pad_phase & at_last) begin
                pad_phase <= 1'b0;
            end

            if (step & late) begin
                extra_phase <= 1'b1;
            end else if (step & extra_phase & upstream_last) begin
                extra_phase <= 1'b0;
            end

            if (step & final_mismatch) begin
                mark_valid_q <= 1'b1;
            end else if (mark_done) begin
                mark_valid_q <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (step & final_mismatch) begin
            mark_id_q <= route_head[45:40];
        end
    end

    // Writes sent downstream and not yet answered
    wire sent_last;
    wire outstanding_change;
    wire outstanding_clk;

    assign sent_last = step & sends & at_last;
    assign outstanding_change = sent_last ^ down_b_taken;

    acu_clock_gate u_outstanding_gate (
        .clk         (clk),
        .enable      (outstanding_change),
        .test_enable (test_enable),
        .gated_clk   (outstanding_clk)
    );

    always @(posedge outstanding_clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 11'd0;
        end else begin
            outstanding <= sent_last ? outstanding + 11'd1 : outstanding - 11'd1;
        end
    end

    // Mismatch syndrome
    // The syndrome FIFO takes decision faults first, so the syndrome waits
    // here, and a second mismatch waits for this register to empty.
    reg  [63:0] syndrome_q;
    wire        syndrome_load;
    wire        syndrome_clk;

    assign syndrome_load = route_pop & mismatch_done;

    acu_clock_gate u_syndrome_gate (
        .clk         (clk),
        .enable      (syndrome_load),
        .test_enable (test_enable),
        .gated_clk   (syndrome_clk)
    );

    always @(posedge syndrome_clk) begin
        syndrome_q <= {8'd0, 4'd15, 1'b0, 3'd6, 1'b0, 1'b1, route_head[45:0]};
    end

    // Pulses
    reg drained_valid_q;
    reg drained_mismatch_q;
    reg route_credit_return_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            syndrome_valid_q <= 1'b0;
            drained_valid_q <= 1'b0;
            drained_mismatch_q <= 1'b0;
            route_credit_return_q <= 1'b0;
        end else begin
            if (syndrome_load) begin
                syndrome_valid_q <= 1'b1;
            end else if (syndrome_ready) begin
                syndrome_valid_q <= 1'b0;
            end
            drained_valid_q <= route_pop & !head_pass;
            drained_mismatch_q <= route_pop & mismatch_done;
            route_credit_return_q <= route_pop;
        end
    end

    assign route_credit_return = route_credit_return_q;
    assign drained_valid = drained_valid_q;
    assign drained_mismatch = drained_mismatch_q;
    assign mark_valid = mark_valid_q;
    assign mark_id = mark_id_q;
    assign syndrome_valid = syndrome_valid_q;
    assign syndrome = syndrome_q;

endmodule
