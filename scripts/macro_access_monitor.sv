module macro_access_counter #(
    parameter string NAME = ""
) (
    input logic        clk,
    input logic        men,
    input logic        wen,
    input logic        ren,
    input logic [7:0]  addr,
    input logic [47:0] din,
    input logic [47:0] bm,
    input logic        bist_clk,
    input logic        bist_en,
    input logic        bist_men,
    input logic        bist_wen,
    input logic        bist_ren,
    input logic [7:0]  bist_addr,
    input logic [47:0] bist_din,
    input logic [47:0] bist_bm
);
    timeunit 1ns;
    timeprecision 1ps;

    localparam int PORT_PINS = 6;
    localparam int BIST_PINS = 7;

    // clock edges by {MEN, WEN, REN}
    longint unsigned port_edges [8] = '{default: 0};
    longint unsigned bist_edges [8] = '{default: 0};

    // pin toggles at 4 * pin + 2 * fall + MEN
    longint unsigned port_toggles [4 * PORT_PINS] = '{default: 0};
    longint unsigned bist_toggles [4 * BIST_PINS] = '{default: 0};

    // counts at the window start
    longint unsigned port_edges_mark [8] = '{default: 0};
    longint unsigned bist_edges_mark [8] = '{default: 0};
    longint unsigned port_toggles_mark [4 * PORT_PINS] = '{default: 0};
    longint unsigned bist_toggles_mark [4 * BIST_PINS] = '{default: 0};

    // A_ADDR, A_DIN, A_BM, A_MEN, A_WEN, A_REN
    logic [47:0] port_now [PORT_PINS];
    logic [47:0] port_last [PORT_PINS];
    bit          port_seen = 0;

    // A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_EN
    logic [47:0] bist_now [BIST_PINS];
    logic [47:0] bist_last [BIST_PINS];
    bit          bist_seen = 0;

    always_comb begin
        port_now[0] = {40'd0, addr};
        port_now[1] = din;
        port_now[2] = bm;
        port_now[3] = {47'd0, men};
        port_now[4] = {47'd0, wen};
        port_now[5] = {47'd0, ren};
        bist_now[0] = {40'd0, bist_addr};
        bist_now[1] = bist_din;
        bist_now[2] = bist_bm;
        bist_now[3] = {47'd0, bist_men};
        bist_now[4] = {47'd0, bist_wen};
        bist_now[5] = {47'd0, bist_ren};
        bist_now[6] = {47'd0, bist_en};
    end

    // a pin that changed since the last edge did so in the cycle that ends
    // here, so the toggle is priced with MEN as sampled at this edge
    always @(posedge clk) begin
        port_edges[{men, wen, ren}] <= port_edges[{men, wen, ren}] + 1;
        if (port_seen) begin
            for (int pin = 0; pin < PORT_PINS; pin++) begin
                port_toggles[4 * pin + int'(men)] <= port_toggles[4 * pin + int'(men)]
                    + longint'($countones(port_now[pin] & ~port_last[pin]));
                port_toggles[4 * pin + 2 + int'(men)] <= port_toggles[4 * pin + 2 + int'(men)]
                    + longint'($countones(~port_now[pin] & port_last[pin]));
            end
        end
        port_last <= port_now;
        port_seen <= 1;
    end

    always @(posedge bist_clk) begin
        bist_edges[{bist_men, bist_wen, bist_ren}] <= bist_edges[{bist_men, bist_wen, bist_ren}] + 1;
        if (bist_seen) begin
            for (int pin = 0; pin < BIST_PINS; pin++) begin
                bist_toggles[4 * pin + int'(bist_men)] <= bist_toggles[4 * pin + int'(bist_men)]
                    + longint'($countones(bist_now[pin] & ~bist_last[pin]));
                bist_toggles[4 * pin + 2 + int'(bist_men)] <= bist_toggles[4 * pin + 2 + int'(bist_men)]
                    + longint'($countones(~bist_now[pin] & bist_last[pin]));
            end
        end
        bist_last <= bist_now;
        bist_seen <= 1;
    end

    function automatic void mark();
        port_edges_mark = port_edges;
        bist_edges_mark = bist_edges;
        port_toggles_mark = port_toggles;
        bist_toggles_mark = bist_toggles;
    endfunction

    // counts since the mark, or since the start
    function automatic void report(input string kind, input int index, input bit whole);
        string line;
        line = $sformatf("POWER_BASIS counts %s %0d %s clock", kind, index, NAME);
        for (int state = 0; state < 8; state++)
            line = {line, $sformatf(" %0d", port_edges[state] - (whole ? 0 : port_edges_mark[state]))};
        line = {line, " bist_clock"};
        for (int state = 0; state < 8; state++)
            line = {line, $sformatf(" %0d", bist_edges[state] - (whole ? 0 : bist_edges_mark[state]))};
        line = {line, " port_toggles"};
        for (int i = 0; i < 4 * PORT_PINS; i++)
            line = {line, $sformatf(" %0d", port_toggles[i] - (whole ? 0 : port_toggles_mark[i]))};
        line = {line, " bist_toggles"};
        for (int i = 0; i < 4 * BIST_PINS; i++)
            line = {line, $sformatf(" %0d", bist_toggles[i] - (whole ? 0 : bist_toggles_mark[i]))};
        $display("%s", line);
    endfunction

endmodule

`define MACRO_PINS(path) \
    .clk (path.A_CLK), .men (path.A_MEN), .wen (path.A_WEN), .ren (path.A_REN), \
    .addr (path.A_ADDR), .din (path.A_DIN), .bm (path.A_BM), \
    .bist_clk (path.A_BIST_CLK), .bist_en (path.A_BIST_EN), .bist_men (path.A_BIST_MEN), \
    .bist_wen (path.A_BIST_WEN), .bist_ren (path.A_BIST_REN), .bist_addr (path.A_BIST_ADDR), \
    .bist_din (path.A_BIST_DIN), .bist_bm (path.A_BIST_BM)

module macro_access_monitor;
    timeunit 1ns;
    timeprecision 1ps;

    macro_access_counter #(.NAME("u_core.u_tsi_a.u_ram0")) u_tsi_a_ram0 (
        `MACRO_PINS(craterlet_tb.dut.u_core.u_tsi_a.u_ram0.u_macro));
    macro_access_counter #(.NAME("u_core.u_tsi_a.u_ram1")) u_tsi_a_ram1 (
        `MACRO_PINS(craterlet_tb.dut.u_core.u_tsi_a.u_ram1.u_macro));
    macro_access_counter #(.NAME("u_core.u_tsi_b.u_ram0")) u_tsi_b_ram0 (
        `MACRO_PINS(craterlet_tb.dut.u_core.u_tsi_b.u_ram0.u_macro));
    macro_access_counter #(.NAME("u_core.u_tsi_b.u_ram1")) u_tsi_b_ram1 (
        `MACRO_PINS(craterlet_tb.dut.u_core.u_tsi_b.u_ram1.u_macro));
    macro_access_counter #(.NAME("u_core.u_cm_bank0")) u_cm_bank0 (
        `MACRO_PINS(craterlet_tb.dut.u_core.u_cm_bank0.u_macro));
    macro_access_counter #(.NAME("u_core.u_cm_bank1")) u_cm_bank1 (
        `MACRO_PINS(craterlet_tb.dut.u_core.u_cm_bank1.u_macro));

    // a macro clock is the reference, because no clock gate may sit in its path
    logic       reference_clk;
    logic       active_bank;
    logic       copy_running;
    logic [1:0] last_class;
    logic       bist_en;
    logic       chip_rst_n;

    assign reference_clk = craterlet_tb.dut.u_core.u_cm_bank0.u_macro.A_CLK;
    assign active_bank = craterlet_tb.dut.u_core.u_commit.active_bank;
    assign copy_running = craterlet_tb.dut.u_core.u_commit.copy_running;
    assign last_class = craterlet_tb.dut.u_core.u_commit.last_class;
    assign bist_en = craterlet_tb.dut.u_core.u_cm_bank0.u_macro.A_BIST_EN;
    assign chip_rst_n = craterlet_tb.dut.rst_n;

    // enable signals, written by macro_energy.py
    `include "power_basis_enables.svh"

`ifdef POWER_BASIS_ENABLES
    longint unsigned enable_high [`POWER_BASIS_ENABLES] = '{default: 0};
    longint unsigned enable_high_mark [`POWER_BASIS_ENABLES] = '{default: 0};
`endif

    longint unsigned edge_number = 0;
    realtime         last_edge_time = 0.0;
    bit              armed = 0;
    bit              primed = 0;
    logic            last_bank;
    logic            last_copy;
    logic            last_bist_en;

    int              commits = 0;
    bit              commit_open = 0;
    int              commit_class;
    realtime         commit_from;
    longint unsigned commit_edge;

    int              bists = 0;
    bit              bist_open = 0;
    realtime         bist_from;
    longint unsigned bist_edge;

    // ignore the random start until the first chip reset
    initial begin
        wait (chip_rst_n === 1'b0);
        wait (chip_rst_n === 1'b1);
        armed = 1;
    end

    function automatic void mark_all();
        u_tsi_a_ram0.mark();
        u_tsi_a_ram1.mark();
        u_tsi_b_ram0.mark();
        u_tsi_b_ram1.mark();
        u_cm_bank0.mark();
        u_cm_bank1.mark();
`ifdef POWER_BASIS_ENABLES
        enable_high_mark = enable_high;
`endif
    endfunction

    function automatic void report_all(input string kind, input int index, input int klass,
                                       input realtime from_ns, input realtime to_ns,
                                       input longint unsigned cycles, input bit whole);
        $display("POWER_BASIS window %s %0d class %0d from_ns %0.3f to_ns %0.3f cycles %0d",
                 kind, index, klass, from_ns, to_ns, cycles);
        u_tsi_a_ram0.report(kind, index, whole);
        u_tsi_a_ram1.report(kind, index, whole);
        u_tsi_b_ram0.report(kind, index, whole);
        u_tsi_b_ram1.report(kind, index, whole);
        u_cm_bank0.report(kind, index, whole);
        u_cm_bank1.report(kind, index, whole);
`ifdef POWER_BASIS_ENABLES
        for (int i = 0; i < `POWER_BASIS_ENABLES; i++)
            $display("POWER_BASIS enable %s %0d %s %0d", kind, index, enable_name[i],
                     enable_high[i] - (whole ? 0 : enable_high_mark[i]));
`endif
    endfunction

    // counts run from the start. They and the commit signals are read here
    // before this edge updates them, so a change seen now happened at the
    // previous edge, and a window holds the edges after its opening edge up
    // to and including its closing edge.
    always @(posedge reference_clk) begin
        edge_number++;
        if (armed && primed) begin
            if (active_bank != last_bank && copy_running && !last_copy) begin
                if (commit_open)
                    $display("POWER_BASIS error swap at %0.3f ns while the last copy runs", last_edge_time);
                commits++;
                commit_open = 1;
                commit_class = int'(last_class);
                commit_from = last_edge_time;
                commit_edge = edge_number - 1;
                mark_all();
            end else if (commit_open && !copy_running && last_copy) begin
                commit_open = 0;
                report_all("commit", commits, commit_class, commit_from, last_edge_time,
                           edge_number - 1 - commit_edge, 0);
            end

            if (bist_en && !last_bist_en) begin
                bists++;
                bist_open = 1;
                bist_from = last_edge_time;
                bist_edge = edge_number - 1;
                mark_all();
            end else if (bist_open && !bist_en && last_bist_en) begin
                bist_open = 0;
                report_all("bist", bists, 0, bist_from, last_edge_time, edge_number - 1 - bist_edge, 0);
            end
        end

`ifdef POWER_BASIS_ENABLES
        for (int i = 0; i < `POWER_BASIS_ENABLES; i++)
            enable_high[i] <= enable_high[i] + longint'(enable_level[i]);
`endif
        last_bank = active_bank;
        last_copy = copy_running;
        last_bist_en = bist_en;
        primed = armed;
        last_edge_time = $realtime;
    end

    final begin
        if (commit_open) $display("POWER_BASIS error the copy after the swap at %0.3f ns never ended", commit_from);
        if (bist_open) $display("POWER_BASIS error the BIST from %0.3f ns never ended", bist_from);
        report_all("run", 0, 0, 0.0, $realtime, edge_number, 1);
    end

endmodule

// bound into the bench, which stays as it is
bind craterlet_tb macro_access_monitor u_macro_access_monitor ();
