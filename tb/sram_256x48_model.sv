// the kit's behavioural SRAM core with a stuck read data bit for fault runs.
// +sram_fault=NAME,NAME,... gives the macro whose instance path contains the
// n-th name the fault in the n-th BIST of the run. Only sessions of more than
// 100 clocks are counted, because a random start can leave A_BIST_EN high
// until reset acts
module RM_IHPSG13_1P_256x48_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [47:0] A_DIN,
    input  wire        A_DLY,
    output wire [47:0] A_DOUT,
    input  wire [47:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [47:0] A_BIST_DIN,
    input  wire [47:0] A_BIST_BM
);

    localparam logic [47:0] STUCK_BIT = 48'h0000_2000_0000;

    wire [47:0] core_dout;
    int         position = -1;
    int         sessions = 0;
    int         session_clocks = 0;

    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH (48),
        .P_ADDR_WIDTH (8)
    ) i_SRAM_1P_behavioral_bm_bist (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DLY       (A_DLY),
        .A_DIN       (A_DIN),
        .A_DOUT      (core_dout),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

    function automatic bit contains(input string text, input string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part) return 1;
        return 0;
    endfunction

    string site;
    string names;
    int    first;
    int    index;

    initial begin
        site = $sformatf("%m");
        if ($value$plusargs("sram_fault=%s", names)) begin
            first = 0;
            index = 0;
            for (int i = 0; i <= names.len(); i++) begin
                if (i == names.len() || names[i] == ",") begin
                    if (i > first && contains(site, names.substr(first, i - 1))) position = index;
                    index++;
                    first = i + 1;
                end
            end
            if (position >= 0) $display("SRAM fault: read data bit 29 stuck at 1 in BIST %0d in %s", position + 1, site);
        end
    end

    always @(posedge A_BIST_CLK) begin
        if (A_BIST_EN) begin
            session_clocks <= session_clocks + 1;
        end else begin
            if (session_clocks > 100) sessions <= sessions + 1;
            session_clocks <= 0;
        end
    end

    assign A_DOUT = (A_BIST_EN && sessions == position) ? (core_dout | STUCK_BIT) : core_dout;

endmodule
