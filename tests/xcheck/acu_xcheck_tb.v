// Four-state check: no control output of agnomen_acu is unknown after reset
`timescale 1ns/1ps

module acu_xcheck_tb;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  always #3.65 clk = ~clk;
  initial begin
    #2.3;
    forever #10 hclk = ~hclk;
  end

  // upstream master
  reg  [5:0]  s_axi_awid = 0;
  reg  [31:0] s_axi_awaddr = 0;
  reg  [7:0]  s_axi_awlen = 0;
  reg  [2:0]  s_axi_awsize = 0;
  reg  [1:0]  s_axi_awburst = 0;
  reg  [7:0]  s_axi_awuser = 0;
  reg         s_axi_awvalid = 0;
  wire        s_axi_awready;
  reg  [63:0] s_axi_wdata = 0;
  reg  [7:0]  s_axi_wstrb = 0;
  reg         s_axi_wlast = 0;
  reg         s_axi_wvalid = 0;
  wire        s_axi_wready;
  wire [5:0]  s_axi_bid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  reg         s_axi_bready = 1'b1;
  reg  [5:0]  s_axi_arid = 0;
  reg  [31:0] s_axi_araddr = 0;
  reg  [7:0]  s_axi_arlen = 0;
  reg  [2:0]  s_axi_arsize = 0;
  reg  [1:0]  s_axi_arburst = 0;
  reg  [7:0]  s_axi_aruser = 0;
  reg         s_axi_arvalid = 0;
  wire        s_axi_arready;
  wire [5:0]  s_axi_rid;
  wire [63:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rlast;
  wire        s_axi_rvalid;
  reg         s_axi_rready = 1'b1;

  // downstream memory
  wire [5:0]  m_axi_awid;
  wire [31:0] m_axi_awaddr;
  wire [7:0]  m_axi_awlen;
  wire        m_axi_awvalid;
  wire [63:0] m_axi_wdata;
  wire [7:0]  m_axi_wstrb;
  wire        m_axi_wlast;
  wire        m_axi_wvalid;
  reg  [5:0]  m_axi_bid = 0;
  reg         m_axi_bvalid = 0;
  wire        m_axi_bready;
  wire [5:0]  m_axi_arid;
  wire [31:0] m_axi_araddr;
  wire [7:0]  m_axi_arlen;
  wire        m_axi_arvalid;
  reg  [5:0]  m_axi_rid = 0;
  reg  [63:0] m_axi_rdata = 0;
  reg         m_axi_rlast = 0;
  reg         m_axi_rvalid = 0;
  wire        m_axi_rready;

  // AHB-Lite master
  reg  [15:0] ahb_haddr = 0;
  reg  [1:0]  ahb_htrans = 0;
  reg         ahb_hwrite = 0;
  reg  [31:0] ahb_hwdata = 0;
  reg         ahb_hsel = 0;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire        irq;
  wire [7:0]  scan_out;

  agnomen_acu dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn), .irq(irq),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out),
    .s_axi_awid(s_axi_awid), .s_axi_awaddr(s_axi_awaddr), .s_axi_awlen(s_axi_awlen),
    .s_axi_awsize(s_axi_awsize), .s_axi_awburst(s_axi_awburst), .s_axi_awlock(1'b0),
    .s_axi_awcache(4'h0), .s_axi_awprot(3'h0), .s_axi_awqos(4'h0), .s_axi_awuser(s_axi_awuser),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wlast(s_axi_wlast),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready),
    .s_axi_bid(s_axi_bid), .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_arid(s_axi_arid), .s_axi_araddr(s_axi_araddr), .s_axi_arlen(s_axi_arlen),
    .s_axi_arsize(s_axi_arsize), .s_axi_arburst(s_axi_arburst), .s_axi_arlock(1'b0),
    .s_axi_arcache(4'h0), .s_axi_arprot(3'h0), .s_axi_arqos(4'h0), .s_axi_aruser(s_axi_aruser),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready),
    .s_axi_rid(s_axi_rid), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .s_axi_rlast(s_axi_rlast), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
    .m_axi_awid(m_axi_awid), .m_axi_awaddr(m_axi_awaddr), .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(), .m_axi_awburst(), .m_axi_awlock(), .m_axi_awcache(), .m_axi_awprot(),
    .m_axi_awqos(), .m_axi_awuser(), .m_axi_awvalid(m_axi_awvalid), .m_axi_awready(1'b1),
    .m_axi_wdata(m_axi_wdata), .m_axi_wstrb(m_axi_wstrb), .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid), .m_axi_wready(1'b1),
    .m_axi_bid(m_axi_bid), .m_axi_bresp(2'b00), .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid), .m_axi_araddr(m_axi_araddr), .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(), .m_axi_arburst(), .m_axi_arlock(), .m_axi_arcache(), .m_axi_arprot(),
    .m_axi_arqos(), .m_axi_aruser(), .m_axi_arvalid(m_axi_arvalid), .m_axi_arready(1'b1),
    .m_axi_rid(m_axi_rid), .m_axi_rdata(m_axi_rdata), .m_axi_rresp(2'b00),
    .m_axi_rlast(m_axi_rlast), .m_axi_rvalid(m_axi_rvalid), .m_axi_rready(m_axi_rready),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite), .ahb_hsize(3'd2), .ahb_hburst(3'd0), .ahb_hprot(4'h3),
    .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hreadyout), .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp)
  );

  // the check, from a few cycles into reset until the end
  reg checking = 1'b0;
  integer unknowns = 0;
  integer handshake_unknowns = 0;
  wire [14:0] controls = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                          s_axi_rvalid, s_axi_rlast, m_axi_awvalid, m_axi_wvalid, m_axi_wlast,
                          m_axi_bready, m_axi_arvalid, m_axi_rready, ahb_hreadyout, ahb_hresp,
                          irq};

  task report;
    input [8*24:1] clock;
    begin
      unknowns = unknowns + 1;
      if (^{controls[14:10], controls[8:7], controls[5:0]} === 1'bx)
        handshake_unknowns = handshake_unknowns + 1;
      if (unknowns <= 10 || unknowns % 100 == 0)
        $display("XCHECK unknown at %0t (%0s): awready %b wready %b bvalid %b arready %b rvalid %b rlast %b m_awvalid %b m_wvalid %b m_wlast %b m_bready %b m_arvalid %b m_rready %b hreadyout %b hresp %b irq %b",
                 $realtime, clock, controls[14], controls[13], controls[12], controls[11],
                 controls[10], controls[9], controls[8], controls[7], controls[6], controls[5],
                 controls[4], controls[3], controls[2], controls[1], controls[0]);
    end
  endtask

  always @(posedge clk)
    if (checking && ^controls === 1'bx)
      report("clk");
  always @(posedge hclk)
    if (checking && ^{ahb_hreadyout, ahb_hresp, irq} === 1'bx)
      report("hclk");

  // downstream memory: answers each address once its data has arrived
  reg [5:0] read_id;
  reg [7:0] read_beats_left;
  reg read_busy = 1'b0;
  reg write_seen = 1'b0;
  reg data_seen = 1'b0;
  reg [5:0] write_id;
  always @(posedge clk) begin
    if (m_axi_arvalid === 1'b1 && !read_busy) begin
      read_busy <= 1'b1;
      read_id <= m_axi_arid;
      read_beats_left <= m_axi_arlen;
      m_axi_rvalid <= 1'b1;
      m_axi_rid <= m_axi_arid;
      m_axi_rdata <= {32'hC0DE_0000, m_axi_araddr};
      m_axi_rlast <= m_axi_arlen == 0;
    end else if (read_busy && m_axi_rvalid && m_axi_rready === 1'b1) begin
      if (m_axi_rlast) begin
        read_busy <= 1'b0;
        m_axi_rvalid <= 1'b0;
        m_axi_rlast <= 1'b0;
      end else begin
        read_beats_left <= read_beats_left - 1;
        m_axi_rlast <= read_beats_left == 1;
        m_axi_rdata <= m_axi_rdata + 1;
      end
    end
    if (m_axi_awvalid === 1'b1) begin
      write_seen <= 1'b1;
      write_id <= m_axi_awid;
    end
    if (m_axi_wvalid === 1'b1 && m_axi_wlast === 1'b1)
      data_seen <= 1'b1;
    if (write_seen && data_seen && !m_axi_bvalid) begin
      m_axi_bvalid <= 1'b1;
      m_axi_bid <= write_id;
      write_seen <= 1'b0;
      data_seen <= 1'b0;
    end else if (m_axi_bvalid && m_axi_bready === 1'b1)
      m_axi_bvalid <= 1'b0;
  end

  task ahb;
    input write;
    input [15:0] addr;
    input [31:0] data;
    begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = addr;
      ahb_hwrite = write;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1)
        @(posedge hclk);
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = data;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1)
        @(posedge hclk);
    end
  endtask

  task read;
    input [7:0] stream;
    input [31:0] addr;
    input [7:0] len;
    begin
      @(negedge clk);
      s_axi_arid = stream[5:0];
      s_axi_araddr = addr;
      s_axi_arlen = len;
      s_axi_arsize = 3'd3;
      s_axi_arburst = 2'd1;
      s_axi_aruser = stream;
      s_axi_arvalid = 1'b1;
      @(posedge clk);
      while (s_axi_arready !== 1'b1)
        @(posedge clk);
      @(negedge clk);
      s_axi_arvalid = 1'b0;
      @(posedge clk);
      while (!(s_axi_rvalid === 1'b1 && s_axi_rlast === 1'b1))
        @(posedge clk);
    end
  endtask

  task write;
    input [7:0] stream;
    input [31:0] addr;
    begin
      @(negedge clk);
      s_axi_awid = stream[5:0];
      s_axi_awaddr = addr;
      s_axi_awlen = 8'd0;
      s_axi_awsize = 3'd3;
      s_axi_awburst = 2'd1;
      s_axi_awuser = stream;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = {2{addr}};
      s_axi_wstrb = 8'hFF;
      s_axi_wlast = 1'b1;
      s_axi_wvalid = 1'b1;
      @(posedge clk);
      while (s_axi_awvalid || s_axi_wvalid) begin
        if (s_axi_awready === 1'b1)
          s_axi_awvalid <= 1'b0;
        if (s_axi_wready === 1'b1)
          s_axi_wvalid <= 1'b0;
        @(posedge clk);
      end
      while (s_axi_bvalid !== 1'b1)
        @(posedge clk);
    end
  endtask

  integer slot;
  integer guard;
  initial begin
    #25;
    checking = 1'b1;
    #200;
    @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;

    // scrub, then a fault on an invalid context
    guard = 0;
    while (s_axi_arready !== 1'b1 && guard < 2000) begin
      @(posedge clk);
      guard = guard + 1;
    end
    ahb(1'b0, 16'h0000, 32'h0);
    read(8'd5, 32'h0000_1000, 8'd3);

    // a bad input: the check below must see it reach the outputs
    if ($test$plusargs("xinject")) begin
      @(negedge clk);
      s_axi_arvalid = 1'bx;
      s_axi_awvalid = 1'bx;
      s_axi_wvalid = 1'bx;
      m_axi_rvalid = 1'bx;
      m_axi_bvalid = 1'bx;
      @(negedge clk);
      s_axi_arvalid = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      m_axi_rvalid = 1'b0;
      m_axi_bvalid = 1'b0;
      repeat (400) @(posedge clk);
      $display("XCHECK INJECTED: %0d unknown valid or ready samples", handshake_unknowns);
      $finish;
    end

    // stream 1 passes reads and writes in slot 0, faults elsewhere
    for (slot = 0; slot < 12; slot = slot + 1) begin
      ahb(1'b1, 16'h000C, 32'h0000_0000);
      ahb(1'b1, 16'h8080 + 8 * slot, slot == 0 ? 32'h000F_FFC8 : 32'h0000_0000);
    end
    ahb(1'b1, 16'h4004, 32'h8002_0001);
    ahb(1'b1, 16'h0014, 32'h1);
    read(8'd1, 32'h0000_2000, 8'd1);
    write(8'd1, 32'h0000_3000);
    read(8'd1, 32'h4000_0000, 8'd0);
    write(8'd1, 32'h4000_0000);
    repeat (20) @(posedge hclk);
    ahb(1'b0, 16'h0024, 32'h0);
    ahb(1'b1, 16'h0018, 32'h3);
    repeat (40) @(posedge clk);

    if (unknowns != 0)
      $display("XCHECK FAIL: %0d samples with an unknown control output, %0d of them on a valid, ready, HREADYOUT, HRESP or irq",
               unknowns, handshake_unknowns);
    else
      $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #200000;
    $display("XCHECK FAIL: timeout");
    $finish;
  end

endmodule
