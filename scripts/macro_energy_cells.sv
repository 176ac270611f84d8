// Functional models of the kit cells that the RTL instantiates. The kit's
// own models drive their internal nets from specify blocks, which the
// simulator drops, so those nets would stay undriven.

module sg13g2_IOPadIn (
    input  wire pad,
    output wire p2c
);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (
    input  wire c2p,
    output wire pad
);
    assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_mux2_2 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);
    assign X = S ? A1 : A0;
endmodule

// set wins over reset, as in the kit's table
module sg13g2_sdfbbp_1 (
    input  wire CLK,
    input  wire D,
    input  wire SCD,
    input  wire SCE,
    input  wire SET_B,
    input  wire RESET_B,
    output reg  Q,
    output wire Q_N
);
    always @(posedge CLK or negedge RESET_B or negedge SET_B) begin
        if (!SET_B) Q <= 1'b1;
        else if (!RESET_B) Q <= 1'b0;
        else Q <= SCE ? SCD : D;
    end

    assign Q_N = ~Q;
endmodule

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);
    reg enable;

    always_latch begin
        if (!CLK) enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;
endmodule
