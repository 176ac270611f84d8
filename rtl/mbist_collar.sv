module mbist_collar (
    input  logic        clk,
    input  logic        bist_data,
    output logic [47:0] bist_din,
    input  logic [47:0] dout,
    input  logic        bist_check,
    input  logic        bist_expect,
    input  logic        bist_clear,
    output logic        bist_fail,
    input  logic        bist_active,
    input  logic        scan_en
);

    logic mismatch;
    logic collar_clk;

    assign bist_din = {48{bist_data}};
    assign mismatch = (dout != {48{bist_expect}});

    clock_gate u_gate (
        .clk         (clk),
        .enable      (bist_active),
        .test_enable (scan_en),
        .gated_clk   (collar_clk)
    );

    // sticky fail flag
    always_ff @(posedge collar_clk) begin
        if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (bist_check && mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
