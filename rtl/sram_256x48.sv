module sram_256x48 (
    input  logic        clk,
    input  logic        chip_rst_n,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [47:0] din,
    input  logic [47:0] bm,
    output logic [47:0] dout,
    input  logic        bist_hold,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_check,
    input  logic        bist_expect,
    input  logic        bist_clear,
    output logic        bist_fail,
    input  logic        bist_active,
    input  logic        scan_en
);

    logic        macro_men;
    logic        macro_bist_men;
    logic [47:0] macro_dout;
    logic [47:0] macro_bist_din;

    // functional enable is dropped from one cycle before BIST takes the macro
    // until one cycle after it hands it back, as the datasheet requires
    assign macro_men = men & ~bist_hold;
    assign macro_bist_men = bist_men & bist_en;

    mbist_collar u_collar (
        .clk         (clk),
        .bist_data   (bist_data),
        .bist_din    (macro_bist_din),
        .dout        (dout),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail),
        .bist_active (bist_active),
        .scan_en     (scan_en)
    );

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (macro_bist_din),
        .A_BIST_BM   ({48{1'b1}})
    );

    // read data register beside the macro
    always_ff @(posedge clk) begin
        dout <= macro_dout;
    end

    // no access in the cycle before or after a change of A_BIST_EN, except
    // the change that the chip reset makes: it clears the BIST enables and
    // A_BIST_EN at once, and no word that the cut access touched is read
    // again, since both banks are cleared after it and every row buffer word
    // is written before it is read
    logic bist_en_last;
    logic access_last;

    always_ff @(posedge clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            bist_en_last <= 1'b0;
            access_last <= 1'b0;
        end else begin
            bist_en_last <= bist_en;
            access_last <= macro_men | macro_bist_men;
        end
    end

    always_ff @(posedge clk) begin
        if (chip_rst_n && bist_en != bist_en_last) begin
            assert (!access_last && !macro_men && !macro_bist_men)
                else $error("sram_256x48: memory enabled next to an A_BIST_EN edge");
        end
    end

endmodule
