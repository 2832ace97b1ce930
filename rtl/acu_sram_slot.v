// Region slot bank, 256 words of 48 bits

module acu_sram_slot (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        enable,
    input  wire        read,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [47:0] wdata,
    output wire [47:0] rdata
);

    // The bank stays idle in test mode, so scan capture never disturbs it
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable & ~test_mode),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        ({48{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

endmodule
