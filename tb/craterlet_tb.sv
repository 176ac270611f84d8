module craterlet_tb;
    timeunit 1ns;
    timeprecision 1ps;

    localparam int COLUMNS = 1080;
    localparam int FRAME = 9720;
    localparam int LATENCY = 1096;
    localparam int ENTRIES = 2 * COLUMNS;
    localparam int MAPS = 9;
    localparam int GOLDEN = 3;
    localparam int HISTORY = 8;
    localparam int FIRST_PULSE = 40;
    localparam realtime SYS_HALF = 6.430;
    localparam realtime SPI_HALF = 25.0;
    localparam realtime INPUT_DELAY = 3.0;
    localparam realtime SPI_EDGE_23 = 25.0 + 23 * 50.0;
    localparam realtime SPI_EDGE_7 = 25.0 + 7 * 50.0;

    // maps, in the order of the model's tables
    localparam int MAP_UNUSED = 0;
    localparam int MAP_FULL = 1;
    localparam int MAP_MIXED = 2;
    localparam int MAP_MIXED_ONE = 3;
    localparam int MAP_LOW = 4;
    localparam int MAP_SMALL = 5;
    localparam int MAP_SMALL_VC4 = 6;
    localparam int MAP_SMALL_GROUP = 7;
    localparam int MAP_PART = 8;
    string map_name [MAPS] = '{"unused", "full", "mixed", "mixed_one", "low", "small",
                               "small_vc4", "small_group", "part"};

    localparam logic [3:0] KIND_ZERO = 4'd0;
    localparam logic [3:0] KIND_DATA = 4'd1;
    localparam logic [3:0] KIND_H4 = 4'd2;
    localparam logic [3:0] KIND_V = 4'd3;
    localparam logic [3:0] KIND_K4 = 4'd4;

    // registers
    localparam int ID = 'h00;
    localparam int VERSION = 'h01;
    localparam int CONTROL = 'h02;
    localparam int STATUS = 'h03;
    localparam int REFUSED = 'h04;
    localparam int INGRESS_OVERFLOWS = 'h05;
    localparam int EGRESS_UNDERRUNS = 'h06;
    localparam int REALIGNS = 'h07;
    localparam int CM_ADDR = 'h08;
    localparam int CM_DATA0 = 'h09;
    localparam int CM_DATA1 = 'h0A;
    localparam int CM_DATA2 = 'h0B;
    localparam int CM_READ = 'h0C;
    localparam int COMMIT = 'h0D;
    localparam int MF_LOAD = 'h10;
    localparam int MF_CMD = 'h11;
    localparam int MF_COUNT = 'h12;
    localparam int K4_ESL = 'h13;
    localparam int BIST_CMD = 'h14;
    localparam int BIST_STATUS = 'h15;

    localparam logic [15:0] BUS_SOFT_RESET = 16'h0001;
    localparam logic [15:0] CORE_SOFT_RESET = 16'h0002;

    localparam logic [15:0] BANKS_READY = 16'h0001;
    localparam logic [15:0] COMMIT_PENDING = 16'h0002;
    localparam logic [15:0] COPY_RUNNING = 16'h0004;
    localparam logic [15:0] BIST_RUNNING = 16'h0008;
    localparam logic [15:0] ACTIVE_BANK = 16'h0010;
    localparam logic [15:0] LINE_ALIGNED = 16'h0020;
    localparam logic [15:0] DATAPATH_RESET = 16'h0040;
    localparam logic [15:0] MF_LOAD_PENDING = 16'h0080;
    localparam logic [15:0] LAST_CLASS = 16'h0300;

    localparam logic [15:0] REFUSED_BANK_WRITE = 16'h0001;
    localparam logic [15:0] REFUSED_BANK_READ = 16'h0002;
    localparam logic [15:0] REFUSED_COMMIT = 16'h0004;
    localparam logic [15:0] REFUSED_MF_LOAD = 16'h0008;
    localparam logic [15:0] REFUSED_BIST_START = 16'h0010;
    localparam logic [15:0] BY_COMMIT = 16'h0100;
    localparam logic [15:0] BY_COPY = 16'h0200;
    localparam logic [15:0] BY_BIST = 16'h0400;
    localparam logic [15:0] BY_CLEAR = 16'h0800;

    localparam int CLASS_NONE = 0;
    localparam int CLASS_HIGH = 1;

    // chip
    logic       sys_clk = 1'b0;
    logic       sys_fp = 1'b0;
    logic [7:0] sys_a_data = 8'h00;
    logic [7:0] sys_b_data = 8'h00;
    wire        line_clk;
    wire        line_fp;
    wire  [7:0] line_a_data;
    wire  [7:0] line_b_data;
    logic       core_clk = 1'b0;
    logic       rst_n = 1'b1;
    logic       spi_sck = 1'b0;
    logic       spi_csn = 1'b1;
    logic       spi_mosi = 1'b0;
    wire        spi_miso;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic [1:0] scan_in = 2'b00;
    wire  [1:0] scan_out;

    craterlet dut (
        .sys_clk     (sys_clk),
        .sys_fp      (sys_fp),
        .sys_a_data  (sys_a_data),
        .sys_b_data  (sys_b_data),
        .line_clk    (line_clk),
        .line_fp     (line_fp),
        .line_a_data (line_a_data),
        .line_b_data (line_b_data),
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .spi_sck     (spi_sck),
        .spi_csn     (spi_csn),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // run settings
    string   test_name = "workload";
    realtime core_period = 7.5188;
    real     core_ppm = 0.0;
    int      core_phase_ps = 0;
    int      boundary_plusarg = 'h380;
    int      stop_cycles = 400;

    // results
    int    errors = 0;
    string first_error = "";
    int    mismatches = 0;

    function automatic void fail(input string message);
        errors++;
        if (first_error == "") first_error = message;
        if (errors <= 40) $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
    endfunction

    function automatic void note(input string message);
        $display("[%0.3f us] %s", $realtime / 1000.0, message);
    endfunction

    // tables from the model
    logic [31:0] column_table [MAPS * ENTRIES];
    logic [47:0] map_word [MAPS * 256];
    logic [3:0]  class_table [MAPS * MAPS];
    logic [31:0] poh_vector [2 * 4096];
    logic [15:0] golden_frame [GOLDEN][4 + FRAME];

    task automatic load_tables();
        logic [31:0] columns [ENTRIES];
        logic [47:0] words [256];
        logic [15:0] frame [4 + FRAME];

        for (int m = 0; m < MAPS; m++) begin
            foreach (columns[i]) columns[i] = '1;
            foreach (words[i]) words[i] = '1;
            $readmemh($sformatf("tests/cases/col_%s.hex", map_name[m]), columns);
            $readmemh($sformatf("tests/cases/cm_%s.hex", map_name[m]), words);
            foreach (columns[i]) begin
                if (columns[i] == '1) fail($sformatf("table col_%s.hex not loaded", map_name[m]));
                column_table[m * ENTRIES + i] = columns[i];
            end
            foreach (words[i]) begin
                if (words[i] == '1) fail($sformatf("table cm_%s.hex not loaded", map_name[m]));
                map_word[m * 256 + i] = words[i];
            end
        end

        foreach (class_table[i]) class_table[i] = '1;
        $readmemh("tests/cases/commit_class.hex", class_table);
        foreach (poh_vector[i]) poh_vector[i] = '1;
        $readmemh("tests/cases/poh_vectors.hex", poh_vector);
        if (class_table[MAPS * MAPS - 1] == '1 || poh_vector[2 * 4096 - 1] == '1)
            fail("commit_class.hex or poh_vectors.hex not loaded");

        for (int g = 0; g < GOLDEN; g++) begin
            foreach (frame[i]) frame[i] = '1;
            $readmemh($sformatf("tests/cases/golden_%0d.hex", g), frame);
            if (frame[4 + FRAME - 1] == '1) fail($sformatf("golden_%0d.hex not loaded", g));
            foreach (frame[i]) golden_frame[g][i] = frame[i];
        end
    endtask

    // system bus stimulus, the same hash as the model's
    function automatic logic [7:0] system_byte(input int frame, input int position, input int lane);
        logic [31:0] h;
        h = frame * 32'h9E3779B1 + position * 32'h85EBCA6B + (lane + 1) * 32'hC2B2AE35;
        h = h ^ (h >> 15);
        h = h * 32'h2C1B3C6D;
        h = h ^ (h >> 12);
        h = h * 32'h297A2D39;
        h = h ^ (h >> 15);
        return h[7:0];
    endfunction

    function automatic logic [7:0] h4_byte(input logic [11:0] n, input logic [7:0] sequence_number);
        logic [3:0] upper;
        case (n[3:0])
            4'd0: upper = n[11:8];
            4'd1: upper = n[7:4];
            4'd14: upper = sequence_number[7:4];
            4'd15: upper = sequence_number[3:0];
            default: upper = 4'd0;
        endcase
        return {upper, n[3:0]};
    endfunction

    function automatic logic [31:0] k4_first_string(input logic [7:0] label);
        return {11'b011_1111_1110, 1'b0, label, 12'b0};
    endfunction

    function automatic logic [31:0] k4_second_string(input logic [11:0] n, input logic [7:0] sequence_number);
        return {n[11:7], sequence_number[5:0], 21'b0};
    endfunction

    function automatic logic [7:0] k4_byte(input logic [11:0] n, input logic [7:0] sequence_number,
                                           input logic [7:0] label);
        logic [31:0] first;
        logic [31:0] second;
        int position;
        first = k4_first_string(label);
        second = k4_second_string(n, sequence_number);
        position = int'(n[6:2]);
        return {first[31 - position], second[31 - position], 6'b0};
    endfunction

    // expected line byte; count_known low means H4 and K4 can't be predicted
    bit count_warned = 0;

    function automatic logic [7:0] expected_byte(input int map, input int lane, input int row,
                                                 input int column, input logic [11:0] n,
                                                 input bit count_known, input int frame,
                                                 input logic [7:0] label);
        logic [31:0] entry;
        logic [7:0] data;
        entry = column_table[map * ENTRIES + lane * COLUMNS + column];
        data = system_byte(frame, row * COLUMNS + int'(entry[10:0]), lane);
        if (!count_known && ((entry[31:28] == KIND_H4 && row == 5) || (entry[31:28] == KIND_K4 && row == 0))
                && !count_warned) begin
            count_warned = 1;
            fail("bench: H4 or K4 expected while the frame count is unknown");
        end
        case (entry[31:28])
            KIND_DATA: return data;
            KIND_H4: return row == 5 ? h4_byte(n, entry[27:20]) : 8'h00;
            KIND_V: return row == 0 ? 8'h00 : data;
            KIND_K4: begin
                if (row != 0) return data;
                return n[1:0] == 2'd3 ? k4_byte(n, entry[27:20], label) : 8'h00;
            end
            default: return 8'h00;
        endcase
    endfunction

    // the bench's own expectations checked against the model
    task automatic check_tables();
        int bad = 0;
        for (int i = 0; i < 4096; i++) begin
            logic [31:0] given;
            logic [31:0] result;
            given = poh_vector[2 * i];
            result = poh_vector[2 * i + 1];
            if (h4_byte(given[31:20], given[19:12]) != result[15:8]
                    || k4_byte(given[31:20], given[19:12], given[11:4]) != result[7:0]) begin
                if (bad == 0) fail($sformatf("bench H4/K4 differ from the model at n 0x%03h", given[31:20]));
                bad++;
            end
        end
        for (int g = 0; g < GOLDEN; g++) begin
            int map;
            logic [11:0] n;
            int frame;
            logic [7:0] label;
            map = int'(golden_frame[g][0]);
            n = golden_frame[g][1][11:0];
            frame = int'(golden_frame[g][2]);
            label = golden_frame[g][3][7:0];
            for (int position = 0; position < FRAME; position++) begin
                logic [15:0] seen;
                seen[15:8] = expected_byte(map, 0, position / COLUMNS, position % COLUMNS, n, 1, frame, label);
                seen[7:0] = expected_byte(map, 1, position / COLUMNS, position % COLUMNS, n, 1, frame, label);
                if (seen != golden_frame[g][4 + position]) begin
                    if (bad < 4) fail($sformatf("bench frame differs from golden_%0d at row %0d column %0d",
                                                g, position / COLUMNS, position % COLUMNS));
                    bad++;
                end
            end
        end
        if (bad == 0) note("bench expectations agree with the model's H4, K4 and golden frames");
    endtask

    // clocks
    longint bus_cycle = 0;
    longint line_edges = 0;

    initial begin
        forever begin
            #(SYS_HALF);
            bus_cycle++;
            sys_clk = 1'b1;
            #(SYS_HALF);
            sys_clk = 1'b0;
        end
    end

    function automatic realtime edge_time(input longint cycle);
        return (2 * cycle - 1) * SYS_HALF;
    endfunction

    function automatic longint cycle_at(input realtime when);
        return longint'($floor((when / SYS_HALF + 1.0) / 2.0));
    endfunction

    // core_held stops core_clk low and keeps its phase for the restart. core_restart_at
    // stops it at its next falling edge and restarts it with a rising edge at that time
    bit      core_held = 0;
    realtime core_restart_at = 0;

    initial begin
        #1;
        #(core_phase_ps / 1000.0);
        forever begin
            #(core_period / 2.0);
            if (core_clk || !core_held) core_clk = ~core_clk;
            if (!core_clk && core_restart_at > 0) begin
                wait_until(core_restart_at);
                core_restart_at = 0;
                core_clk = 1'b1;
            end
        end
    end

    // system bus generator and its frame history
    int     gen_frame = 0;
    int     gen_position = FRAME - FIRST_PULSE + 1;
    int     displace_next = 0;
    int     displace_left = 0;
    longint displaced_cycle = 0;
    bit     pulses_held = 0;
    longint placed_pulse = 0;
    longint history_start [HISTORY];
    int     history_frame [HISTORY];
    bit     history_pulse [HISTORY];
    int     history_count = 0;
    longint last_pulse_cycle = 0;

    // recovery after a disturbance
    bit     tolerant = 1;
    bit     unchecked = 0;
    longint recovery_after = 0;
    int     required_frame = -1;
    longint quiet_from = 0;
    longint quiet_until = 0;

    function automatic void start_system_frame(input longint capture, input bit pulse);
        int slot;
        gen_frame++;
        gen_position = 0;
        slot = history_count % HISTORY;
        history_start[slot] = capture;
        history_frame[slot] = gen_frame;
        history_pulse[slot] = pulse;
        history_count++;
        if (pulse) last_pulse_cycle = capture;
        if (pulse && recovery_after > 0 && required_frame < 0 && capture >= recovery_after)
            required_frame = gen_frame;
        sys_fp = pulse;
    endfunction

    initial begin
        forever begin
            @(posedge sys_clk);
            #(INPUT_DELAY);
            sys_fp = 1'b0;
            gen_position++;
            if (placed_pulse > 0 && bus_cycle + 1 == placed_pulse) begin
                placed_pulse = 0;
                start_system_frame(bus_cycle + 1, 1'b1);
            end else if (displace_left > 0) begin
                displace_left--;
                if (displace_left == 0) begin
                    displaced_cycle = bus_cycle + 1;
                    start_system_frame(bus_cycle + 1, 1'b1);
                end
            end else if (displace_next < 0 && gen_position == FRAME + displace_next) begin
                displace_next = 0;
                displaced_cycle = bus_cycle + 1;
                start_system_frame(bus_cycle + 1, 1'b1);
            end else if (gen_position >= FRAME) begin
                if (displace_next > 0) begin
                    // the pulse goes missing and comes later; the data runs on as a bridged frame
                    displace_left = displace_next;
                    displace_next = 0;
                    start_system_frame(bus_cycle + 1, 1'b0);
                end else begin
                    start_system_frame(bus_cycle + 1, !pulses_held);
                end
            end
            sys_a_data = system_byte(gen_frame, gen_position, 0);
            sys_b_data = system_byte(gen_frame, gen_position, 1);
        end
    end

    function automatic int history_slot(input longint start);
        for (int i = 0; i < HISTORY && i < history_count; i++) begin
            int slot;
            slot = (history_count - 1 - i) % HISTORY;
            if (history_start[slot] == start) return slot;
        end
        return -1;
    endfunction

    function automatic longint next_pulse_after(input longint cycle);
        longint pulse;
        pulse = last_pulse_cycle;
        while (pulse <= cycle) pulse += FRAME;
        return pulse;
    endfunction

    // line monitor, sampling as the line framer does
    clocking line_cb @(posedge line_clk);
        default input #1step;
        input line_fp, line_a_data, line_b_data;
    endclocking

    bit          in_frame = 0;
    bit          frame_cut = 0;
    longint      frame_start = 0;
    int          frame_position = 0;
    int          frame_row = 0;
    int          frame_column = 0;
    int          frame_source = 0;
    int          frame_map = MAP_UNUSED;
    logic [11:0] frame_n = 0;
    bit          frame_n_known = 0;
    logic [11:0] next_n = 0;
    bit          next_n_known = 0;
    bit          load_armed = 0;
    logic [11:0] load_value = 0;
    bit          swap_armed = 0;
    int          swap_map = 0;
    logic [11:0] swap_n = 0;
    int          active_map = MAP_UNUSED;
    int          active_bank = 0;
    logic [7:0]  label = 8'h00;
    int          line_frames = 0;
    int          good_frames = 0;
    int          cut_frames = 0;
    int          latency_first = -1;
    int          latency_min = 1 << 30;
    int          latency_max = -1;
    int          h4_checked = 0;
    int          k4_checked = 0;

    bit          window_armed = 0;
    bit          window_on = 0;
    bit          window_done = 0;
    logic [11:0] window_first_n = 0;
    logic [11:0] window_last_n = 0;
    longint      window_cycles = 0;
    longint      window_good [2];

    logic [7:0]  k4_seen [2][ENTRIES][32];
    logic [4:0]  k4_seen_mfi [2][ENTRIES][32];
    bit          k4_seen_valid [2][ENTRIES][32];

    // outputs are judged once rst_n has been low for a few bus cycles
    always @(line_cb) begin
        line_edges++;
        if (bus_cycle > 6) line_cycle(line_cb.line_fp, line_cb.line_a_data, line_cb.line_b_data);
    end

    function automatic bit frame_required(input int source);
        return required_frame >= 0 && source >= required_frame;
    endfunction

    function automatic void end_line_frame();
        in_frame = 0;
        if (frame_cut) return;
        good_frames++;
        if (tolerant && frame_required(frame_source)) begin
            tolerant = 0;
            required_frame = -1;
            recovery_after = 0;
        end
        if (window_on && frame_n == window_last_n) begin
            window_on = 0;
            window_done = 1;
        end
    endfunction

    function automatic void cut_line_frame();
        in_frame = 0;
        frame_cut = 1;
        cut_frames++;
    endfunction

    function automatic void start_line_frame(input longint cycle, input int slot);
        in_frame = 1;
        frame_cut = 0;
        frame_start = cycle;
        frame_position = 0;
        frame_row = 0;
        frame_column = 0;
        frame_source = history_frame[slot];
        if (load_armed) begin
            frame_n = load_value;
            frame_n_known = 1;
            load_armed = 0;
        end else begin
            frame_n = next_n;
            frame_n_known = next_n_known;
        end
        next_n = frame_n + 12'd1;
        next_n_known = frame_n_known;
        if (swap_armed && frame_n_known && frame_n == swap_n) begin
            active_map = swap_map;
            active_bank ^= 1;
            swap_armed = 0;
        end
        frame_map = active_map;
        line_frames++;
        if (window_armed && frame_n_known && frame_n == window_first_n) begin
            window_armed = 0;
            window_on = 1;
            window_cycles = 0;
            window_good[0] = 0;
            window_good[1] = 0;
        end
        if (scan_out !== 2'b00) fail("scan_out not low in functional mode");
    endfunction

    function automatic void line_cycle(input logic fp, input logic [7:0] a, input logic [7:0] b);
        longint cycle;
        int slot;
        bit quiet;
        logic [7:0] seen [2];
        logic [7:0] expected [2];
        cycle = bus_cycle;
        seen[0] = a;
        seen[1] = b;
        quiet = quiet_from > 0 && cycle >= quiet_from && (quiet_until == 0 || cycle < quiet_until);

        // the interface leaves the line bus undefined from an overflow to its realignment
        if (unchecked) begin
            if (in_frame) cut_line_frame();
            return;
        end

        if (in_frame) begin
            frame_position++;
            frame_column++;
            if (frame_column == COLUMNS) begin
                frame_column = 0;
                frame_row++;
            end
            if (frame_position == FRAME) end_line_frame();
        end

        slot = history_slot(cycle - LATENCY);
        if (fp === 1'b1) begin
            int nearest;
            nearest = -1;
            for (int i = 0; i < HISTORY && i < history_count; i++) begin
                longint offset;
                offset = cycle - history_start[i];
                if (offset >= 0 && offset < FRAME && (nearest < 0 || offset < nearest)) nearest = int'(offset);
            end
            if (nearest >= 0) begin
                if (latency_first < 0) latency_first = nearest;
                if (nearest < latency_min) latency_min = nearest;
                if (nearest > latency_max) latency_max = nearest;
            end
            if (quiet) fail($sformatf("line_fp at cycle %0d while the datapath is held in reset", cycle));
            if (slot < 0) begin
                fail($sformatf("line_fp at cycle %0d is %0d cycles after sys_fp, expected %0d",
                               cycle, nearest, LATENCY));
            end else begin
                if (in_frame) begin
                    fail($sformatf("line frame restarted at row %0d column %0d", frame_row, frame_column));
                    in_frame = 0;
                end
                start_line_frame(cycle, slot);
            end
        end else if (fp !== 1'b0) begin
            fail("line_fp unknown");
        end else if (slot >= 0 && !quiet && (!tolerant || frame_required(history_frame[slot]))) begin
            fail($sformatf("no line_fp at cycle %0d, %0d cycles after the system frame %0d",
                           cycle, LATENCY, history_frame[slot]));
        end

        if (in_frame) begin
            bit match [2];
            for (int lane = 0; lane < 2; lane++) begin
                expected[lane] = expected_byte(frame_map, lane, frame_row, frame_column, frame_n,
                                               frame_n_known, frame_source, label);
                match[lane] = seen[lane] === expected[lane];
            end
            if (!(match[0] && match[1])) begin
                if (tolerant && !frame_required(frame_source) && seen[0] === 8'h00 && seen[1] === 8'h00) begin
                    cut_line_frame();
                end else begin
                    mismatches++;
                    for (int lane = 0; lane < 2; lane++) begin
                        if (!match[lane] && mismatches <= 12) begin
                            fail($sformatf("lane %s cycle %0d frame n 0x%03h map %s row %0d column %0d: expected 0x%02h, seen 0x%02h",
                                           lane == 0 ? "A" : "B", cycle, frame_n, map_name[frame_map],
                                           frame_row, frame_column, expected[lane], seen[lane]));
                        end
                    end
                    if (mismatches == 12) fail("further line mismatches are counted, not printed");
                end
            end
            if (in_frame) begin
                for (int lane = 0; lane < 2; lane++) begin
                    logic [3:0] kind;
                    kind = column_table[frame_map * ENTRIES + lane * COLUMNS + frame_column][31:28];
                    if (kind == KIND_H4 && frame_row == 5) h4_checked++;
                    if (kind == KIND_K4 && frame_row == 0 && frame_n[1:0] == 2'd3) begin
                        int position;
                        k4_checked++;
                        position = int'(frame_n[6:2]);
                        k4_seen[frame_n[7]][lane * COLUMNS + frame_column][position] = seen[lane];
                        k4_seen_mfi[frame_n[7]][lane * COLUMNS + frame_column][position] = frame_n[11:7];
                        k4_seen_valid[frame_n[7]][lane * COLUMNS + frame_column][position] = 1;
                    end
                end
            end
            if (window_on) begin
                window_cycles++;
                for (int lane = 0; lane < 2; lane++)
                    if (in_frame && match[lane]) window_good[lane]++;
            end
        end else begin
            if (seen[0] !== 8'h00 || seen[1] !== 8'h00) begin
                mismatches++;
                if (mismatches <= 12)
                    fail($sformatf("line bus 0x%02h 0x%02h outside a line frame at cycle %0d",
                                   seen[0], seen[1], cycle));
            end
            if (window_on) window_cycles++;
        end
    endfunction

    // waits on the line bus
    task automatic wait_cycles(input longint count);
        #(count * 2 * SYS_HALF);
    endtask

    task automatic wait_until(input realtime when);
        if (when > $realtime) #(when - $realtime);
    endtask

    task automatic wait_line_frames(input int count);
        int target;
        longint limit;
        target = line_frames + count;
        limit = bus_cycle + longint'(count + 2) * FRAME;
        while (line_frames < target && bus_cycle < limit) @(posedge sys_clk);
        if (line_frames < target) fail($sformatf("line frames stopped (waited for %0d)", count));
    endtask

    // middle of a line frame, where loads and commits can't race a frame start
    task automatic wait_safe();
        longint limit;
        limit = bus_cycle + 3 * FRAME;
        while (!(in_frame && frame_position >= 1200 && frame_position <= 5400) && bus_cycle < limit) begin
            if (in_frame && frame_position < 1200) wait_cycles(1200 - frame_position);
            else @(posedge sys_clk);
        end
        if (!(in_frame && frame_position >= 1200 && frame_position <= 5400))
            fail("no line frame to place a request in");
    endtask

    task automatic wait_frame_n(input logic [11:0] n);
        longint limit;
        limit = bus_cycle + 20 * FRAME;
        while (!(in_frame && frame_n_known && frame_n == n) && bus_cycle < limit) @(posedge sys_clk);
        if (!(in_frame && frame_n == n)) fail($sformatf("line frame n 0x%03h never came", n));
    endtask

    task automatic wait_recovered(input string what);
        longint limit;
        limit = bus_cycle + 4 * FRAME;
        while (tolerant && bus_cycle < limit) @(posedge sys_clk);
        if (tolerant) fail($sformatf("line bus did not recover after %s", what));
        else note($sformatf("line bus carries correct frames again after %s", what));
    endtask

    function automatic void disturb_begin();
        tolerant = 1;
        required_frame = -1;
        recovery_after = 0;
    endfunction

    function automatic void disturb_end(input longint after_cycle);
        recovery_after = after_cycle;
    endfunction

    // SPI master, mode 0
    realtime spi_free_at = 0;
    realtime spi_edge_7_at = 0;
    realtime spi_edge_23_at = 0;
    int      reset_low_after_bit = -1;
    int      reset_high_after_bit = -1;
    realtime reset_low_at = 0;
    realtime reset_high_at = 0;

    task automatic spi_transfer(input int bits, input logic [31:0] pattern, output logic [31:0] captured);
        wait_until(spi_free_at);
        if (spi_miso !== 1'b0) fail("spi_miso not low while spi_csn is high");
        captured = 0;
        spi_csn = 1'b0;
        spi_mosi = pattern[31];
        for (int i = 0; i < bits; i++) begin
            #(SPI_HALF - 1.0);
            captured[31 - i] = spi_miso;
            #1.0;
            spi_sck = 1'b1;
            if (i == 7) spi_edge_7_at = $realtime;
            if (i == 23) spi_edge_23_at = $realtime;
            #15.0;
            spi_mosi = i < 31 ? pattern[30 - i] : 1'b0;
            #(SPI_HALF - 15.0);
            spi_sck = 1'b0;
            if (i == reset_low_after_bit) begin
                rst_n = 1'b0;
                reset_low_at = $realtime;
            end
            if (i == reset_high_after_bit) begin
                #5.0;
                rst_n = 1'b1;
                reset_high_at = $realtime;
            end
        end
        #10.0;
        spi_csn = 1'b1;
        spi_mosi = 1'b0;
        spi_free_at = $realtime + 105.0;
        reset_low_after_bit = -1;
        reset_high_after_bit = -1;
    endtask

    logic [8:0]  cm_addr = 0;
    logic [15:0] cm_data [3] = '{16'h0, 16'h0, 16'h0};

    task automatic reg_write(input int address, input logic [15:0] data);
        logic [31:0] captured;
        spi_transfer(24, {1'b0, 7'(address), data, 8'h00}, captured);
    endtask

    task automatic reg_read(input int address, output logic [15:0] data);
        logic [31:0] captured;
        spi_transfer(32, {1'b1, 7'(address), 24'h0}, captured);
        if (captured[23:16] !== 8'h01)
            fail($sformatf("SPI status 0x%02h on a read of 0x%02h", captured[23:16], address));
        data = captured[15:0];
    endtask

    task automatic reg_check(input int address, input logic [15:0] mask, input logic [15:0] expected,
                             input string what);
        logic [15:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                           what, address, data, expected, mask));
    endtask

    task automatic refused_check(input logic [15:0] expected, input string what);
        reg_check(REFUSED, 16'hFFFF, expected, what);
        if (expected != 0) begin
            reg_write(REFUSED, expected);
        end
    endtask

    // connection memory
    logic [47:0] bank [2][256];

    function automatic void banks_cleared();
        for (int s = 0; s < 256; s++) begin
            bank[0][s] = 0;
            bank[1][s] = 0;
        end
    endfunction

    task automatic cm_read(input bit active, input int address, output logic [47:0] word);
        logic [15:0] part [3];
        reg_write(CM_ADDR, {7'b0, active, 8'(address)});
        cm_addr = {active, 8'(address)};
        reg_write(CM_READ, 16'h0001);
        reg_read(CM_DATA0, part[0]);
        reg_read(CM_DATA1, part[1]);
        reg_read(CM_DATA2, part[2]);
        cm_data = part;
        word = {part[2], part[1], part[0]};
    endtask

    task automatic cm_check(input bit active, input int address, input string what);
        logic [47:0] word;
        logic [47:0] expected;
        expected = bank[active ? active_bank : 1 - active_bank][address];
        cm_read(active, address, word);
        if (word !== expected)
            fail($sformatf("%s: %s bank word %0d reads 0x%012h, expected 0x%012h", what,
                           active ? "active" : "standby", address, word, expected));
    endtask

    // write the standby bank with a map, only the words that differ
    task automatic write_standby(input int map);
        int standby;
        int written;
        standby = 1 - active_bank;
        written = 0;
        for (int s = 0; s < 252; s++) begin
            logic [47:0] word;
            word = map_word[map * 256 + s];
            if (bank[standby][s] == word) continue;
            if (cm_addr[7:0] != 8'(s) || cm_addr[8]) begin
                reg_write(CM_ADDR, 16'(s));
                cm_addr = 9'(s);
            end
            if (cm_data[0] != word[15:0]) begin
                reg_write(CM_DATA0, word[15:0]);
                cm_data[0] = word[15:0];
            end
            if (cm_data[1] != word[31:16]) begin
                reg_write(CM_DATA1, word[31:16]);
                cm_data[1] = word[31:16];
            end
            reg_write(CM_DATA2, word[47:32]);
            cm_data[2] = word[47:32];
            cm_addr[7:0] = cm_addr[7:0] + 8'd1;
            bank[standby][s] = word;
            written++;
        end
        refused_check(16'h0000, $sformatf("standby writes of map %s", map_name[map]));
        note($sformatf("standby bank holds map %s (%0d words written)", map_name[map], written));
    endtask

    function automatic bit standby_is(input int map);
        for (int s = 0; s < 256; s++)
            if (bank[1 - active_bank][s] != map_word[map * 256 + s]) return 0;
        return 1;
    endfunction

    // multiframe count
    task automatic load_count(input logic [11:0] value, input bit settle);
        wait_safe();
        reg_write(MF_LOAD, 16'(value));
        reg_write(MF_CMD, 16'h0001);
        load_armed = 1;
        load_value = value;
        reg_check(STATUS, MF_LOAD_PENDING, MF_LOAD_PENDING, "load pending");
        if (settle) begin
            wait_frame_n(value);
            wait_safe();
            reg_check(MF_COUNT, 16'hFFFF, 16'(value), "count after a load");
            reg_check(STATUS, MF_LOAD_PENDING, 16'h0000, "load done");
        end
    endtask

    // commits
    int          commit_class;
    int          commit_target;
    logic [11:0] commit_swap_n;

    function automatic logic [11:0] boundary_after(input logic [11:0] first, input int klass);
        logic [11:0] n;
        n = first;
        while (klass == CLASS_HIGH ? n[3:0] != 0 : n[6:0] != 0) n = n + 12'd1;
        return n;
    endfunction

    // COMMIT in the middle of a frame; the next frame is the first that starts after the compare
    task automatic commit_request(input int target);
        logic [11:0] first;
        if (!standby_is(target)) fail($sformatf("bench: standby bank does not hold map %s", map_name[target]));
        commit_class = int'(class_table[active_map * MAPS + target]);
        commit_target = target;
        first = load_armed ? load_value : next_n;
        if (!load_armed && !next_n_known) fail("bench: commit with the frame count unknown");
        reg_write(COMMIT, 16'h0001);
        if (commit_class != CLASS_NONE) begin
            commit_swap_n = boundary_after(first, commit_class);
            swap_map = target;
            swap_n = commit_swap_n;
            swap_armed = 1;
            note($sformatf("commit to map %s, class %0d, swap expected at n 0x%03h", map_name[target],
                           commit_class, commit_swap_n));
        end else begin
            note($sformatf("commit to map %s, no change expected", map_name[target]));
        end
    endtask

    task automatic copy_wait(input string what);
        logic [15:0] status;
        int polls;
        polls = 0;
        do begin
            reg_read(STATUS, status);
            polls++;
        end while ((status & (COMMIT_PENDING | COPY_RUNNING)) != 0 && polls < 100);
        if ((status & (COMMIT_PENDING | COPY_RUNNING)) != 0) fail($sformatf("%s: commit or copy never ended", what));
        for (int s = 0; s < 256; s++) bank[1 - active_bank][s] = bank[active_bank][s];
    endtask

    task automatic commit_wait();
        logic [15:0] status;
        logic [15:0] count;
        int frames;
        if (commit_class == CLASS_NONE) begin
            copy_wait("commit without change");
            reg_check(STATUS, ACTIVE_BANK | LAST_CLASS, active_bank ? ACTIVE_BANK : 16'h0000,
                      "commit without change keeps the bank");
            return;
        end
        frames = 0;
        while (swap_armed && frames < 20) begin
            wait_safe();
            if (!swap_armed) break;
            reg_read(STATUS, status);
            if ((status & COMMIT_PENDING) == 0 || ((status & ACTIVE_BANK) != 0) != (active_bank != 0) || !swap_armed)
                if (swap_armed) fail($sformatf("commit ended or swapped early, frame n 0x%03h, STATUS 0x%04h", frame_n, status));
            wait_line_frames(1);
            frames++;
        end
        if (swap_armed) fail("commit never swapped");
        wait_safe();
        reg_read(STATUS, status);
        if ((status & COMMIT_PENDING) != 0 || ((status & ACTIVE_BANK) != 0) != (active_bank != 0)
                || int'(status[9:8]) != commit_class)
            fail($sformatf("after the swap at n 0x%03h STATUS reads 0x%04h (bank %0d, class %0d expected)",
                           commit_swap_n, status, active_bank, commit_class));
        reg_read(MF_COUNT, count);
        if (count[11:0] != commit_swap_n || count[3:0] != 0 || (commit_class != CLASS_HIGH && count[6:0] != 0))
            fail($sformatf("swap frame count 0x%03h, expected 0x%03h", count, commit_swap_n));
        copy_wait("commit");
        note($sformatf("bank %0d active with map %s from n 0x%03h", active_bank, map_name[active_map],
                       commit_swap_n));
    endtask

    task automatic load_and_commit(input int target, input logic [11:0] boundary);
        wait_safe();
        reg_write(MF_LOAD, 16'(boundary - 12'd1));
        reg_write(MF_CMD, 16'h0001);
        load_armed = 1;
        load_value = boundary - 12'd1;
        commit_request(target);
        commit_wait();
    endtask

    task automatic bring_up(input int map, input logic [7:0] new_label, input logic [11:0] boundary);
        reg_write(K4_ESL, 16'(new_label));
        label = new_label;
        write_standby(map);
        load_and_commit(map, boundary);
    endtask

    // chip reset and the first access after it
    task automatic chip_reset_state();
        banks_cleared();
        active_bank = 0;
        active_map = MAP_UNUSED;
        next_n_known = 0;
        load_armed = 0;
        swap_armed = 0;
        label = 8'h00;
        cm_addr = 0;
        cm_data = '{16'h0, 16'h0, 16'h0};
    endtask

    task automatic power_up();
        realtime release_time;
        logic [15:0] data;
        chip_reset_state();
        tolerant = 1;
        // spi_csn pulses without spi_sck around the fall of rst_n, so that every
        // asynchronous reset sees an edge even from a random start
        #1.0;
        spi_csn = 1'b0;
        #10.0;
        spi_csn = 1'b1;
        #10.0;
        spi_csn = 1'b0;
        #10.0;
        rst_n = 1'b0;
        #10.0;
        spi_csn = 1'b1;
        // release just before the first frame pulse, so that the pulse and an
        // identity read both fall in the first cycles after the reset
        release_time = edge_time(FIRST_PULSE - 1) + 2.0;
        wait_until(release_time);
        rst_n = 1'b1;
        disturb_end(FIRST_PULSE + 64);
        spi_free_at = release_time + 5.0;
        reg_check(ID, 16'hFFFF, 16'h5643, "identity read in the first spi_sck cycle after rst_n");
        wait_until(release_time + 300 * core_period + 200.0 - SPI_EDGE_7);
        reg_check(STATUS, BANKS_READY | COMMIT_PENDING | COPY_RUNNING | BIST_RUNNING | ACTIVE_BANK
                  | MF_LOAD_PENDING | LAST_CLASS, BANKS_READY, "banks ready 300 core cycles after rst_n");
        reg_check(MF_COUNT, 16'hFFFF, 16'h0000, "count after rst_n");
    endtask

    // final register checks of every run
    int realigns_expected = 0;

    task automatic final_checks();
        reg_check(ID, 16'hFFFF, 16'h5643, "identity at the end");
        reg_check(REFUSED, 16'hFFFF, 16'h0000, "no refusal left at the end");
        reg_check(INGRESS_OVERFLOWS, 16'hFFFF, 16'h0000, "ingress overflows");
        reg_check(EGRESS_UNDERRUNS, 16'hFFFF, 16'h0000, "egress underruns");
        reg_check(REALIGNS, 16'hFFFF, 16'(realigns_expected), "realignments");
        if (line_edges + 2 < bus_cycle || line_edges > bus_cycle)
            fail($sformatf("line_clk gave %0d edges for %0d sys_clk edges", line_edges, bus_cycle));
    endtask

    // runs

    task automatic run_workload();
        logic [11:0] boundary;
        logic [47:0] word;
        int low;
        boundary = 12'(boundary_plusarg);
        power_up();
        bring_up(MAP_FULL, 8'h5C, boundary - 12'h100);
        write_standby(MAP_MIXED);

        // sustained window from two frames before the commit to the frame after the swap
        load_count(boundary - 12'd3, 1'b0);
        window_armed = 1;
        window_first_n = boundary - 12'd3;
        window_last_n = boundary + 12'd1;
        wait_frame_n(boundary - 12'd3);
        wait_safe();
        commit_request(MAP_MIXED);
        commit_wait();
        reg_check(STATUS, LAST_CLASS, 16'h0300, "mixed class");
        while (!window_done && bus_cycle < frame_start + 3 * FRAME) @(posedge sys_clk);
        if (!window_done) fail("sustained window never closed");
        low = window_good[0] < window_good[1] ? 0 : 1;
        $display("FIGURE throughput_permille %0d", window_cycles > 0 ? window_good[low] * 1000 / window_cycles : 0);
        note($sformatf("sustained window %0d cycles, correct bytes lane A %0d, lane B %0d",
                       window_cycles, window_good[0], window_good[1]));
        if (window_cycles < 4 * FRAME) fail("sustained window shorter than four frames");

        for (int s = 63; s < 252; s += 47) cm_check(0, s, "standby after the copy");
        cm_check(1, 84, "active bank");
    endtask

    task automatic run_low_order();
        logic [11:0] base;
        int members;
        power_up();
        bring_up(MAP_FULL, 8'hB4, 12'h900);
        write_standby(MAP_LOW);

        // K4 positions 0 to 10 of multiframe 0x18 with the old map, by loads
        base = 12'hC03;
        for (int p = 0; p <= 10; p++) begin
            load_count(base + 12'(4 * p), 1'b0);
            wait_line_frames(1);
        end

        // natural count across the 16 ms boundary, low-order swap at 0xC80
        load_count(12'hC7E, 1'b0);
        wait_frame_n(12'hC7E);
        wait_safe();
        commit_request(MAP_LOW);
        commit_wait();
        wait_frame_n(12'hC83);

        // the other K4 positions of multiframe 0x19 with the new map
        for (int p = 1; p <= 31; p++) begin
            load_count(12'hC83 + 12'(4 * p), 1'b0);
            wait_line_frames(1);
        end
        wait_safe();

        // decode both K4 strings of every VC-12 member
        members = 0;
        for (int i = 0; i < ENTRIES; i++) begin
            logic [31:0] first;
            logic [31:0] second;
            logic [31:0] entry;
            bit complete;
            entry = column_table[MAP_LOW * ENTRIES + i];
            if (entry[31:28] != KIND_K4) continue;
            complete = 1;
            for (int p = 0; p < 32; p++) begin
                if (!k4_seen_valid[1][i][p] || k4_seen_mfi[1][i][p] != 5'h19) begin
                    complete = 0;
                    continue;
                end
                first[31 - p] = k4_seen[1][i][p][7];
                second[31 - p] = k4_seen[1][i][p][6];
                if (k4_seen[1][i][p][5:0] != 0)
                    fail($sformatf("K4 bits 3 to 8 not zero, lane %0d column %0d position %0d", i / COLUMNS,
                                   i % COLUMNS, p));
            end
            if (!complete) begin
                fail($sformatf("K4 string incomplete, lane %0d column %0d", i / COLUMNS, i % COLUMNS));
                continue;
            end
            if (first[31:21] != 11'b011_1111_1110)
                fail($sformatf("multiframe alignment signal %011b, lane %0d column %0d", first[31:21],
                               i / COLUMNS, i % COLUMNS));
            if (first != k4_first_string(label))
                fail($sformatf("K4 bit 1 string 0x%08h, expected 0x%08h", first, k4_first_string(label)));
            if (second != k4_second_string(12'hC80, entry[27:20]))
                fail($sformatf("K4 bit 2 string 0x%08h, expected 0x%08h, lane %0d column %0d", second,
                               k4_second_string(12'hC80, entry[27:20]), i / COLUMNS, i % COLUMNS));
            members++;
        end

        // and the first eleven positions of the old multiframe
        for (int i = 0; i < ENTRIES; i++) begin
            logic [31:0] entry;
            logic [31:0] expected;
            logic [31:0] first;
            entry = column_table[MAP_FULL * ENTRIES + i];
            if (entry[31:28] != KIND_K4) continue;
            expected = k4_second_string(12'hC00, entry[27:20]);
            first = k4_first_string(label);
            for (int p = 0; p <= 10; p++) begin
                if (!k4_seen_valid[0][i][p] || k4_seen_mfi[0][i][p] != 5'h18
                        || k4_seen[0][i][p][6] != expected[31 - p]
                        || k4_seen[0][i][p][7] != first[31 - p]) begin
                    fail($sformatf("K4 before the boundary, lane %0d column %0d position %0d", i / COLUMNS,
                                   i % COLUMNS, p));
                    break;
                end
            end
        end
        note($sformatf("K4 strings decoded for %0d VC-12 members; %0d H4 and %0d K4 bytes checked",
                       members, h4_checked, k4_checked));
        if (members < 100) fail("too few VC-12 members decoded");
    endtask

    task automatic run_requests();
        logic [15:0] status;
        logic [15:0] data;
        logic [47:0] word;
        power_up();

        // reset values and register access
        reg_check(VERSION, 16'hFFFF, 16'h0101, "version");
        reg_check(CONTROL, 16'hFFFF, 16'h0000, "control reset value");
        reg_check(REFUSED, 16'hFFFF, 16'h0000, "refused reset value");
        reg_check(INGRESS_OVERFLOWS, 16'hFFFF, 16'h0000, "ingress overflows reset value");
        reg_check(EGRESS_UNDERRUNS, 16'hFFFF, 16'h0000, "egress underruns reset value");
        reg_check(REALIGNS, 16'hFFFF, 16'h0000, "realigns reset value");
        reg_check(CM_ADDR, 16'hFFFF, 16'h0000, "CM_ADDR reset value");
        reg_check(CM_DATA0, 16'hFFFF, 16'h0000, "CM_DATA0 reset value");
        reg_check(CM_DATA1, 16'hFFFF, 16'h0000, "CM_DATA1 reset value");
        reg_check(CM_DATA2, 16'hFFFF, 16'h0000, "CM_DATA2 reset value");
        reg_check(MF_LOAD, 16'hFFFF, 16'h0000, "MF_LOAD reset value");
        reg_check(K4_ESL, 16'hFFFF, 16'h0000, "K4_ESL reset value");
        reg_check(BIST_STATUS, 16'hFFFF, 16'h0000, "BIST_STATUS reset value");
        reg_write(ID, 16'h0000);
        reg_write(VERSION, 16'hFFFF);
        reg_write(BIST_STATUS, 16'hFFFF);
        reg_write('h0E, 16'hFFFF);
        reg_write('h7F, 16'hFFFF);
        reg_check(ID, 16'hFFFF, 16'h5643, "identity after a write");
        reg_check(VERSION, 16'hFFFF, 16'h0101, "version after a write");
        reg_check(BIST_STATUS, 16'hFFFF, 16'h0000, "BIST_STATUS after a write");
        reg_check('h0E, 16'hFFFF, 16'h0000, "undefined address 0x0E");
        reg_check('h0F, 16'hFFFF, 16'h0000, "undefined address 0x0F");
        reg_check('h16, 16'hFFFF, 16'h0000, "undefined address 0x16");
        reg_check('h7F, 16'hFFFF, 16'h0000, "undefined address 0x7F");
        reg_write(K4_ESL, 16'hFF5A);
        reg_check(K4_ESL, 16'hFFFF, 16'h005A, "K4_ESL reserved bits");
        reg_write(MF_LOAD, 16'hF123);
        reg_check(MF_LOAD, 16'hFFFF, 16'h0123, "MF_LOAD reserved bits");
        reg_write(CM_ADDR, 16'hFFFF);
        reg_check(CM_ADDR, 16'hFFFF, 16'h01FF, "CM_ADDR reserved bits");
        reg_write(CM_ADDR, 16'h0000);
        reg_write(CONTROL, 16'hFFFC);
        reg_check(CONTROL, 16'hFFFF, 16'h0000, "CONTROL reserved bits");
        reg_check(STATUS, DATAPATH_RESET, 16'h0000, "no soft reset from reserved CONTROL bits");

        bring_up(MAP_SMALL, 8'h00, 12'h2A0);
        for (int s = 0; s < 252; s += 63) begin
            cm_check(1, s, "active read");
            cm_check(0, s + 62, "standby read");
        end

        // address wrap, rewriting word 255 with the active value
        reg_write(CM_ADDR, 16'h00FF);
        reg_write(CM_DATA0, 16'h0000);
        reg_write(CM_DATA1, 16'h0000);
        reg_write(CM_DATA2, 16'h0000);
        reg_check(CM_ADDR, 16'hFFFF, 16'h0000, "CM_ADDR steps from 255 to 0");
        word = map_word[MAP_SMALL * 256];
        reg_write(CM_DATA0, word[15:0]);
        reg_write(CM_DATA1, word[31:16]);
        reg_write(CM_DATA2, word[47:32]);
        reg_write(CM_DATA2, word[47:32]);
        reg_check(CM_ADDR, 16'hFFFF, 16'h0002, "CM_ADDR after two writes");
        cm_addr = 9'd2;
        cm_data = '{word[15:0], word[31:16], word[47:32]};
        refused_check(16'h0000, "rewriting the standby bank");

        // commit that changes nothing
        wait_safe();
        commit_request(MAP_SMALL);
        commit_wait();
        reg_check(STATUS, LAST_CLASS | COMMIT_PENDING, 16'h0000, "no-change commit class");
        reg_write(CM_DATA2, word[47:32]);
        refused_check(16'h0000, "standby write after a no-change commit");
        reg_write(CM_ADDR, 16'h0000);
        cm_addr = 0;

        // group field of a lane unused in both banks
        write_standby(MAP_SMALL_GROUP);
        wait_safe();
        commit_request(MAP_SMALL_GROUP);
        for (int s = 0; s < 256; s++) bank[1 - active_bank][s] = map_word[MAP_SMALL_GROUP * 256 + s];
        commit_wait();
        reg_check(STATUS, LAST_CLASS | ACTIVE_BANK, active_bank ? ACTIVE_BANK : 16'h0000,
                  "group-only commit leaves the bank");
        cm_check(0, 130, "standby copied back over the group-only change");
        refused_check(16'h0000, "after the group-only commit");

        // a second load before the first takes effect replaces the value
        write_standby(MAP_SMALL_VC4);
        wait_safe();
        reg_write(MF_LOAD, 16'h0123);
        reg_write(MF_CMD, 16'h0001);
        reg_write(MF_LOAD, 16'h02DE);
        reg_write(MF_CMD, 16'h0001);
        load_armed = 1;
        load_value = 12'h2DE;
        wait_frame_n(12'h2DE);

        // unused to VC-4 in a spare AU-4 swaps at the next MFI1 = 0 frame
        wait_safe();
        commit_request(MAP_SMALL_VC4);
        if (commit_swap_n != 12'h2E0) fail("bench: high-order swap expected at 0x2E0");
        reg_write(CM_DATA2, 16'hBEEF);
        reg_check(REFUSED, 16'hFFFF, REFUSED_BANK_WRITE | BY_COMMIT, "standby write while a commit is pending");
        reg_write(REFUSED, REFUSED_BANK_WRITE);
        reg_check(REFUSED, 16'hFFFF, BY_COMMIT, "REFUSED clears only the bits written");
        reg_write(REFUSED, BY_COMMIT);
        reg_check(CM_ADDR, 16'hFFFF, 16'(cm_addr), "refused write leaves CM_ADDR");
        reg_check(CM_DATA2, 16'hFFFF, 16'hBEEF, "refused write still stores CM_DATA2");
        cm_data[2] = 16'hBEEF;
        reg_write(COMMIT, 16'h0001);
        refused_check(REFUSED_COMMIT | BY_COMMIT, "second commit while pending");
        reg_write(MF_CMD, 16'h0001);
        refused_check(REFUSED_MF_LOAD | BY_COMMIT, "count load while a commit is pending");
        reg_write(BIST_CMD, 16'h0001);
        refused_check(REFUSED_BIST_START | BY_COMMIT, "BIST start while a commit is pending");
        cm_check(0, 126, "standby read while a commit is pending");
        cm_check(1, 126, "active read while a commit is pending");
        refused_check(16'h0000, "bank reads are served during a commit");
        reg_check(STATUS, COMMIT_PENDING | ACTIVE_BANK, COMMIT_PENDING | (active_bank ? ACTIVE_BANK : 16'h0),
                  "commit still pending");

        // a standby write in the copy after the swap is refused
        reg_write(CM_ADDR, 16'h0005);
        cm_addr = 9'd5;
        wait_frame_n(12'h2DF);
        begin
            longint swap_start;
            swap_start = frame_start + FRAME;
            wait_until(edge_time(swap_start) + 200.0 - SPI_EDGE_23);
            reg_write(CM_DATA2, 16'h1234);
            cm_data[2] = 16'h1234;
        end
        reg_check(STATUS, COMMIT_PENDING | COPY_RUNNING, COPY_RUNNING, "copy running after the swap");
        reg_check(REFUSED, 16'hFFFF, REFUSED_BANK_WRITE | BY_COPY, "standby write while the copy runs");
        reg_write(REFUSED, 16'hFFFF);
        copy_wait("high-order commit");
        reg_check(STATUS, LAST_CLASS | ACTIVE_BANK, 16'h0100 | (active_bank ? ACTIVE_BANK : 16'h0),
                  "high-order class and bank");
        reg_check(CM_ADDR, 16'hFFFF, 16'h0005, "refused write in the copy leaves CM_ADDR");
        cm_check(0, 5, "standby word after the refused write");
        cm_check(0, 126, "standby copy of the new VC-4");
        wait_line_frames(2);
    endtask

    // BIST started inside a line frame
    task automatic bist_start();
        wait_safe();
        disturb_begin();
        reg_write(BIST_CMD, 16'h0001);
        quiet_from = cycle_at(spi_edge_23_at) + 32;
        quiet_until = 0;
        active_map = MAP_UNUSED;
    endtask

    // poll until DONE, then expect recovery from the next sys_fp
    task automatic bist_wait(output logic [15:0] status);
        longint last_running;
        int polls;
        polls = 0;
        last_running = 0;
        do begin
            reg_read(BIST_STATUS, status);
            if (!status[0]) last_running = cycle_at(spi_edge_7_at);
            polls++;
        end while (!status[0] && polls < 60);
        quiet_until = last_running;
        disturb_end(cycle_at(spi_edge_7_at) + 64);
        banks_cleared();
    endtask

    task automatic run_bist();
        logic [15:0] status;
        power_up();
        bring_up(MAP_SMALL, 8'h00, 12'h010);
        wait_line_frames(1);

        // BIST in mid-traffic, and the requests it refuses
        bist_start();
        reg_write(CM_DATA2, 16'h00A5);
        reg_write(CM_READ, 16'h0001);
        reg_write(COMMIT, 16'h0001);
        reg_write(BIST_CMD, 16'h0001);
        reg_check(STATUS, BIST_RUNNING | DATAPATH_RESET | LINE_ALIGNED, BIST_RUNNING | DATAPATH_RESET,
                  "status during BIST");
        reg_check(REFUSED, 16'hFFFF, REFUSED_BANK_WRITE | REFUSED_BANK_READ | REFUSED_COMMIT
                  | REFUSED_BIST_START | BY_BIST, "requests during BIST");
        reg_write(REFUSED, 16'hFFFF);
        reg_check(CM_ADDR, 16'hFFFF, 16'(cm_addr), "CM_ADDR after a write refused by BIST");
        reg_check(CM_DATA2, 16'hFFFF, 16'h00A5, "CM_DATA2 stored though the write was refused");
        reg_check(CM_DATA0, 16'hFFFF, cm_data[0], "CM_DATA0 left by a refused read");
        cm_data[2] = 16'h00A5;

        bist_wait(status);
        if (status !== 16'h0003) fail($sformatf("BIST_STATUS 0x%04h after BIST, expected 0x0003", status));
        else note("BIST passed on all six macros");
        reg_check(STATUS, BIST_RUNNING | BANKS_READY | COMMIT_PENDING | COPY_RUNNING, BANKS_READY,
                  "status after BIST");
        wait_recovered("BIST");
        for (int s = 0; s < 252; s += 125) begin
            cm_check(0, s, "standby bank cleared by BIST");
            cm_check(1, s, "active bank cleared by BIST");
        end

        // traffic again on a new map
        write_standby(MAP_PART);
        load_and_commit(MAP_PART, 12'h200);
        wait_line_frames(1);
    endtask

    // seven BISTs, each of the first six with a stuck read data bit in the
    // macro of the next FAIL bit. The SRAM model places the faults from
    // +sram_fault, which must list the macros in FAIL bit order
    task automatic run_bist_fault();
        logic [15:0] status;
        logic [15:0] expected;
        if (!$test$plusargs("sram_fault=")) fail("bench: test=bist_fault needs +sram_fault");
        power_up();
        wait_line_frames(1);

        for (int k = 0; k <= 6; k++) begin
            expected = k < 6 ? {2'b00, 6'(1 << k), 8'h01} : 16'h0003;
            bist_start();
            bist_wait(status);
            if (status !== expected)
                fail($sformatf("BIST_STATUS 0x%04h in BIST %0d, expected 0x%04h", status, k + 1, expected));
            else if (k < 6) note($sformatf("BIST %0d failed on FAIL bit %0d alone", k + 1, k + 8));
            else note("BIST passed on all six macros after the faults");
            wait_recovered("BIST");
        end

        // traffic through every macro again
        write_standby(MAP_PART);
        load_and_commit(MAP_PART, 12'h200);
        wait_line_frames(1);
    endtask

    // soft reset landing at a given row and column of the line frame
    task automatic soft_reset(input logic [15:0] which, input int row, input int column, input bit strict,
                              input string what);
        longint target;
        longint pulse;
        logic [11:0] held_n;
        wait_line_frames(1);
        target = frame_start + row * COLUMNS + column;
        if (edge_time(target) - SPI_EDGE_23 < $realtime + 200.0) target += FRAME;
        wait_until(edge_time(target) - SPI_EDGE_23);
        disturb_begin();
        reg_write(CONTROL, which);
        quiet_from = target + 48;
        quiet_until = 0;
        held_n = frame_n;
        reg_check(STATUS, DATAPATH_RESET | LINE_ALIGNED | BANKS_READY, DATAPATH_RESET | BANKS_READY,
                  {what, ": status in reset"});
        reg_check(CONTROL, 16'hFFFF, which, {what, ": control"});
        reg_check(MF_COUNT, 16'hFFFF, 16'(held_n), {what, ": count held"});

        // release a little before a pulse: 80 cycles for a required pulse, 2 for one at the edge
        pulse = next_pulse_after(cycle_at($realtime) + 400);
        wait_until(edge_time(pulse - (strict ? 80 : 2)) - SPI_EDGE_23);
        reg_write(CONTROL, 16'h0000);
        quiet_until = cycle_at(spi_edge_23_at);
        disturb_end(strict ? pulse : pulse + 1);
        reg_check(STATUS, BANKS_READY, BANKS_READY, {what, ": first access after the release_time"});
        wait_recovered(what);
        wait_safe();
        reg_check(STATUS, DATAPATH_RESET | LINE_ALIGNED, LINE_ALIGNED, {what, ": status after recovery"});
    endtask

    task automatic run_soft_reset();
        logic [11:0] boundary;
        logic [15:0] status;
        power_up();
        bring_up(MAP_FULL, 8'h3C, 12'h100);

        soft_reset(BUS_SOFT_RESET, 2, 0, 1, "bus soft reset at column 0");
        soft_reset(CORE_SOFT_RESET, 4, 600, 0, "core soft reset at column 600");
        soft_reset(BUS_SOFT_RESET, 6, 1079, 0, "bus soft reset at column 1079");
        soft_reset(CORE_SOFT_RESET, 1, 333, 1, "core soft reset at column 333");

        // soft reset in the copy after a swap
        write_standby(MAP_MIXED);
        wait_safe();
        boundary = next_n + 12'd1;
        while (boundary[6:0] != 0) boundary++;
        load_count(boundary - 12'd2, 1'b0);
        wait_frame_n(boundary - 12'd2);
        wait_safe();
        commit_request(MAP_MIXED);
        wait_frame_n(boundary - 12'd1);
        begin
            longint swap_start;
            swap_start = frame_start + FRAME;
            wait_until(edge_time(swap_start) + 300.0 - SPI_EDGE_23);
            disturb_begin();
            reg_write(CONTROL, CORE_SOFT_RESET);
            quiet_from = cycle_at(spi_edge_23_at) + 48;
            quiet_until = 0;
        end
        reg_read(STATUS, status);
        if ((status & (COPY_RUNNING | COMMIT_PENDING | DATAPATH_RESET)) != (COPY_RUNNING | DATAPATH_RESET))
            fail($sformatf("soft reset did not land in the copy, STATUS 0x%04h", status));
        if (swap_armed) fail("swap frame not seen before the soft reset");
        wait_cycles(400);
        begin
            longint pulse;
            pulse = next_pulse_after(cycle_at($realtime) + 400);
            wait_until(edge_time(pulse - 80) - SPI_EDGE_23);
            reg_write(CONTROL, 16'h0000);
            quiet_until = cycle_at(spi_edge_23_at);
            disturb_end(pulse);
        end
        copy_wait("copy under a soft reset");
        for (int s = 0; s < 252; s++) begin
            if (map_word[MAP_FULL * 256 + s] != map_word[MAP_MIXED * 256 + s] && (s % 9 == 0 || s == 63))
                cm_check(0, s, "standby after a copy under soft reset");
        end
        wait_recovered("soft reset in the copy");

        // a one-slot commit must not bring back any other slot
        write_standby(MAP_MIXED_ONE);
        wait_safe();
        boundary = next_n + 12'd1;
        while (boundary[6:0] != 0) boundary++;
        load_and_commit(MAP_MIXED_ONE, boundary);
        wait_line_frames(1);

        // soft reset while a commit is pending: the swap waits for its boundary
        write_standby(MAP_MIXED);
        wait_safe();
        boundary = next_n + 12'd1;
        while (boundary[6:0] != 0) boundary++;
        load_count(boundary - 12'd3, 1'b0);
        wait_frame_n(boundary - 12'd3);
        wait_safe();
        commit_request(MAP_MIXED);
        soft_reset(BUS_SOFT_RESET, 7, 100, 1, "bus soft reset while a commit is pending");
        commit_wait();
        wait_line_frames(1);
    endtask

    task automatic run_chip_reset();
        realtime release_time;
        logic [31:0] captured;
        logic [15:0] data;
        power_up();
        bring_up(MAP_SMALL, 8'h00, 12'h010);
        wait_line_frames(1);

        // rst_n in mid-traffic, and a standby write in the first spi_sck cycle after it
        wait_line_frames(1);
        wait_until(edge_time(frame_start + 3 * COLUMNS + 517) + 1.0);
        disturb_begin();
        rst_n = 1'b0;
        quiet_from = cycle_at($realtime) + 4;
        quiet_until = 0;
        #400.0;
        if (spi_miso !== 1'b0) fail("spi_miso not low during rst_n");
        release_time = $realtime;
        rst_n = 1'b1;
        chip_reset_state();
        quiet_until = cycle_at(release_time);
        disturb_end(cycle_at(release_time) + 64);
        spi_free_at = release_time + 5.0;
        reg_write(CM_DATA2, 16'h00C3);
        refused_check(REFUSED_BANK_WRITE | BY_CLEAR, "standby write while the banks are cleared");
        reg_check(CM_ADDR, 16'hFFFF, 16'h0000, "refused write in the clear leaves CM_ADDR");
        reg_check(CM_DATA2, 16'hFFFF, 16'h00C3, "CM_DATA2 stored in the clear");
        cm_data[2] = 16'h00C3;
        reg_check(STATUS, BANKS_READY | ACTIVE_BANK | COMMIT_PENDING, BANKS_READY, "status after rst_n");
        reg_check(MF_COUNT, 16'hFFFF, 16'h0000, "count after rst_n");
        reg_check(K4_ESL, 16'hFFFF, 16'h0000, "K4_ESL after rst_n");

        // a commit in the clear is refused too
        wait_cycles(50);
        rst_n = 1'b0;
        quiet_from = cycle_at($realtime) + 4;
        quiet_until = 0;
        #200.0;
        release_time = $realtime;
        rst_n = 1'b1;
        chip_reset_state();
        quiet_until = cycle_at(release_time);
        disturb_end(cycle_at(release_time) + 64);
        spi_free_at = release_time + 5.0;
        reg_write(COMMIT, 16'h0001);
        refused_check(REFUSED_COMMIT | BY_CLEAR, "commit while the banks are cleared");

        wait_recovered("rst_n");
        for (int s = 0; s < 252; s += 125) begin
            cm_check(0, s, "standby bank after rst_n");
            cm_check(1, s, "active bank after rst_n");
        end

        // a partial map: every other slot must read as unused
        write_standby(MAP_PART);
        load_and_commit(MAP_PART, 12'h180);
        wait_line_frames(1);

        // rst_n pulsed inside a read and released with spi_csn low; the rest looks like a K4_ESL write
        wait_safe();
        disturb_begin();
        reset_low_after_bit = 4;
        reset_high_after_bit = 7;
        spi_transfer(32, {1'b1, 7'(ID), 1'b0, 7'(K4_ESL), 16'h00AB}, captured);
        chip_reset_state();
        quiet_from = cycle_at(reset_low_at) + 4;
        quiet_until = cycle_at(reset_high_at);
        disturb_end(cycle_at(reset_high_at) + 64);
        reg_check(ID, 16'hFFFF, 16'h5643, "identity read after a reset inside an access");
        reg_check(K4_ESL, 16'hFFFF, 16'h0000, "no write from the rest of a reset access");
        reg_check(CONTROL, 16'hFFFF, 16'h0000, "control after a reset inside an access");
        wait_recovered("rst_n inside an SPI access");

        // rst_n pulsed inside a K4_ESL write after its command byte; the write must be dropped
        wait_safe();
        disturb_begin();
        reset_low_after_bit = 9;
        reset_high_after_bit = 12;
        spi_transfer(24, {1'b0, 7'(K4_ESL), 16'h00AB, 8'h00}, captured);
        chip_reset_state();
        quiet_from = cycle_at(reset_low_at) + 4;
        quiet_until = cycle_at(reset_high_at);
        disturb_end(cycle_at(reset_high_at) + 64);
        reg_check(ID, 16'hFFFF, 16'h5643, "identity read after a reset inside a write");
        reg_check(K4_ESL, 16'hFFFF, 16'h0000, "no write from an access that rst_n cut");
        wait_recovered("rst_n inside an SPI write");
    endtask

    // an ID read over SPI in test mode, where core_clk clocks the port. The
    // interface gives no SPI timing for test mode, so rst_n rises with spi_csn
    // high and spi_csn falls in the same low phase of core_clk, and bit 0 is the
    // next rising edge whether the access starts at rst_n or at spi_csn. Status
    // 0x01 is expected because the core registers leave reset with rst_n when
    // the synchronizers are bypassed
    task automatic test_mode_read();
        logic [31:0] pattern;
        logic [31:0] captured;
        longint      edges_before;
        int          line_clk_high;
        pattern = {1'b1, 7'(ID), 24'h0};
        captured = 0;
        line_clk_high = 0;
        wait_until(spi_free_at);
        rst_n = 1'b0;
        #100.0;
        test_mode = 1'b1;
        scan_en = 1'b0;
        core_period = 40.0;
        repeat (3) @(negedge core_clk);
        edges_before = line_edges;

        #2.0;
        rst_n = 1'b1;
        #3.0;
        spi_csn = 1'b0;
        for (int i = 0; i < 32; i++) begin
            spi_mosi = pattern[31 - i];
            captured[31 - i] = spi_miso;
            if (line_clk !== 1'b0) line_clk_high++;
            @(posedge core_clk);
            @(negedge core_clk);
            #5.0;
        end
        spi_csn = 1'b1;
        spi_mosi = 1'b0;

        if (captured[23:0] !== {8'h01, 16'h5643})
            fail($sformatf("test mode SPI read of ID returned status 0x%02h and data 0x%04h, expected 0x01 and 0x5643",
                           captured[23:16], captured[15:0]));
        else note("ID read over SPI in test mode at a 40 ns core_clk");
        if (line_clk_high > 0 || line_edges != edges_before)
            fail($sformatf("line_clk high %0d times and %0d edges in test mode", line_clk_high,
                           line_edges - edges_before));
    endtask

    task automatic run_moved_fp();
        longint expected;
        power_up();
        bring_up(MAP_SMALL, 8'h00, 12'h010);
        wait_line_frames(1);

        // a pulse 100 cycles late: missing, bridged, then displaced
        wait_safe();
        disturb_begin();
        displace_next = 100;
        wait_until(edge_time(next_pulse_after(bus_cycle) + 110));
        disturb_end(displaced_cycle + 1);
        wait_recovered("sys_fp 100 cycles late");
        realigns_expected++;
        reg_check(REALIGNS, 16'hFFFF, 16'(realigns_expected), "realignment after a late sys_fp");
        reg_check(STATUS, LINE_ALIGNED | DATAPATH_RESET, LINE_ALIGNED, "aligned after a late sys_fp");

        // and one 100 cycles early
        wait_safe();
        disturb_begin();
        displace_next = -100;
        wait_until(edge_time(next_pulse_after(bus_cycle)));
        disturb_end(displaced_cycle + 1);
        wait_recovered("sys_fp 100 cycles early");
        realigns_expected++;
        reg_check(REALIGNS, 16'hFFFF, 16'(realigns_expected), "realignment after an early sys_fp");
        reg_write(REALIGNS, 16'h0000);
        realigns_expected = 0;
        reg_check(REALIGNS, 16'hFFFF, 16'h0000, "REALIGNS clears on write");
        wait_line_frames(1);
    endtask

    // core_clk held low in mid-frame until the ingress FIFO has dropped bytes
    task automatic core_stop(input int length);
        longint restart;
        logic [15:0] count;
        wait_line_frames(1);
        reg_check(INGRESS_OVERFLOWS, 16'hFFFF, 16'h0000, "ingress overflows before the stop");
        reg_check(EGRESS_UNDERRUNS, 16'hFFFF, 16'h0000, "egress underruns before the stop");
        reg_check(REALIGNS, 16'hFFFF, 16'(realigns_expected), "realignments before the stop");

        wait_line_frames(1);
        wait_until(edge_time(frame_start + 2 * COLUMNS + 100) + 1.0);
        disturb_begin();
        unchecked = 1;
        core_held = 1;
        note($sformatf("core_clk held low for %0d bus cycles", length));
        wait_cycles(length);
        core_held = 0;
        restart = bus_cycle;

        // the line side finds the gap within a row of the restart and realigns
        wait_cycles(COLUMNS + 200);
        unchecked = 0;
        quiet_from = bus_cycle;
        quiet_until = next_pulse_after(bus_cycle) + LATENCY;
        disturb_end(bus_cycle);
        reg_check(STATUS, LINE_ALIGNED | DATAPATH_RESET, 16'h0000, "status after the realignment");
        reg_read(INGRESS_OVERFLOWS, count);
        if (count == 0) fail("INGRESS_OVERFLOWS still zero after the ingress FIFO overflowed");
        else note($sformatf("INGRESS_OVERFLOWS reads %0d after the stop", count));
        realigns_expected++;
        reg_check(REALIGNS, 16'hFFFF, 16'(realigns_expected), "realignment after the overflow");
        reg_read(EGRESS_UNDERRUNS, count);
        note($sformatf("EGRESS_UNDERRUNS reads %0d after the stop (not checked)", count));
        reg_write(INGRESS_OVERFLOWS, 16'h0000);
        reg_write(EGRESS_UNDERRUNS, 16'h0000);
        if (bus_cycle >= quiet_until) fail("bench: register checks ran into the first line frame");

        wait_recovered($sformatf("the overflow, %0d cycles from the restart", bus_cycle - restart));
        wait_line_frames(1);
        reg_check(STATUS, LINE_ALIGNED | DATAPATH_RESET, LINE_ALIGNED, "aligned after the overflow");
    endtask

    // three lengths, so that one of them likely leaves the overflow flag high
    task automatic run_ingress_overflow();
        power_up();
        bring_up(MAP_FULL, 8'h96, 12'h100);
        for (int k = 0; k < 3; k++) core_stop(stop_cycles + k);
        counter_races();
    endtask

    // counter trials
    localparam int TRIAL_PULSE = 200;
    localparam int TRIAL_DISPLACE = 100;
    localparam int TRIAL_STOP = 300;
    localparam int TRIAL_HOLD = 64;
    localparam int SWEEP = 64;
    localparam int SWEEP_END = SWEEP + 240;
    localparam int ACCESS_NONE = 0;
    localparam int ACCESS_READ = 1;
    localparam int ACCESS_WRITE = 2;

    task automatic spi_start_at(input realtime when);
        wait_until(when);
        if (spi_free_at > $realtime) fail($sformatf("bench: SPI access planned at %0.3f ns but the port is busy", when));
    endtask

    // one trial from a chip reset. core_clk stops through the reset and restarts 2.5 ns
    // after a rising sys_clk edge, so each trial repeats the last with only the access
    // moved. Its request edge comes half a core period after core edge s, counted from
    // the first one after the event (the restart, where core_clk is stopped)
    task automatic counter_trial(input int address, input int access, input int s,
                                 output logic [15:0] value, output logic [15:0] settled);
        longint  base;
        longint  pulse;
        longint  stop;
        realtime start;
        realtime origin;
        realtime request;

        rst_n = 1'b0;
        base = bus_cycle + 8;
        start = edge_time(base) + 2.5;
        core_restart_at = start;
        wait_until(edge_time(base) - 3.0);
        rst_n = 1'b1;
        chip_reset_state();
        spi_free_at = $realtime + 5.0;

        pulse = base + TRIAL_PULSE;
        placed_pulse = pulse;
        stop = pulse + TRIAL_STOP + (address == EGRESS_UNDERRUNS ? LATENCY : 0);
        if (address == REALIGNS)
            origin = start + core_period * $ceil((edge_time(pulse + TRIAL_DISPLACE) - start) / core_period);
        else
            origin = edge_time(stop + TRIAL_HOLD) + 2.5;

        fork
            begin
                wait_until(edge_time(pulse) + 1.0);
                if (address == REALIGNS) begin
                    placed_pulse = pulse + TRIAL_DISPLACE;
                end else begin
                    wait_until(edge_time(stop) + 1.0);
                    core_restart_at = origin;
                end
            end
            begin
                value = 'x;
                request = origin + (s + 0.5) * core_period;
                if (access == ACCESS_READ) begin
                    spi_start_at(request - SPI_EDGE_7);
                    reg_read(address, value);
                end
                if (access == ACCESS_WRITE) begin
                    spi_start_at(request - SPI_EDGE_23);
                    reg_write(address, 16'h0000);
                end
                spi_start_at(origin + (SWEEP_END + 0.5) * core_period - SPI_EDGE_7);
                reg_read(address, settled);
            end
        join
    endtask

    // reads at rising offsets find s*, the first that sees the final count, so the last
    // event is counted on the edge where a write at s* - 1 takes effect. That write must
    // leave 1, and a write at s* must leave 0
    task automatic counter_race(input int address, input string name, input int first);
        logic [15:0] value;
        logic [15:0] settled;
        logic [15:0] count;
        logic [15:0] previous;
        int          crossing;
        string       sweep;

        counter_trial(address, ACCESS_NONE, 0, value, count);
        if (count == 0) begin
            fail($sformatf("%s: no event in the counter trial", name));
            return;
        end

        crossing = -1;
        previous = 16'h0000;
        sweep = "";
        for (int s = first; s < first + SWEEP && crossing < 0; s++) begin
            counter_trial(address, ACCESS_READ, s, value, settled);
            sweep = {sweep, $sformatf(" %0d", value)};
            if (settled !== count)
                fail($sformatf("bench: %s trial not repeatable, %0d then %0d events", name, count, settled));
            if (s == first && value >= count) begin
                fail($sformatf("bench: %s already reads %0d at offset %0d", name, value, s));
                return;
            end
            if (value === count) begin
                crossing = s;
                if (previous != count - 1)
                    fail($sformatf("bench: %s steps from %0d to %0d in one core cycle", name, previous, count));
            end else begin
                if (value > count || value < previous)
                    fail($sformatf("bench: %s reads %0d at offset %0d after %0d, final count %0d", name, value, s,
                                   previous, count));
                previous = value;
            end
        end
        if (crossing < 0) begin
            fail($sformatf("bench: %s never reached %0d in %0d offsets", name, count, SWEEP));
            return;
        end

        counter_trial(address, ACCESS_WRITE, crossing - 1, value, settled);
        if (settled !== 16'h0001)
            fail($sformatf("%s: an event in the cycle of the clearing write leaves 0x%04h, expected 0x0001",
                           name, settled));
        counter_trial(address, ACCESS_WRITE, crossing, value, settled);
        if (settled !== 16'h0000)
            fail($sformatf("%s: a clearing write after the last event leaves 0x%04h, expected 0x0000",
                           name, settled));
        note($sformatf("%s settles at %0d and reads%s from offset %0d, so s* is %0d", name, count, sweep,
                       first, crossing));
    endtask

    // the trials leave the line bus undefined, so a plain chip reset ends them
    task automatic counter_races();
        realtime release_time;
        longint pulse;
        disturb_begin();
        unchecked = 1;
        pulses_held = 1;
        counter_race(REALIGNS, "REALIGNS", -2);
        counter_race(INGRESS_OVERFLOWS, "INGRESS_OVERFLOWS", 0);
        counter_race(EGRESS_UNDERRUNS, "EGRESS_UNDERRUNS", 0);

        rst_n = 1'b0;
        quiet_from = cycle_at($realtime) + 4;
        quiet_until = 0;
        #200.0;
        unchecked = 0;
        release_time = $realtime;
        rst_n = 1'b1;
        chip_reset_state();
        realigns_expected = 0;
        quiet_until = cycle_at(release_time);
        spi_free_at = release_time + 5.0;
        pulses_held = 0;
        pulse = bus_cycle + 300;
        placed_pulse = pulse;
        disturb_end(pulse);
        wait_recovered("the counter trials");
        wait_line_frames(1);
    endtask

    // distance to the nearest sys_clk edge, or to the nearest rising one
    function automatic realtime sys_edge_distance(input realtime when, input bit rising_only);
        realtime grid;
        realtime offset;
        grid = rising_only ? 2.0 * SYS_HALF : SYS_HALF;
        offset = when + SYS_HALF;
        offset = offset - grid * $floor(offset / grid);
        return offset < grid - offset ? offset : grid - offset;
    endfunction

    // smallest gap between a release of rst_n, the core_clk edges around it, the next six
    // rising core_clk edges (C1 to C6) and the sys_clk edges. C1 to C5 are kept clear of rising
    // sys_clk edges only, because at these periods the six edges span 5.4 ns of the 6.43 ns
    // half period and can't all miss the falling edges by 1 ns
    function automatic realtime reset_clearance(input realtime release_time, input realtime previous_edge,
                                                input realtime core_edge [6]);
        realtime gap;
        realtime apart;
        gap = sys_edge_distance(release_time, 0);
        foreach (core_edge[k]) begin
            apart = sys_edge_distance(core_edge[k], k < 5);
            if (apart < gap) gap = apart;
        end
        for (int half = 0; half <= 2; half++) begin
            apart = previous_edge + half * (core_edge[0] - previous_edge) / 2.0 - release_time;
            if (apart < 0) apart = -apart;
            if (apart < gap) gap = apart;
        end
        return gap;
    endfunction

    // rising sys_clk edges after C3 (B1 to B4), and the one that C6 follows
    function automatic longint edge_after_third(input realtime core_edge [6], input int count);
        return cycle_at(core_edge[2]) + count;
    endfunction

    function automatic int sixth_after(input realtime core_edge [6]);
        return int'(cycle_at(core_edge[5]) - cycle_at(core_edge[2]));
    endfunction

    // chip reset with a sys_fp pulse on B3, or on B4 when taken is set. C6 comes before B2
    // when early is set and between B2 and B3 otherwise. sampled holds sys_fp on B2, B3 and B4
    task automatic reset_with_pulse(input bit early, input bit taken, output longint pulse,
                                    output logic [2:0] sampled);
        realtime period;
        realtime previous_edge;
        realtime release_time;
        realtime best;
        realtime planned [6];
        realtime core_edge [6];
        longint  first_edge;
        int      wanted;
        int      tries;
        string   phase;
        release_time = 0;
        wanted = early ? 1 : 2;
        phase = early ? "before B2" : "between B2 and B3";
        pulses_held = 1;
        disturb_begin();
        rst_n = 1'b0;
        quiet_from = cycle_at($realtime) + 4;
        quiet_until = 0;
        #200.0;

        // end any line frame here, because with the unused map its zeros never
        // mismatch and the frame would otherwise run on through the reset
        if (in_frame) cut_line_frame();

        // release phase
        @(posedge core_clk);
        previous_edge = $realtime;
        @(posedge core_clk);
        period = $realtime - previous_edge;
        best = 0;
        tries = 0;
        while (best < 1.0 && tries < 4000) begin
            @(posedge core_clk);
            previous_edge = $realtime;
            tries++;
            foreach (planned[k]) planned[k] = previous_edge + (k + 1) * period;
            if (sixth_after(planned) != wanted) continue;
            for (int step = 1; step < 100; step++) begin
                realtime candidate;
                realtime gap;
                candidate = previous_edge + period * step / 100.0;
                gap = reset_clearance(candidate, previous_edge, planned);
                if (gap > best) begin
                    best = gap;
                    release_time = candidate;
                end
            end
        end
        if (best < 1.0) fail($sformatf("bench: no release of rst_n found with edges 1 ns apart (best %0.3f ns)", best));

        wait_until(release_time);
        rst_n = 1'b1;
        chip_reset_state();
        quiet_until = cycle_at(release_time);
        spi_free_at = release_time + 5.0;
        first_edge = edge_after_third(planned, 1);
        pulse = edge_after_third(planned, taken ? 4 : 3);
        placed_pulse = pulse;
        if (taken) disturb_end(pulse);

        fork
            foreach (core_edge[k]) begin
                @(posedge core_clk);
                core_edge[k] = $realtime;
            end
            begin
                do @(posedge sys_clk); while (bus_cycle < first_edge + 1);
                sampled[2] = sys_fp;
                @(posedge sys_clk);
                sampled[1] = sys_fp;
                @(posedge sys_clk);
                sampled[0] = sys_fp;
            end
        join

        // the edges as they came
        if (reset_clearance(release_time, previous_edge, core_edge) < 1.0)
            fail($sformatf("bench: rst_n at %0.3f ns, C1 at %0.3f ns and C6 at %0.3f ns lie %0.3f ns from another edge",
                           release_time, core_edge[0], core_edge[5],
                           reset_clearance(release_time, previous_edge, core_edge)));
        if (edge_after_third(core_edge, 1) != first_edge || sixth_after(core_edge) != wanted)
            fail($sformatf("bench: B1 at cycle %0d and C6 after B%0d, planned cycle %0d and C6 %s",
                           edge_after_third(core_edge, 1), sixth_after(core_edge), first_edge, phase));
        note($sformatf("rst_n released at %0.3f ns, C3 at %0.3f ns, C6 at %0.3f ns, %0.3f ns clear; B1 is cycle %0d, C6 comes %s, sys_fp on B%0d (cycle %0d)",
                       release_time, core_edge[2], core_edge[5],
                       reset_clearance(release_time, previous_edge, core_edge), first_edge, phase,
                       pulse - first_edge + 1, pulse));
    endtask

    task automatic ignored_fp(input bit early);
        longint pulse;
        logic [2:0] sampled;
        bit fp_seen;
        bit data_seen;
        reset_with_pulse(early, 0, pulse, sampled);
        if (sampled !== 3'b010)
            fail($sformatf("bench: sys_fp sampled %03b on B2, B3 and B4, expected 010", sampled));
        fp_seen = 0;
        data_seen = 0;
        while (bus_cycle < pulse + LATENCY + 512) begin
            @(line_cb);
            if (line_cb.line_fp !== 1'b0 && !fp_seen) begin
                fp_seen = 1;
                fail($sformatf("line_fp at cycle %0d, %0d cycles after a sys_fp sampled only on B3",
                               bus_cycle, bus_cycle - pulse));
            end
            if ((line_cb.line_a_data !== 8'h00 || line_cb.line_b_data !== 8'h00) && !data_seen) begin
                data_seen = 1;
                fail($sformatf("line bus 0x%02h 0x%02h at cycle %0d after an ignored sys_fp", line_cb.line_a_data,
                               line_cb.line_b_data, bus_cycle));
            end
        end
        reg_check(STATUS, LINE_ALIGNED, 16'h0000, "not aligned after an ignored sys_fp");
        reg_check(MF_COUNT, 16'hFFFF, 16'h0000, "count after an ignored sys_fp");

        // the datapath aligns to the next pulse
        pulse = bus_cycle + 2;
        placed_pulse = pulse;
        disturb_end(pulse);
        wait_until(edge_time(pulse + LATENCY) + 1.0);
        if (!in_frame || frame_start != pulse + LATENCY)
            fail($sformatf("no line frame %0d cycles after the sys_fp that follows an ignored one", LATENCY));
    endtask

    task automatic accepted_fp(input bit early);
        longint pulse;
        logic [2:0] sampled;
        bit started;
        reset_with_pulse(early, 1, pulse, sampled);
        pulses_held = 0;
        if (sampled !== 3'b001)
            fail($sformatf("bench: sys_fp sampled %03b on B2, B3 and B4, expected 001", sampled));
        wait_until(edge_time(pulse + LATENCY) + 1.0);
        started = in_frame && frame_start == pulse + LATENCY;
        if (!started)
            fail($sformatf("no line frame %0d cycles after the sys_fp sampled on B4", LATENCY));
        if (started) wait_safe();
        reg_check(MF_COUNT, 16'hFFFF, 16'h0001, "count of the first line frame after rst_n");
        reg_check(STATUS, LINE_ALIGNED | DATAPATH_RESET, LINE_ALIGNED, "aligned in the first line frame after rst_n");
        if (started) wait_recovered("sys_fp on B4");
    endtask

    task automatic run_reset_fp();
        power_up();
        ignored_fp(1);
        ignored_fp(0);
        accepted_fp(1);
        accepted_fp(0);
    endtask

    // watchdog
    realtime watchdog = 14.0e6;

    initial begin
        #(watchdog);
        fail($sformatf("watchdog: run %s still going after %0.1f ms", test_name, watchdog / 1.0e6));
        $display("FAIL REASON: %s", first_error);
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("core_ppm=%f", core_ppm));
        void'($value$plusargs("core_phase_ps=%d", core_phase_ps));
        void'($value$plusargs("boundary=%h", boundary_plusarg));
        void'($value$plusargs("stop_cycles=%d", stop_cycles));
        core_period = core_period * (1.0 + core_ppm * 1.0e-6);
        note($sformatf("run %s, core period %0.4f ns, %0.0f ppm, phase %0d ps", test_name, core_period,
                       core_ppm, core_phase_ps));
        load_tables();
        check_tables();

        case (test_name)
            "workload": run_workload();
            "low_order": run_low_order();
            "requests": run_requests();
            "bist": run_bist();
            "soft_reset": run_soft_reset();
            "chip_reset": run_chip_reset();
            "moved_fp": run_moved_fp();
            "reset_fp": run_reset_fp();
            "bist_fault": run_bist_fault();
            "ingress_overflow": run_ingress_overflow();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        final_checks();
        if (test_name == "chip_reset") test_mode_read();

        if (latency_first >= 0) $display("FIGURE fp_latency_cycles %0d", latency_first);
        else fail("no line_fp seen");
        if (latency_min != latency_max)
            fail($sformatf("frame pulse latency varied from %0d to %0d", latency_min, latency_max));
        if (latency_first >= 0 && latency_first != LATENCY)
            fail($sformatf("frame pulse latency %0d cycles, expected %0d", latency_first, LATENCY));
        note($sformatf("%0d line frames, %0d complete and checked, %0d cut by a reset, %0d bytes wrong",
                       line_frames, good_frames, cut_frames, mismatches));
        if (errors > 0) begin
            $display("FAIL REASON: %s (%0d errors)", first_error, errors);
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
