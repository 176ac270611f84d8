// The kit's pad models have inout pads, which Verilator refuses on the
// chip's input ports, so pads, bond pads and corners get plain models here.
module sg13g2_IOPadIn (input pad, output p2c);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (output pad, input c2p);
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

module sg13g2_Corner;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler10000;
endmodule

module bondpad_70x70 (input pad);
endmodule
