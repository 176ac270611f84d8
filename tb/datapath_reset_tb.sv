`timescale 1ns/1ps

module datapath_reset_tb;

    localparam int COLUMNS = 1080;
    localparam int ROWS = 9;
    localparam int FRAME = COLUMNS * ROWS;
    localparam int LATENCY = 1096;
    localparam int DEPTH = 32;
    localparam int WIDTH = 18;
    localparam int HISTORY = 2048;
    localparam int EGRESS_LAG = 1078;
    localparam int HOLD_CYCLES = 16;
    localparam int FIRST_POSITION = FRAME - 100;
    localparam int RESTART_LEAD = 40;
    localparam int STEADY_PAIRS = 1500;
    localparam int TOGGLES = 4;
    localparam int ERROR_LIMIT = 60;
    localparam realtime STEP_NS = 0.1;
    localparam realtime STEP_BIAS_NS = 0.05;
    localparam realtime INPUT_DELAY_NS = 3.0;
    localparam realtime CORE_PHASE_NS = 1.7;
    localparam realtime HOLD_DELAY_NS = 0.2;

    string toggle_name [TOGGLES] = '{"overflow_toggle", "underrun_toggle", "bus_in realign_toggle",
                                     "line_out realign_toggle"};
    string order_label [2] = '{"fifo leaf first", "unit leaf first"};

    realtime bus_period = 12.8601;
    realtime core_period = 7.5188;
    realtime skew = 1.0;
    realtime egress_lag_ns;
    string   order_name = "both";
    int      steps;
    int      first_order;
    int      last_order;

    int    errors = 0;
    string first_error = "";

    function automatic void fail(input string message);
        errors++;
        if (first_error == "") first_error = message;
        if (errors <= ERROR_LIMIT) $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
    endfunction

    // clocks and resets
    logic bus_clk = 1'b0;
    logic core_clk = 1'b0;
    logic rst_n = 1'b1;
    logic datapath_hold = 1'b0;
    logic datapath_rst_n;
    logic chip_rst_n;
    logic bus_datapath_rst_n;
    logic core_datapath_rst_n;
    logic fifo_leaf_rst_n = 1'b0;
    logic unit_leaf_rst_n = 1'b0;
    realtime fifo_lag = 0.0;
    realtime unit_lag = 0.0;

    assign datapath_rst_n = rst_n & ~datapath_hold;

    reset_sync u_chip_reset_sync (
        .clk         (bus_clk),
        .async_rst_n (rst_n),
        .test_mode   (1'b0),
        .sync_rst_n  (chip_rst_n)
    );

    reset_sync u_bus_datapath_reset_sync (
        .clk         (bus_clk),
        .async_rst_n (datapath_rst_n),
        .test_mode   (1'b0),
        .sync_rst_n  (bus_datapath_rst_n)
    );

    reset_sync u_core_datapath_reset_sync (
        .clk         (core_clk),
        .async_rst_n (datapath_rst_n),
        .test_mode   (1'b0),
        .sync_rst_n  (core_datapath_rst_n)
    );

    // the bus-side reset net reaches the FIFO synchronizers and the bus units
    // at different times, so each leaf follows the synchronizer after its own lag
    always @(bus_datapath_rst_n) begin
        fifo_leaf_rst_n <= #(fifo_lag) bus_datapath_rst_n;
        unit_leaf_rst_n <= #(unit_lag) bus_datapath_rst_n;
    end

    // bus side in
    logic        sys_fp = 1'b0;
    logic [7:0]  sys_a_data = '0;
    logic [7:0]  sys_b_data = '0;
    logic        ingress_write;
    logic [17:0] ingress_data;
    logic        ingress_full;
    logic        line_row_start;
    logic        line_frame_start;
    logic        overflow_toggle;
    logic        bus_realign_toggle;

    bus_in u_bus_in (
        .clk              (bus_clk),
        .chip_rst_n       (chip_rst_n),
        .rst_n            (unit_leaf_rst_n),
        .sys_fp           (sys_fp),
        .sys_a_data       (sys_a_data),
        .sys_b_data       (sys_b_data),
        .fifo_write       (ingress_write),
        .fifo_data        (ingress_data),
        .fifo_full        (ingress_full),
        .line_row_start   (line_row_start),
        .line_frame_start (line_frame_start),
        .overflow_toggle  (overflow_toggle),
        .realign_toggle   (bus_realign_toggle)
    );

    logic [17:0] ingress_head;
    logic        ingress_empty;

    async_fifo #(
        .DEPTH (DEPTH),
        .WIDTH (WIDTH)
    ) u_ingress_fifo (
        .wr_clk     (bus_clk),
        .wr_rst_n   (fifo_leaf_rst_n),
        .wr_reserve (1'b0),
        .wr_en      (ingress_write),
        .wr_data    (ingress_data),
        .wr_full    (ingress_full),
        .rd_clk     (core_clk),
        .rd_rst_n   (core_datapath_rst_n),
        .rd_en      (~ingress_empty),
        .rd_data    (ingress_head),
        .rd_empty   (ingress_empty),
        .scan_en    (1'b0)
    );

    // core side
    logic [17:0] held_word [HISTORY];
    realtime     held_time [HISTORY];
    int          fill_count;
    int          drain_count;
    int          next_drain;
    logic        due;
    logic        claimed;
    logic [17:0] claimed_word;
    logic        egress_reserve;
    logic        egress_full;

    // each pair is claimed once it has been held for the egress lag, which
    // stands in for the lanes' two row buffers, and written one edge later
    assign egress_reserve = due & ~egress_full;

    always @(posedge core_clk or negedge core_datapath_rst_n) begin
        if (!core_datapath_rst_n) begin
            fill_count <= 0;
            drain_count <= 0;
            due <= 1'b0;
            claimed <= 1'b0;
            claimed_word <= '0;
        end else begin
            next_drain = drain_count + int'(egress_reserve);
            if (!ingress_empty) begin
                held_word[fill_count % HISTORY] <= ingress_head;
                held_time[fill_count % HISTORY] <= $realtime;
                fill_count <= fill_count + 1;
            end
            claimed <= egress_reserve;
            claimed_word <= held_word[drain_count % HISTORY];
            drain_count <= next_drain;
            due <= next_drain < fill_count
                   && held_time[next_drain % HISTORY] + egress_lag_ns <= $realtime + core_period;
        end
    end

    // bus side out
    logic [17:0] egress_head;
    logic        egress_empty;
    logic        egress_read;
    logic        line_fp;
    logic [7:0]  line_a_data;
    logic [7:0]  line_b_data;
    logic        line_aligned;
    logic        underrun_toggle;
    logic        line_realign_toggle;

    async_fifo #(
        .DEPTH   (DEPTH),
        .WIDTH   (WIDTH),
        .RESERVE (1'b1)
    ) u_egress_fifo (
        .wr_clk     (core_clk),
        .wr_rst_n   (core_datapath_rst_n),
        .wr_reserve (egress_reserve),
        .wr_en      (claimed),
        .wr_data    (claimed_word),
        .wr_full    (egress_full),
        .rd_clk     (bus_clk),
        .rd_rst_n   (fifo_leaf_rst_n),
        .rd_en      (egress_read),
        .rd_data    (egress_head),
        .rd_empty   (egress_empty),
        .scan_en    (1'b0)
    );

    line_out u_line_out (
        .clk             (bus_clk),
        .chip_rst_n      (chip_rst_n),
        .rst_n           (unit_leaf_rst_n),
        .row_start       (line_row_start),
        .frame_start     (line_frame_start),
        .fifo_read       (egress_read),
        .fifo_data       (egress_head),
        .fifo_empty      (egress_empty),
        .line_fp         (line_fp),
        .line_a_data     (line_a_data),
        .line_b_data     (line_b_data),
        .aligned         (line_aligned),
        .underrun_toggle (underrun_toggle),
        .realign_toggle  (line_realign_toggle)
    );

    // system bus and line check
    logic [16:0] taken [HISTORY];
    int          bus_cycle = 0;
    int          position = FIRST_POSITION;
    bit          checking = 1'b0;
    int          checked = 0;

    always @(posedge bus_clk) begin
        logic [16:0] expected;
        logic [16:0] seen;

        taken[bus_cycle % HISTORY] = {sys_fp, sys_a_data, sys_b_data};
        expected = bus_cycle >= LATENCY ? taken[(bus_cycle - LATENCY) % HISTORY] : '0;
        seen = {line_fp, line_a_data, line_b_data};
        if (!checking && seen[16] && expected[16]) checking = 1'b1;
        if (checking) begin
            if (seen != expected)
                fail($sformatf("line bus %h, expected %h, %0d cycles after the system bus", seen, expected,
                               LATENCY));
            checked++;
        end else if (!datapath_hold && unit_leaf_rst_n && chip_rst_n && seen != '0) begin
            fail($sformatf("line bus %h before alignment", seen));
        end

        bus_cycle++;
        position = (position + 1) % FRAME;

        #(INPUT_DELAY_NS);
        sys_fp = position == 0;
        sys_a_data = 8'(bus_cycle);
        sys_b_data = 8'(bus_cycle >> 3) ^ 8'hA5;
    end

    // event toggles
    bit watching = 1'b0;
    int order_index = 0;
    int step = -1;
    bit changed [TOGGLES];
    int changed_steps [2][TOGGLES];

    function automatic void toggle_changed(input int index);
        if (!watching) return;
        if (step < 0) begin
            fail($sformatf("%s changed before the first datapath reset", toggle_name[index]));
            return;
        end
        if (!changed[index]) begin
            changed[index] = 1'b1;
            changed_steps[order_index][index]++;
        end
        fail($sformatf("skew %0.2f ns, %s, step %0d (%0.2f ns after bus_clk): %s changed", skew,
                       order_label[order_index], step, STEP_BIAS_NS + step * STEP_NS, toggle_name[index]));
    endfunction

    always @(overflow_toggle) toggle_changed(0);
    always @(underrun_toggle) toggle_changed(1);
    always @(bus_realign_toggle) toggle_changed(2);
    always @(line_realign_toggle) toggle_changed(3);

    task automatic conclude();
        if (errors > 0) begin
            $display("FAIL REASON: %s (%0d errors)", first_error, errors);
            $display("BENCH FAIL");
            $error("%0d errors", errors);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    // steady state check
    task automatic steady(input string when);
        for (int cycle = 0; cycle < 2 * FRAME && checked < STEADY_PAIRS; cycle++) @(posedge bus_clk);
        @(posedge bus_clk);
        if (!line_aligned) fail($sformatf("line_out not aligned %s", when));
        if (!checking || checked < STEADY_PAIRS) begin
            fail($sformatf("%0d line byte pairs checked %s, expected at least %0d", checked, when, STEADY_PAIRS));
            conclude();
        end
    endtask

    // datapath reset
    // the steps sit 50 ps off the bus_clk edges so that no leaf falls on an
    // edge, where the simulator's order and not the skew would decide. The
    // system bus starts a new frame shortly after each release, which bus_in,
    // being out of lock, takes as its next sys_fp, so a step lasts about a
    // quarter of a frame.
    task automatic datapath_reset(input int index);
        steady($sformatf("before step %0d", index));
        if (errors >= ERROR_LIMIT) conclude();
        #(STEP_BIAS_NS + index * STEP_NS);
        step = index;
        changed = '{default: 1'b0};
        checking = 1'b0;
        checked = 0;
        datapath_hold = 1'b1;
        repeat (HOLD_CYCLES) @(posedge core_clk);
        #(HOLD_DELAY_NS);
        datapath_hold = 1'b0;
        position = FRAME - RESTART_LEAD;
    endtask

    initial begin
        void'($value$plusargs("bus_period_ns=%f", bus_period));
        void'($value$plusargs("skew_ns=%f", skew));
        void'($value$plusargs("order=%s", order_name));
        void'($value$plusargs("period_ns=%f", core_period));

        case (order_name)
            "fifo_first": begin first_order = 0; last_order = 0; end
            "unit_first": begin first_order = 1; last_order = 1; end
            "both": begin first_order = 0; last_order = 1; end
            default: begin
                fail($sformatf("unknown order %s", order_name));
                first_order = 0;
                last_order = -1;
            end
        endcase
        steps = int'($ceil(bus_period / STEP_NS - 1.0e-6));
        egress_lag_ns = EGRESS_LAG * bus_period;
        $display("skew %0.2f ns, order %s, %0d steps of %0.0f ps, bus_clk %0.4f ns, core_clk %0.4f ns", skew,
                 order_name, steps, STEP_NS * 1000.0, bus_period, core_period);

        fork
            forever #(bus_period / 2.0) bus_clk = ~bus_clk;
            begin
                #(CORE_PHASE_NS);
                forever #(core_period / 2.0) core_clk = ~core_clk;
            end
            begin
                #((FRAME + 4 * (steps + 1) * (RESTART_LEAD + LATENCY + STEADY_PAIRS)) * bus_period);
                fail("watchdog: sweep still going");
                conclude();
            end
        join_none

        #1.0;
        rst_n = 1'b0;
        #100.0;
        rst_n = 1'b1;
        @(posedge chip_rst_n);
        watching = 1'b1;
        steady("after the chip reset");

        for (int order = first_order; order <= last_order; order++) begin
            order_index = order;
            fifo_lag = order == 0 ? 0.0 : skew;
            unit_lag = order == 0 ? skew : 0.0;
            for (int index = 0; index < steps; index++) datapath_reset(index);
            steady($sformatf("after step %0d", steps - 1));
            $display("skew %0.2f ns, %s: %s %0d, %s %0d, %s %0d, %s %0d of %0d steps", skew,
                     order_label[order], toggle_name[0], changed_steps[order][0], toggle_name[1],
                     changed_steps[order][1], toggle_name[2], changed_steps[order][2], toggle_name[3],
                     changed_steps[order][3], steps);
        end
        conclude();
    end

endmodule
