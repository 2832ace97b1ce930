// Agnomen-ACU top level: AXI4 stream-ID access-control unit.
// Addresses from the upstream port are checked against their stream's
// context and region slots in a fixed six-cycle walk, then passed downstream,
// blocked or faulted. Contexts are written over AHB-Lite on hclk, and
// syndromes of faults are drained over the same port.

module agnomen_acu #(
    parameter REGION_SLOTS = 10
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hclk,
    input  wire        hresetn,
    output wire        irq,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    // upstream AW
    input  wire [5:0]  s_axi_awid,
    input  wire [31:0] s_axi_awaddr,
    input  wire [7:0]  s_axi_awlen,
    input  wire [2:0]  s_axi_awsize,
    input  wire [1:0]  s_axi_awburst,
    input  wire        s_axi_awlock,
    input  wire [3:0]  s_axi_awcache,
    input  wire [2:0]  s_axi_awprot,
    input  wire [3:0]  s_axi_awqos,
    input  wire [7:0]  s_axi_awuser,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,

    // upstream W
    input  wire [63:0] s_axi_wdata,
    input  wire [7:0]  s_axi_wstrb,
    input  wire        s_axi_wlast,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,

    // upstream B
    output wire [5:0]  s_axi_bid,
    output wire [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,

    // upstream AR
    input  wire [5:0]  s_axi_arid,
    input  wire [31:0] s_axi_araddr,
    input  wire [7:0]  s_axi_arlen,
    input  wire [2:0]  s_axi_arsize,
    input  wire [1:0]  s_axi_arburst,
    input  wire        s_axi_arlock,
    input  wire [3:0]  s_axi_arcache,
    input  wire [2:0]  s_axi_arprot,
    input  wire [3:0]  s_axi_arqos,
    input  wire [7:0]  s_axi_aruser,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,

    // upstream R
    output wire [5:0]  s_axi_rid,
    output wire [63:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        s_axi_rlast,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,

    // downstream AW
    output wire [5:0]  m_axi_awid,
    output wire [31:0] m_axi_awaddr,
    output wire [7:0]  m_axi_awlen,
    output wire [2:0]  m_axi_awsize,
    output wire [1:0]  m_axi_awburst,
    output wire        m_axi_awlock,
    output wire [3:0]  m_axi_awcache,
    output wire [2:0]  m_axi_awprot,
    output wire [3:0]  m_axi_awqos,
    output wire [7:0]  m_axi_awuser,
    output wire        m_axi_awvalid,
    input  wire        m_axi_awready,

    // downstream W
    output wire [63:0] m_axi_wdata,
    output wire [7:0]  m_axi_wstrb,
    output wire        m_axi_wlast,
    output wire        m_axi_wvalid,
    input  wire        m_axi_wready,

    // downstream B
    input  wire [5:0]  m_axi_bid,
    input  wire [1:0]  m_axi_bresp,
    input  wire        m_axi_bvalid,
    output wire        m_axi_bready,

    // downstream AR
    output wire [5:0]  m_axi_arid,
    output wire [31:0] m_axi_araddr,
    output wire [7:0]  m_axi_arlen,
    output wire [2:0]  m_axi_arsize,
    output wire [1:0]  m_axi_arburst,
    output wire        m_axi_arlock,
    output wire [3:0]  m_axi_arcache,
    output wire [2:0]  m_axi_arprot,
    output wire [3:0]  m_axi_arqos,
    output wire [7:0]  m_axi_aruser,
    output wire        m_axi_arvalid,
    input  wire        m_axi_arready,

    // downstream R
    input  wire [5:0]  m_axi_rid,
    input  wire [63:0] m_axi_rdata,
    input  wire [1:0]  m_axi_rresp,
    input  wire        m_axi_rlast,
    input  wire        m_axi_rvalid,
    output wire        m_axi_rready,

    // AHB-Lite slave
    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp
);

    // Address payload, packed as {user, qos, prot, cache, lock, burst, size, len, addr, id}
    localparam ADDR_WIDTH = 71;
    localparam W_WIDTH = 73;
    localparam B_WIDTH = 8;
    localparam R_WIDTH = 73;
    localparam BANKS = REGION_SLOTS + 1;

`ifdef ACU_QUARANTINE
    localparam REVISION = 1;
`else
    localparam REVISION = 0;
`endif

    // Resets
    // In test mode each domain's reset comes straight from its pin, so
    // shifting through a reset synchronizer can never clear the domain.
    wire core_reset_synced;
    wire ahb_reset_synced;
    wire core_rst_n;
    wire ahb_rst_n;

    acu_sync #(.STAGES(2), .WIDTH(1)) u_core_reset_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       (1'b1),
        .q       (core_reset_synced)
    );

    acu_sync #(.STAGES(2), .WIDTH(1)) u_ahb_reset_sync (
        .clk     (hclk),
        .rst_n   (hresetn),
        .d       (1'b1),
        .q       (ahb_reset_synced)
    );

    assign core_rst_n = test_mode ? rst_n : core_reset_synced;
    assign ahb_rst_n = test_mode ? hresetn : ahb_reset_synced;

    // Reset state seen from the other domain
    wire core_ready;
    wire core_ready_hclk;
    wire ahb_up_clk;

    acu_sync #(.STAGES(2), .WIDTH(1)) u_core_ready_sync (
        .clk     (hclk),
        .rst_n   (ahb_rst_n),
        .d       (core_ready),
        .q       (core_ready_hclk)
    );

    acu_sync #(.STAGES(2), .WIDTH(1)) u_ahb_up_sync (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .d       (ahb_rst_n),
        .q       (ahb_up_clk)
    );

    // Upstream slices
    wire                  up_aw_valid;
    wire                  up_aw_ready;
    wire [ADDR_WIDTH-1:0] up_aw_data;
    wire                  up_ar_valid;
    wire                  up_ar_ready;
    wire [ADDR_WIDTH-1:0] up_ar_data;
    wire                  up_w_valid;
    wire                  up_w_ready;
    wire [W_WIDTH-1:0]    up_w_data;
    wire                  up_b_valid;
    wire                  up_b_ready;
    wire [B_WIDTH-1:0]    up_b_data;
    wire                  up_r_valid;
    wire                  up_r_ready;
    wire [R_WIDTH-1:0]    up_r_data;
    wire [1:0]            unused_count_s_aw;
    wire [1:0]            unused_count_s_ar;
    wire [1:0]            unused_count_s_w;
    wire [1:0]            unused_count_s_b;
    wire [1:0]            unused_count_s_r;
    wire                  up_r_last_raw;

    acu_axi_slice #(.WIDTH(ADDR_WIDTH), .DEPTH(2)) u_slice_s_aw (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .accept      (core_ready),
        .in_valid    (s_axi_awvalid),
        .in_ready    (s_axi_awready),
        .in_data     ({s_axi_awuser, s_axi_awqos, s_axi_awprot, s_axi_awcache, s_axi_awlock,
                       s_axi_awburst, s_axi_awsize, s_axi_awlen, s_axi_awaddr, s_axi_awid}),
        .out_valid   (up_aw_valid),
        .out_ready   (up_aw_ready),
        .out_data    (up_aw_data),
        .count       (unused_count_s_aw)
    );

    acu_axi_slice #(.WIDTH(ADDR_WIDTH), .DEPTH(2)) u_slice_s_ar (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .accept      (core_ready),
        .in_valid    (s_axi_arvalid),
        .in_ready    (s_axi_arready),
        .in_data     ({s_axi_aruser, s_axi_arqos, s_axi_arprot, s_axi_arcache, s_axi_arlock,
                       s_axi_arburst, s_axi_arsize, s_axi_arlen, s_axi_araddr, s_axi_arid}),
        .out_valid   (up_ar_valid),
        .out_ready   (up_ar_ready),
        .out_data    (up_ar_data),
        .count       (unused_count_s_ar)
    );

    acu_axi_slice #(.WIDTH(W_WIDTH), .DEPTH(2)) u_slice_s_w (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .accept      (core_ready),
        .in_valid    (s_axi_wvalid),
        .in_ready    (s_axi_wready),
        .in_data     ({s_axi_wlast, s_axi_wstrb, s_axi_wdata}),
        .out_valid   (up_w_valid),
        .out_ready   (up_w_ready),
        .out_data    (up_w_data),
        .count       (unused_count_s_w)
    );

    acu_axi_slice #(.WIDTH(B_WIDTH), .DEPTH(2)) u_slice_s_b (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .accept      (1'b1),
        .in_valid    (up_b_valid),
        .in_ready    (up_b_ready),
        .in_data     (up_b_data),
        .out_valid   (s_axi_bvalid),
        .out_ready   (s_axi_bready),
        .out_data    ({s_axi_bresp, s_axi_bid}),
        .count       (unused_count_s_b)
    );

    acu_axi_slice #(.WIDTH(R_WIDTH), .DEPTH(2)) u_slice_s_r (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .accept      (1'b1),
        .in_valid    (up_r_valid),
        .in_ready    (up_r_ready),
        .in_data     (up_r_data),
        .out_valid   (s_axi_rvalid),
        .out_ready   (s_axi_rready),
        .out_data    ({up_r_last_raw, s_axi_rresp, s_axi_rdata, s_axi_rid}),
        .count       (unused_count_s_r)
    );

    // Downstream slices
    wire                  down_aw_valid;
    wire                  down_aw_ready;
    wire [ADDR_WIDTH-1:0] down_aw_data;
    wire [1:0]            down_aw_count;
    wire                  down_ar_valid;
    wire                  down_ar_ready;
    wire [ADDR_WIDTH-1:0] down_ar_data;
    wire [1:0]            down_ar_count;
    wire                  down_w_valid;
    wire                  down_w_ready;
    wire [W_WIDTH-1:0]    down_w_data;
    wire                  down_b_valid;
    wire                  down_b_ready;
    wire [B_WIDTH-1:0]    down_b_data;
    wire                  down_r_valid;
    wire                  down_r_ready;
    wire [R_WIDTH-1:0]    down_r_data;
    wire [1:0]            unused_count_m_w;
    wire [1:0]            unused_count_m_b;
    wire [1:0]            unused_count_m_r;
    wire                  down_w_last_raw;

    acu_axi_slice #(.WIDTH(ADDR_WIDTH), .DEPTH(3)) u_slice_m_aw (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .accept      (1'b1),
        .in_valid    (down_aw_valid),
        .in_ready    (down_aw_ready),
        .in_data     (down_aw_data),
        .out_valid   (m_axi_awvalid),
        .out_ready   (m_axi_awready),
        .out_data    ({m_axi_awuser, m_axi_awqos, m_axi_awprot, m_axi_awcache, m_axi_awlock,
                       m_axi_awburst, m_axi_awsize, m_axi_awlen, m_axi_awaddr, m_axi_awid}),
        .count       (down_aw_count)
    );

    acu_axi_slice #(.WIDTH(ADDR_WIDTH), .DEPTH(3)) u_slice_m_ar (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .accept      (1'b1),
        .in_valid    (down_ar_valid),
        .in_ready    (down_ar_ready),
        .in_data     (down_ar_data),
        .out_valid   (m_axi_arvalid),
        .out_ready   (m_axi_arready),
        .out_data    ({m_axi_aruser, m_axi_arqos, m_axi_arprot, m_axi_arcache, m_axi_arlock,
                       m_axi_arburst, m_axi_arsize, m_axi_arlen, m_axi_araddr, m_axi_arid}),
        .count       (down_ar_count)
    );

    acu_axi_slice #(.WIDTH(W_WIDTH), .DEPTH(2)) u_slice_m_w (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .accept      (1'b1),
        .in_valid    (down_w_valid),
        .in_ready    (down_w_ready),
        .in_data     (down_w_data),
        .out_valid   (m_axi_wvalid),
        .out_ready   (m_axi_wready),
        .out_data    ({down_w_last_raw, m_axi_wstrb, m_axi_wdata}),
        .count       (unused_count_m_w)
    );

    acu_axi_slice #(.WIDTH(B_WIDTH), .DEPTH(2)) u_slice_m_b (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .accept      (1'b1),
        .in_valid    (m_axi_bvalid),
        .in_ready    (m_axi_bready),
        .in_data     ({m_axi_bresp, m_axi_bid}),
        .out_valid   (down_b_valid),
        .out_ready   (down_b_ready),
        .out_data    (down_b_data),
        .count       (unused_count_m_b)
    );

    acu_axi_slice #(.WIDTH(R_WIDTH), .DEPTH(2)) u_slice_m_r (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .accept      (1'b1),
        .in_valid    (m_axi_rvalid),
        .in_ready    (m_axi_rready),
        .in_data     ({m_axi_rlast, m_axi_rresp, m_axi_rdata, m_axi_rid}),
        .out_valid   (down_r_valid),
        .out_ready   (down_r_ready),
        .out_data    (down_r_data),
        .count       (unused_count_m_r)
    );

    // LAST outputs
    // The slices' data registers have no reset, so LAST is qualified by
    // VALID to keep it known from reset on, as the other control outputs are.
    assign s_axi_rlast = s_axi_rvalid & up_r_last_raw;
    assign m_axi_wlast = m_axi_wvalid & down_w_last_raw;

    // Walk entry (E0 to E1) and the memory port
    wire                  read_credit_return;
    wire                  write_credit_return;
    wire                  route_credit_return;
    wire                  lock_enable;
    wire [7:0]            lock_stream;
    wire [7:0]            quarantine_lookup_stream;
    wire                  quarantine_lookup_hit;
    wire                  cfg_request;
    wire                  cfg_write;
    wire [3:0]            cfg_bank;
    wire [7:0]            cfg_index;
    wire [47:0]           cfg_wdata;
    wire                  cfg_grant;
    wire                  e1_valid;
    wire                  e1_write;
    wire [ADDR_WIDTH-1:0] e1_payload;
    wire                  e1_quarantine;
    wire                  e1_read_done;
    wire                  entry_lock_busy;
    wire                  sram_enable;
    wire                  sram_read;
    wire [BANKS-1:0]      sram_write;
    wire [7:0]            sram_address;
    wire [47:0]           sram_wdata;

    acu_walk_entry #(.REGION_SLOTS(REGION_SLOTS)) u_walk_entry (
        .clk                      (clk),
        .rst_n                    (core_rst_n),
        .test_enable              (scan_en),
        .ready                    (core_ready),
        .ar_valid                 (up_ar_valid),
        .ar_ready                 (up_ar_ready),
        .ar_payload               (up_ar_data),
        .aw_valid                 (up_aw_valid),
        .aw_ready                 (up_aw_ready),
        .aw_payload               (up_aw_data),
        .read_credit_return       (read_credit_return),
        .write_credit_return      (write_credit_return),
        .route_credit_return      (route_credit_return),
        .lock_enable              (lock_enable),
        .lock_stream              (lock_stream),
        .quarantine_lookup_stream (quarantine_lookup_stream),
        .quarantine_lookup_hit    (quarantine_lookup_hit),
        .cfg_request              (cfg_request),
        .cfg_write                (cfg_write),
        .cfg_bank                 (cfg_bank),
        .cfg_index                (cfg_index),
        .cfg_wdata                (cfg_wdata),
        .cfg_grant                (cfg_grant),
        .e1_valid                 (e1_valid),
        .e1_write                 (e1_write),
        .e1_payload               (e1_payload),
        .e1_quarantine            (e1_quarantine),
        .read_done                (e1_read_done),
        .lock_busy                (entry_lock_busy),
        .sram_enable              (sram_enable),
        .sram_read                (sram_read),
        .sram_write               (sram_write),
        .sram_address             (sram_address),
        .sram_wdata               (sram_wdata)
    );

    // Context memories
    wire [48*REGION_SLOTS-1:0] slot_dout;
    wire [31:0]                context_dout;

    genvar slot;
    generate
        for (slot = 0; slot < REGION_SLOTS; slot = slot + 1) begin : gen_slot_ram
            acu_sram_slot u_slot_ram (
                .clk       (clk),
                .test_mode (test_mode),
                .enable    (sram_enable),
                .read      (sram_read),
                .write     (sram_write[slot]),
                .address   (sram_address),
                .wdata     (sram_wdata),
                .rdata     (slot_dout[48*slot +: 48])
            );
        end
    endgenerate

    acu_sram_context u_context_ram (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (sram_enable),
        .read      (sram_read),
        .write     (sram_write[REGION_SLOTS]),
        .address   (sram_address),
        .wdata     (sram_wdata[31:0]),
        .rdata     (context_dout)
    );

    // Footprint of the burst in E1
    wire [19:0] e1_first_granule;
    wire [19:0] e1_last_granule;
    wire        e1_illegal;

    acu_footprint u_footprint (
        .address       (e1_payload[37:6]),
        .length        (e1_payload[45:38]),
        .size          (e1_payload[48:46]),
        .burst         (e1_payload[50:49]),
        .first_granule (e1_first_granule),
        .last_granule  (e1_last_granule),
        .illegal       (e1_illegal)
    );

    // Region slots (E2 and E3)
    wire [48*REGION_SLOTS+47:0] slot_read_chain;
    wire [47:0]                 slot_readback;
    wire [REGION_SLOTS-1:0]    slot_hit;
    wire [REGION_SLOTS-1:0]    slot_allowed;
    wire [REGION_SLOTS-1:0]    slot_secure;
    wire [REGION_SLOTS-1:0]    slot_deny_fault;

    // The read-back chain runs from the last slot to slot 0, whose pair
    // stands at the north end of the column next to the configuration logic.
    assign slot_read_chain[48*REGION_SLOTS +: 48] = 48'd0;
    assign slot_readback = slot_read_chain[47:0];

    generate
        for (slot = 0; slot < REGION_SLOTS; slot = slot + 1) begin : gen_slot
            acu_region_slot u_region_slot (
                .clk           (clk),
                .rst_n         (core_rst_n),
                .test_enable   (scan_en),
                .read_done     (e1_read_done),
                .rdata         (slot_dout[48*slot +: 48]),
                .e1_valid      (e1_valid),
                .e1_write      (e1_write),
                .e1_privileged (e1_payload[56]),
                .first_granule (e1_first_granule),
                .last_granule  (e1_last_granule),
                .read_select   (cfg_bank == slot),
                .read_chain_in (slot_read_chain[48*slot+48 +: 48]),
                .read_chain_out(slot_read_chain[48*slot +: 48]),
                .hit           (slot_hit[slot]),
                .allowed       (slot_allowed[slot]),
                .secure        (slot_secure[slot]),
                .deny_fault    (slot_deny_fault[slot])
            );
        end
    endgenerate

    // Resolve (E2 to E4)
    wire                  e4_valid;
    wire                  e4_write;
    wire [ADDR_WIDTH-1:0] e4_payload;
    wire [1:0]            e4_action;
    wire                  fault_syndrome_valid;
    wire [63:0]           fault_syndrome;
    wire                  fault_count_valid;
    wire [7:0]            fault_count_stream;
    wire                  quarantine_new_valid;
    wire [7:0]            quarantine_new_stream;
    wire [31:0]           context_word;
    wire                  resolve_lock_busy;

    acu_resolve #(.REGION_SLOTS(REGION_SLOTS)) u_resolve (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .test_enable           (scan_en),
        .e1_valid              (e1_valid),
        .e1_write              (e1_write),
        .e1_payload            (e1_payload),
        .e1_quarantine         (e1_quarantine),
        .e1_illegal            (e1_illegal),
        .read_done             (e1_read_done),
        .context_rdata         (context_dout),
        .slot_hit              (slot_hit),
        .slot_allowed          (slot_allowed),
        .slot_secure           (slot_secure),
        .slot_deny_fault       (slot_deny_fault),
        .quarantine_new_valid  (quarantine_new_valid),
        .quarantine_new_stream (quarantine_new_stream),
        .lock_stream           (lock_stream),
        .e4_valid              (e4_valid),
        .e4_write              (e4_write),
        .e4_payload            (e4_payload),
        .e4_action             (e4_action),
        .fault_syndrome_valid  (fault_syndrome_valid),
        .fault_syndrome        (fault_syndrome),
        .fault_count_valid     (fault_count_valid),
        .fault_count_stream    (fault_count_stream),
        .context_word          (context_word),
        .lock_busy             (resolve_lock_busy)
    );

    // Quarantine counts (final revision)
    wire       quarantine_clear_valid;
    wire [7:0] quarantine_clear_stream;

`ifdef ACU_QUARANTINE
    acu_quarantine u_quarantine (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_enable        (scan_en),
        .lookup_stream      (quarantine_lookup_stream),
        .lookup_hit         (quarantine_lookup_hit),
        .count_valid        (fault_count_valid),
        .count_stream       (fault_count_stream),
        .clear_valid        (quarantine_clear_valid),
        .clear_stream       (quarantine_clear_stream),
        .new_valid          (quarantine_new_valid),
        .new_stream         (quarantine_new_stream)
    );
`else
    assign quarantine_lookup_hit = 1'b0;
    assign quarantine_new_valid = 1'b0;
    assign quarantine_new_stream = 8'd0;
`endif

    // Ordering tracker (E4 to E5)
    wire                  route_push;
    wire                  route_pass;
    wire [ADDR_WIDTH-1:0] route_payload;
    wire                  local_read_push;
    wire                  local_write_push;
    wire [ADDR_WIDTH-1:0] local_payload;
    wire                  local_fault;
    wire [2:0]            local_read_free;
    wire [3:0]            local_write_free;
    wire                  down_read_done;
    wire [5:0]            down_read_done_id;
    wire                  down_write_done;
    wire [5:0]            down_write_done_id;
    wire                  local_read_done;
    wire [5:0]            local_read_done_id;
    wire                  local_write_done;
    wire [5:0]            local_write_done_id;
    wire                  order_lock_busy;

    acu_order u_order (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_enable         (scan_en),
        .e4_valid            (e4_valid),
        .e4_write            (e4_write),
        .e4_payload          (e4_payload),
        .e4_action           (e4_action),
        .read_credit_return  (read_credit_return),
        .write_credit_return (write_credit_return),
        .down_ar_valid       (down_ar_valid),
        .down_ar_data        (down_ar_data),
        .down_ar_count       (down_ar_count),
        .down_ar_taken       (m_axi_arvalid & m_axi_arready),
        .down_aw_valid       (down_aw_valid),
        .down_aw_data        (down_aw_data),
        .down_aw_count       (down_aw_count),
        .down_aw_taken       (m_axi_awvalid & m_axi_awready),
        .route_push          (route_push),
        .route_pass          (route_pass),
        .route_payload       (route_payload),
        .local_read_push     (local_read_push),
        .local_write_push    (local_write_push),
        .local_payload       (local_payload),
        .local_fault         (local_fault),
        .local_read_free     (local_read_free),
        .local_write_free    (local_write_free),
        .down_read_done      (down_read_done),
        .down_read_done_id   (down_read_done_id),
        .down_write_done     (down_write_done),
        .down_write_done_id  (down_write_done_id),
        .local_read_done     (local_read_done),
        .local_read_done_id  (local_read_done_id),
        .local_write_done    (local_write_done),
        .local_write_done_id (local_write_done_id),
        .lock_stream         (lock_stream),
        .lock_busy           (order_lock_busy)
    );

    // W holding buffer and routing queue
    wire        drained_valid;
    wire        drained_mismatch;
    wire        mark_valid;
    wire [5:0]  mark_id;
    wire        mark_done;
    wire        down_b_taken;
    wire        mismatch_syndrome_valid;
    wire        mismatch_syndrome_ready;
    wire [63:0] mismatch_syndrome;

    acu_wbuf u_wbuf (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .test_enable             (scan_en),
        .up_w_valid              (up_w_valid),
        .up_w_ready              (up_w_ready),
        .up_w_data               (up_w_data),
        .down_w_valid            (down_w_valid),
        .down_w_ready            (down_w_ready),
        .down_w_data             (down_w_data),
        .route_push              (route_push),
        .route_pass              (route_pass),
        .route_payload           (route_payload),
        .route_credit_return     (route_credit_return),
        .drained_valid           (drained_valid),
        .drained_mismatch        (drained_mismatch),
        .down_b_taken            (down_b_taken),
        .mark_valid              (mark_valid),
        .mark_id                 (mark_id),
        .mark_done               (mark_done),
        .syndrome_valid          (mismatch_syndrome_valid),
        .syndrome_ready          (mismatch_syndrome_ready),
        .syndrome                (mismatch_syndrome)
    );

    // Local responses and the upstream response multiplexers
    acu_local_resp u_local_resp (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_enable         (scan_en),
        .local_read_push     (local_read_push),
        .local_write_push    (local_write_push),
        .local_payload       (local_payload),
        .local_fault         (local_fault),
        .local_read_free     (local_read_free),
        .local_write_free    (local_write_free),
        .drained_valid       (drained_valid),
        .drained_mismatch    (drained_mismatch),
        .mark_valid          (mark_valid),
        .mark_id             (mark_id),
        .mark_done           (mark_done),
        .down_r_valid        (down_r_valid),
        .down_r_ready        (down_r_ready),
        .down_r_data         (down_r_data),
        .down_b_valid        (down_b_valid),
        .down_b_ready        (down_b_ready),
        .down_b_data         (down_b_data),
        .down_b_taken        (down_b_taken),
        .up_r_valid          (up_r_valid),
        .up_r_ready          (up_r_ready),
        .up_r_data           (up_r_data),
        .up_b_valid          (up_b_valid),
        .up_b_ready          (up_b_ready),
        .up_b_data           (up_b_data),
        .down_read_done      (down_read_done),
        .down_read_done_id   (down_read_done_id),
        .down_write_done     (down_write_done),
        .down_write_done_id  (down_write_done_id),
        .local_read_done     (local_read_done),
        .local_read_done_id  (local_read_done_id),
        .local_write_done    (local_write_done),
        .local_write_done_id (local_write_done_id)
    );

    // Configuration, core side
    wire        request_hclk;
    wire        request_clk;
    wire        acknowledge_clk;
    wire        acknowledge_hclk;
    wire        request_write;
    wire [15:0] request_address;
    wire [47:0] request_wdata;
    wire [47:0] response_rdata;
    wire        response_error;

    acu_sync #(.STAGES(2), .WIDTH(1)) u_request_sync (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .d       (request_hclk),
        .q       (request_clk)
    );

    acu_sync #(.STAGES(2), .WIDTH(1)) u_acknowledge_sync (
        .clk     (hclk),
        .rst_n   (ahb_rst_n),
        .d       (acknowledge_clk),
        .q       (acknowledge_hclk)
    );

    acu_cfg #(.REGION_SLOTS(REGION_SLOTS), .REVISION(REVISION)) u_cfg (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .test_enable             (scan_en),
        .ready                   (core_ready),
        .request                 (request_clk),
        .request_write           (request_write),
        .request_address         (request_address),
        .request_wdata           (request_wdata),
        .acknowledge             (acknowledge_clk),
        .response_rdata          (response_rdata),
        .response_error          (response_error),
        .cfg_request             (cfg_request),
        .cfg_write               (cfg_write),
        .cfg_bank                (cfg_bank),
        .cfg_index               (cfg_index),
        .cfg_wdata               (cfg_wdata),
        .cfg_grant               (cfg_grant),
        .slot_readback           (slot_readback),
        .context_word            (context_word),
        .lock_enable             (lock_enable),
        .lock_stream             (lock_stream),
        .lock_busy               (entry_lock_busy | resolve_lock_busy | order_lock_busy),
        .quarantine_clear_valid  (quarantine_clear_valid),
        .quarantine_clear_stream (quarantine_clear_stream)
    );

    // Syndrome FIFO
    wire        syndrome_pop;
    wire        syndrome_clear_overflow;
    wire [63:0] syndrome_head;
    wire        syndrome_head_valid;
    wire [3:0]  syndrome_count;
    wire        syndrome_overflow;
    wire        irq_enable;

    acu_syndrome u_syndrome (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .hclk                 (hclk),
        .hrst_n               (ahb_rst_n),
        .test_enable          (scan_en),
        .ahb_up               (ahb_up_clk),
        .core_up              (core_ready_hclk),
        .fault_valid          (fault_syndrome_valid),
        .fault_syndrome       (fault_syndrome),
        .mismatch_valid       (mismatch_syndrome_valid),
        .mismatch_ready       (mismatch_syndrome_ready),
        .mismatch_syndrome    (mismatch_syndrome),
        .pop                  (syndrome_pop),
        .clear_overflow       (syndrome_clear_overflow),
        .head                 (syndrome_head),
        .head_valid           (syndrome_head_valid),
        .count                (syndrome_count),
        .overflow             (syndrome_overflow),
        .irq_enable           (irq_enable),
        .irq                  (irq)
    );

    // AHB-Lite slave
    acu_ahb #(.REGION_SLOTS(REGION_SLOTS), .REVISION(REVISION)) u_ahb (
        .hclk                    (hclk),
        .hrst_n                  (ahb_rst_n),
        .test_enable             (scan_en),
        .hsel                    (ahb_hsel),
        .haddr                   (ahb_haddr),
        .htrans                  (ahb_htrans),
        .hwrite                  (ahb_hwrite),
        .hsize                   (ahb_hsize),
        .hwdata                  (ahb_hwdata),
        .hready                  (ahb_hready),
        .hrdata                  (ahb_hrdata),
        .hreadyout               (ahb_hreadyout),
        .hresp                   (ahb_hresp),
        .core_up                 (core_ready_hclk),
        .request                 (request_hclk),
        .request_write           (request_write),
        .request_address         (request_address),
        .request_wdata           (request_wdata),
        .acknowledge             (acknowledge_hclk),
        .response_rdata          (response_rdata),
        .response_error          (response_error),
        .syndrome_pop            (syndrome_pop),
        .syndrome_clear_overflow (syndrome_clear_overflow),
        .syndrome_head           (syndrome_head),
        .syndrome_head_valid     (syndrome_head_valid),
        .syndrome_count          (syndrome_count),
        .syndrome_overflow       (syndrome_overflow),
        .irq_enable              (irq_enable)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

endmodule
