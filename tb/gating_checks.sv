// chip clock edges and check tally
package gating;
    realtime core_rise = -1.0;
    realtime sys_rise = -1.0;

    int gate_checks = 0;
    int gate_cell_checks = 0;
    int fifo_checks = 0;
    int register_checks = 0;
    int request_checks = 0;
    int sequencer_checks = 0;
    int collar_checks = 0;

    int fifo_writes = 0;
    int register_writes = 0;
    int register_loads = 0;
    int bist_tests = 0;
endpackage

module gating_attach_check (
    input logic core_clk,
    input logic sys_clk
);

    always @(posedge core_clk) begin
        gating::core_rise = $realtime;
    end

    always @(posedge sys_clk) begin
        gating::sys_rise = $realtime;
    end

    // a flattened netlist keeps only the kit's gate cells, so the unit checks
    // are required only where the clock_gate wrappers are present
    initial begin
        #1;
        $display("gating checks: %0d gates, %0d gate cells, %0d fifos, %0d register files, %0d request ports, %0d %s",
                 gating::gate_checks, gating::gate_cell_checks, gating::fifo_checks, gating::register_checks,
                 gating::request_checks, gating::sequencer_checks + gating::collar_checks,
                 "BIST sequencer and collar groups");
        if (gating::gate_cell_checks == 0) begin
            $error("gating checks: no gate cell found to check");
        end
        if (gating::gate_checks > 0 && (gating::gate_checks != gating::gate_cell_checks || gating::fifo_checks != 2
                                        || gating::register_checks != 1 || gating::request_checks != 1
                                        || gating::sequencer_checks != 1 || gating::collar_checks != 1)) begin
            $error("gating checks: a unit check did not attach");
        end
    end

    // printed only on request, because the bench's verdict must stay its
    // last line
    final begin
        if ($test$plusargs("gating_summary")) begin
            $display("gating checks: %0d fifo writes, %0d register writes, %0d hardware register loads, %0d %s",
                     gating::fifo_writes, gating::register_writes, gating::register_loads, gating::bist_tests,
                     "BIST starts");
        end
    end

endmodule

// clock gate behaviour at the wrapper
module gate_check (
    input logic clk,
    input logic enable,
    input logic test_enable,
    input logic gated_clk
);

    realtime clk_rise = -1.0;
    realtime clk_fall = -1.0;
    realtime gated_rise = -1.0;
    realtime gated_fall = -1.0;
    int      rises = 0;
    logic    pass_edge = 1'b0;
    logic    pulsed = 1'b0;
    int      errors = 0;
    string   scope;

    initial begin
        scope = $sformatf("%m");
        gating::gate_checks++;
    end

    task automatic report(input string text);
        errors++;
        if (errors <= 10) begin
            $error("%s: %s at %0.3f ns", scope, text, $realtime);
        end
    endtask

    always @(posedge gated_clk) begin
        gated_rise = $realtime;
        rises++;
    end

    always @(negedge gated_clk) begin
        gated_fall = $realtime;
    end

    // sampled before the flops that feed the enable take this edge
    always @(posedge clk) begin
        if (pulsed && gated_fall != clk_fall) begin
            report("gated clock pulse did not end at the falling edge of its clock");
        end
        clk_rise = $realtime;
        pass_edge = (enable === 1'b1) || (test_enable === 1'b1);
    end

    // each high phase is judged at its end, once its rising edge has settled
    always @(negedge clk) begin
        if (clk_rise >= 0.0) begin
            if (rises > 1) begin
                report($sformatf("gated clock rose %0d times in one cycle of its clock", rises));
            end
            if (rises > 0 && gated_rise != clk_rise) begin
                report("gated clock rose away from a rising edge of its clock");
            end
            if (pass_edge && rises == 0) begin
                report("gated clock missed an edge with its enable or test enable high");
            end
            if (!pass_edge && rises > 0) begin
                report("gated clock passed an edge with its enable and test enable low");
            end
        end
        pulsed = (rises > 0);
        rises = 0;
        clk_fall = $realtime;
    end

    final begin
        if (errors > 10) begin
            $error("%s: %0d violations in all", scope, errors);
        end
    end

endmodule

// gate cells against the chip clock pins. This also runs on a flattened
// netlist, where only the kit cells keep their names, and each pulse is
// judged at its end, once the pin edges of its time step are recorded.
module gate_cell_check (
    input logic gated_clk
);

    realtime gated_rise = -1.0;
    int      errors = 0;
    string   scope;

    initial begin
        scope = $sformatf("%m");
        gating::gate_cell_checks++;
    end

    always @(posedge gated_clk) begin
        gated_rise = $realtime;
    end

    always @(negedge gated_clk) begin
        if (gated_rise != gating::core_rise && gated_rise != gating::sys_rise) begin
            errors++;
            if (errors <= 10) begin
                $error("%s: gated clock rose at %0.3f ns without a rising edge of core_clk or sys_clk at the pins",
                       scope, gated_rise);
            end
        end
    end

endmodule

// fifo storage words
module fifo_storage_check #(
    parameter int DEPTH = 16,
    parameter int WIDTH = 18,
    parameter bit RESERVE = 1'b0
) (
    input logic             wr_clk,
    input logic             wr_rst_n,
    input logic             wr_en,
    input logic             wr_full,
    input logic [WIDTH-1:0] wr_data,
    input logic             scan_en,
    input logic [WIDTH-1:0] words [DEPTH]
);

    localparam int ABITS = $clog2(DEPTH);

    logic [ABITS-1:0] address = '0;
    logic             load = 1'b0;
    logic             load_all = 1'b0;
    logic [ABITS-1:0] load_address = '0;
    logic [WIDTH-1:0] load_data = '0;
    logic [DEPTH-1:0] written = '0;
    logic             armed = 1'b0;
    realtime          edge_time = -1.0;
    int               errors = 0;
    string            scope;

    initial begin
        scope = $sformatf("%m");
        gating::fifo_checks++;
    end

    task automatic report(input string text);
        errors++;
        if (errors <= 10) begin
            $error("%s: %s at %0.3f ns", scope, text, $realtime);
        end
    endtask

    always @(negedge wr_rst_n) begin
        address = '0;
        armed = 1'b1;
    end

    // a fifo built with RESERVE has claimed the entry when the work started,
    // so full does not stop its write
    always @(posedge wr_clk) begin
        armed = armed || (wr_rst_n !== 1'b1);
        edge_time = $realtime;
        if (load && words[load_address] !== load_data) begin
            report($sformatf("word %0d holds %h after a write of %h", load_address, words[load_address],
                             load_data));
        end

        load = 1'b0;
        load_all = (scan_en === 1'b1);
        if (wr_rst_n !== 1'b1) begin
            address = '0;
        end else if (armed && !load_all && wr_en === 1'b1 && (RESERVE || wr_full === 1'b0)) begin
            load = 1'b1;
            load_address = address;
            load_data = wr_data;
            written[address] = 1'b1;
            address = address + 1'b1;
            gating::fifo_writes++;
        end
    end

    // word changes
    for (genvar i = 0; i < DEPTH; i++) begin : g_word
        always @(words[i]) begin
            if (armed && $realtime != edge_time) begin
                report($sformatf("word %0d changed to %h away from a rising edge of the write clock", i, words[i]));
            end else if (armed && !load_all && !(load && load_address == i)) begin
                report($sformatf("word %0d changed to %h on an edge that writes no data to it", i, words[i]));
            end
        end
    end

    final begin
        if (errors > 10) begin
            $error("%s: %0d violations in all", scope, errors);
        end
        if ($test$plusargs("gating_summary") && written != '1) begin
            $display("%s: words never written: %b", scope, ~written);
        end
    end

endmodule

// register file registers behind gates
module register_file_check (
    input logic        clk,
    input logic        rst_n,
    input logic        reg_valid,
    input logic        reg_write,
    input logic [6:0]  reg_addr,
    input logic [15:0] reg_wdata,
    input logic        banks_ready,
    input logic        commit_pending,
    input logic        copy_running,
    input logic        bist_running,
    input logic        bank_write_done,
    input logic        bank_read_done,
    input logic [47:0] bank_read_data,
    input logic [11:0] refused,
    input logic [8:0]  cm_address,
    input logic [15:0] cm_data0,
    input logic [15:0] cm_data1,
    input logic [15:0] cm_data2,
    input logic [11:0] mf_load_value,
    input logic [7:0]  k4_label,
    input logic [15:0] reg_rdata
);

    localparam int COUNT = 8;
    localparam int REFUSED = 0;
    localparam int CM_ADDR = 1;
    localparam int CM_DATA0 = 2;
    localparam int CM_DATA1 = 3;
    localparam int CM_DATA2 = 4;
    localparam int MF_LOAD = 5;
    localparam int K4_ESL = 6;
    localparam int READ_DATA = 7;

    localparam string NAMES [COUNT] = '{"REFUSED", "CM_ADDR", "CM_DATA0", "CM_DATA1", "CM_DATA2", "MF_LOAD",
                                        "K4_ESL", "read data"};

    logic [15:0]      observed [COUNT];
    logic [15:0]      expected [COUNT];
    logic             read_known = 1'b0;
    logic             step_pending = 1'b0;
    logic             load_pending = 1'b0;
    logic             armed = 1'b0;
    realtime          edge_time = -1.0;
    int               errors = 0;
    string            scope;

    initial begin
        scope = $sformatf("%m");
        gating::register_checks++;
    end

    assign observed[REFUSED] = {4'd0, refused};
    assign observed[CM_ADDR] = {7'd0, cm_address};
    assign observed[CM_DATA0] = cm_data0;
    assign observed[CM_DATA1] = cm_data1;
    assign observed[CM_DATA2] = cm_data2;
    assign observed[MF_LOAD] = {4'd0, mf_load_value};
    assign observed[K4_ESL] = {8'd0, k4_label};
    assign observed[READ_DATA] = reg_rdata;

    task automatic report(input string text);
        errors++;
        if (errors <= 10) begin
            $error("%s: %s at %0.3f ns", scope, text, $realtime);
        end
    endtask

    // read data by address, bit 16 low where the register is not modelled
    function automatic logic [16:0] read_value(input logic [6:0] address);
        case (address)
            7'h00: return {1'b1, 16'h5643};
            7'h01: return {1'b1, 16'h0101};
            7'h04: return {1'b1, expected[REFUSED]};
            7'h08: return {1'b1, expected[CM_ADDR]};
            7'h09: return {1'b1, expected[CM_DATA0]};
            7'h0A: return {1'b1, expected[CM_DATA1]};
            7'h0B: return {1'b1, expected[CM_DATA2]};
            7'h10: return {1'b1, expected[MF_LOAD]};
            7'h13: return {1'b1, expected[K4_ESL]};
            7'h02, 7'h03, 7'h05, 7'h06, 7'h07, 7'h12, 7'h15: return {1'b0, 16'h0000};
            default: return {1'b1, 16'h0000};
        endcase
    endfunction

    always @(posedge clk or negedge rst_n) begin
        logic        write;
        logic        read;
        logic        bank_write;
        logic        bank_read;
        logic        commit;
        logic        mf_command;
        logic        bist_command;
        logic        bank_write_refused;
        logic        bank_read_refused;
        logic [11:0] refusal;
        logic [16:0] value;

        if (!rst_n) begin
            for (int r = 0; r < COUNT; r++) begin
                expected[r] = '0;
            end
            read_known = 1'b0;
            step_pending = 1'b0;
            load_pending = 1'b0;
            armed = 1'b1;
        end else if (armed) begin
            edge_time = $realtime;

            // registers against the model, before this edge
            for (int r = 0; r < COUNT; r++) begin
                if ((r != READ_DATA || read_known) && observed[r] !== expected[r]) begin
                    report($sformatf("%s holds %h, expected %h", NAMES[r], observed[r], expected[r]));
                end
                expected[r] = observed[r];
            end
            read_known = 1'b1;

            // requests and refusals
            write = (reg_valid === 1'b1) && (reg_write === 1'b1);
            read = (reg_valid === 1'b1) && (reg_write === 1'b0);
            bank_write = write && reg_addr == 7'h0B;
            bank_read = write && reg_addr == 7'h0C && reg_wdata[0];
            commit = write && reg_addr == 7'h0D && reg_wdata[0];
            mf_command = write && reg_addr == 7'h11 && reg_wdata[0];
            bist_command = write && reg_addr == 7'h14 && reg_wdata[0];
            bank_write_refused = commit_pending || copy_running || bist_running || !banks_ready;
            bank_read_refused = bist_running || !banks_ready;

            refusal = '0;
            refusal[0] = bank_write && bank_write_refused;
            refusal[1] = bank_read && bank_read_refused;
            refusal[2] = commit && (commit_pending || copy_running || bist_running || !banks_ready);
            refusal[3] = mf_command && commit_pending;
            refusal[4] = bist_command && (commit_pending || copy_running || bist_running);
            refusal[8] = commit_pending && (bank_write || commit || mf_command || bist_command);
            refusal[9] = copy_running && (bank_write || commit || bist_command);
            refusal[10] = bist_running && (bank_write || bank_read || commit || bist_command);
            refusal[11] = !banks_ready && (bank_write || bank_read || commit);

            // a bank access finishes before the next register access
            if (reg_valid === 1'b1 && step_pending) begin
                report("CM_ADDR has not stepped after the last bank write, and the next access has arrived");
            end
            if (reg_valid === 1'b1 && load_pending) begin
                report("CM_DATA0 to CM_DATA2 have not taken the last bank read, and the next access has arrived");
            end
            if (bank_write_done === 1'b1 && !step_pending) begin
                report("bank write done without an accepted bank write");
            end
            if (bank_read_done === 1'b1 && !load_pending) begin
                report("bank read done without an accepted bank read");
            end

            if (write) begin
                gating::register_writes++;
            end
            if (bank_write_done === 1'b1 || bank_read_done === 1'b1) begin
                gating::register_loads++;
            end

            // next values
            if (read) begin
                value = read_value(reg_addr);
                expected[READ_DATA] = value[15:0];
                read_known = value[16];
            end

            if (write && reg_addr == 7'h04) begin
                expected[REFUSED] = expected[REFUSED] & ~(reg_wdata & 16'h0F1F);
            end else if (refusal != '0) begin
                expected[REFUSED] = expected[REFUSED] | {4'd0, refusal};
            end

            if (write && reg_addr == 7'h08) begin
                expected[CM_ADDR] = reg_wdata & 16'h01FF;
            end else if (bank_write_done === 1'b1) begin
                expected[CM_ADDR][7:0] = expected[CM_ADDR][7:0] + 8'd1;
                step_pending = 1'b0;
            end

            if (bank_read_done === 1'b1) begin
                expected[CM_DATA0] = bank_read_data[15:0];
                expected[CM_DATA1] = bank_read_data[31:16];
                expected[CM_DATA2] = bank_read_data[47:32];
                load_pending = 1'b0;
            end
            if (write && reg_addr == 7'h09) begin
                expected[CM_DATA0] = reg_wdata;
            end
            if (write && reg_addr == 7'h0A) begin
                expected[CM_DATA1] = reg_wdata;
            end
            if (write && reg_addr == 7'h0B) begin
                expected[CM_DATA2] = reg_wdata;
            end

            if (write && reg_addr == 7'h10) begin
                expected[MF_LOAD] = reg_wdata & 16'h0FFF;
            end
            if (write && reg_addr == 7'h13) begin
                expected[K4_ESL] = reg_wdata & 16'h00FF;
            end

            if (bank_write && !bank_write_refused) begin
                step_pending = 1'b1;
            end
            if (bank_read && !bank_read_refused) begin
                load_pending = 1'b1;
            end
        end
    end

    for (genvar r = 0; r < COUNT; r++) begin : g_register
        always @(observed[r]) begin
            if (armed && rst_n === 1'b1 && $realtime != edge_time) begin
                report($sformatf("%s changed to %h away from a rising edge of core_clk", NAMES[r], observed[r]));
            end
        end
    end

    final begin
        if (errors > 10) begin
            $error("%s: %0d violations in all", scope, errors);
        end
    end

endmodule

// request taken into the core domain behind its own gate
module register_request_check (
    input logic        core_clk,
    input logic        core_rst_n,
    input logic        reg_valid,
    input logic        reg_write,
    input logic [6:0]  reg_addr,
    input logic [15:0] reg_wdata,
    input logic        held_write,
    input logic [6:0]  held_addr,
    input logic [15:0] held_data
);

    logic [23:0] request;
    logic [23:0] request_before;
    logic        armed = 1'b0;
    realtime     edge_time = -1.0;
    int          errors = 0;
    string       scope;

    initial begin
        scope = $sformatf("%m");
        gating::request_checks++;
    end

    assign request = {reg_write, reg_addr, reg_wdata};

    task automatic report(input string text);
        errors++;
        if (errors <= 10) begin
            $error("%s: %s at %0.3f ns", scope, text, $realtime);
        end
    endtask

    always @(negedge core_rst_n) begin
        armed = 1'b1;
    end

    always @(posedge core_clk) begin
        armed = armed || (core_rst_n !== 1'b1);
        edge_time = $realtime;
        request_before = request;
    end

    // request fields
    always @(negedge core_clk) begin
        if (armed && core_rst_n === 1'b1) begin
            if (reg_valid !== 1'b1 && request !== request_before) begin
                report($sformatf("request fields changed from %h to %h without a new request", request_before,
                                 request));
            end
            if (reg_valid === 1'b1 && (reg_write !== held_write || reg_addr !== held_addr)) begin
                report($sformatf("request %b/%h taken, %b/%h held", reg_write, reg_addr, held_write, held_addr));
            end
            if (reg_valid === 1'b1 && held_write === 1'b1 && reg_wdata !== held_data) begin
                report($sformatf("write data %h taken, %h held", reg_wdata, held_data));
            end
        end
    end

    always @(request) begin
        if (armed && core_rst_n === 1'b1 && $realtime != edge_time) begin
            report("request fields changed away from a rising edge of core_clk");
        end
    end

endmodule

// bist sequencer, its running flag and its gate
module bist_sequencer_check (
    input logic        clk,
    input logic        rst_n,
    input logic        start,
    input logic        running,
    input logic        done,
    input logic [63:0] sequencer
);

    // March C- on 256 words takes about 2,600 cycles, so a test still
    // running after 3,000 has lost its end
    localparam int LONGEST = 3000;

    logic        enable_before = 1'b0;
    logic        start_before = 1'b0;
    logic        running_before = 1'b0;
    logic        running_previous = 1'b0;
    logic        done_before = 1'b0;
    logic [63:0] sequencer_before;
    int          cycles = 0;
    logic        armed = 1'b0;
    realtime     edge_time = -1.0;
    int          errors = 0;
    string       scope;

    initial begin
        scope = $sformatf("%m");
        gating::sequencer_checks++;
    end

    task automatic report(input string text);
        errors++;
        if (errors <= 10) begin
            $error("%s: %s at %0.3f ns", scope, text, $realtime);
        end
    endtask

    // sequencer gate enable
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_previous = 1'b0;
            cycles = 0;
            armed = 1'b1;
        end else if (armed) begin
            edge_time = $realtime;
            enable_before = (start === 1'b1) || (running === 1'b1) || running_previous;
            start_before = (start === 1'b1);
            running_before = (running === 1'b1);
            done_before = (done === 1'b1);
            sequencer_before = sequencer;
            running_previous = (running === 1'b1);
            cycles = (running === 1'b1) ? cycles + 1 : 0;
            if (cycles == LONGEST) begin
                report($sformatf("still running after %0d cycles", LONGEST));
            end
        end
    end

    always @(negedge clk) begin
        if (armed && rst_n === 1'b1 && edge_time >= 0.0) begin
            if (!enable_before && sequencer !== sequencer_before) begin
                report($sformatf("sequencer changed from %h to %h with start, running and the cycle after all low",
                                 sequencer_before, sequencer));
            end
            if (start_before) begin
                gating::bist_tests++;
            end
            if (start_before && running !== 1'b1) begin
                report("start request did not set the running flag");
            end
            if (!running_before && running === 1'b1 && !start_before) begin
                report("running flag set without a start request");
            end
            if (running_before && running !== 1'b1 && done !== 1'b1) begin
                report("running flag cleared before the test is done");
            end
            if (!done_before && done === 1'b1 && !(running_before && running !== 1'b1)) begin
                report("DONE rose without the end of a running test");
            end
        end
    end

    always @(sequencer or running) begin
        if (armed && rst_n === 1'b1 && edge_time >= 0.0 && $realtime != edge_time) begin
            report("sequencer or running flag changed away from a rising edge of core_clk");
        end
    end

endmodule

// bist-only collar flops
module bist_collar_check (
    input logic       core_clk,
    input logic       core_rst_n,
    input logic       bist_start,
    input logic       bist_running,
    input logic [5:0] bist_fail
);

    logic       running_previous = 1'b0;
    logic       enable_before = 1'b0;
    logic [5:0] fail_before;
    logic       armed = 1'b0;
    int         errors = 0;
    string      scope;

    initial begin
        scope = $sformatf("%m");
        gating::collar_checks++;
    end

    always @(negedge core_rst_n) begin
        armed = 1'b1;
    end

    always @(posedge core_clk) begin
        armed = armed || (core_rst_n !== 1'b1);
        enable_before = (bist_start === 1'b1) || (bist_running === 1'b1) || running_previous;
        running_previous = (core_rst_n === 1'b1) && (bist_running === 1'b1);
        fail_before = bist_fail;
    end

    always @(negedge core_clk) begin
        if (armed && core_rst_n === 1'b1 && !enable_before && bist_fail !== fail_before) begin
            errors++;
            if (errors <= 10) begin
                $error("%s: collar fail flags changed from %b to %b with the BIST gate closed at %0.3f ns", scope,
                       fail_before, bist_fail, $realtime);
            end
        end
    end

endmodule

bind craterlet gating_attach_check u_gating_attach_check (
    .core_clk (core_clk),
    .sys_clk  (sys_clk)
);

bind clock_gate gate_check u_gate_check (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
);

bind sg13g2_slgcp_1 gate_cell_check u_gate_cell_check (
    .gated_clk (GCLK)
);

bind async_fifo fifo_storage_check #(
    .DEPTH   (DEPTH),
    .WIDTH   (WIDTH),
    .RESERVE (RESERVE)
) u_storage_check (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_en    (wr_en),
    .wr_full  (wr_full),
    .wr_data  (wr_data),
    .scan_en  (scan_en),
    .words    (stored)
);

bind core_regs register_file_check u_register_file_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .banks_ready     (banks_ready),
    .commit_pending  (commit_pending),
    .copy_running    (copy_running),
    .bist_running    (bist_running),
    .bank_write_done (bank_write_done),
    .bank_read_done  (bank_read_done),
    .bank_read_data  (bank_read_data),
    .refused         (refused),
    .cm_address      (cm_address),
    .cm_data0        (cm_data0),
    .cm_data1        (cm_data1),
    .cm_data2        (cm_data2),
    .mf_load_value   (mf_load_value),
    .k4_label        (k4_label),
    .reg_rdata       (reg_rdata)
);

bind spi_port register_request_check u_register_request_check (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_data  (held_data)
);

bind mbist_ctrl bist_sequencer_check u_bist_sequencer_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .running   (running),
    .done      (done),
    .sequencer ({state, element, second_op, bist_addr, settle_count, bist_clear, bist_hold, bist_en, bist_men,
                 bist_wen, bist_ren, bist_data, read_stage, expect_stage, bist_check, bist_expect, done, pass})
);

bind craterlet_core bist_collar_check u_bist_collar_check (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .bist_start   (bist_start),
    .bist_running (bist_running),
    .bist_fail    (bist_fail)
);
