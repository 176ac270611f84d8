module bist_reset_tb;
    timeunit 1ns;
    timeprecision 1ps;

    localparam int COLUMNS = 1080;
    localparam int FRAME = 9720;
    localparam int LATENCY = 1096;
    localparam int FIRST_PULSE = 60;
    localparam realtime SYS_HALF = 6.43005;
    localparam realtime SPI_HALF = 25.0;
    localparam realtime INPUT_DELAY = 3.0;
    localparam realtime MOSI_DELAY = 10.0;

    // the datapath hold of a BIST reaches the line bus within this many bus cycles
    localparam int HOLD_CYCLES = 40;

    // registers
    localparam logic [6:0] ID = 7'h00;
    localparam logic [6:0] STATUS = 7'h03;
    localparam logic [6:0] REFUSED = 7'h04;
    localparam logic [6:0] INGRESS_OVERFLOWS = 7'h05;
    localparam logic [6:0] EGRESS_UNDERRUNS = 7'h06;
    localparam logic [6:0] REALIGNS = 7'h07;
    localparam logic [6:0] CM_ADDR = 7'h08;
    localparam logic [6:0] CM_DATA0 = 7'h09;
    localparam logic [6:0] CM_DATA1 = 7'h0A;
    localparam logic [6:0] CM_DATA2 = 7'h0B;
    localparam logic [6:0] CM_READ = 7'h0C;
    localparam logic [6:0] COMMIT = 7'h0D;
    localparam logic [6:0] MF_LOAD = 7'h10;
    localparam logic [6:0] MF_CMD = 7'h11;
    localparam logic [6:0] MF_COUNT = 7'h12;
    localparam logic [6:0] K4_ESL = 7'h13;
    localparam logic [6:0] BIST_CMD = 7'h14;
    localparam logic [6:0] BIST_STATUS = 7'h15;

    localparam logic [15:0] BANKS_READY = 16'h0001;
    localparam logic [15:0] COMMIT_PENDING = 16'h0002;
    localparam logic [15:0] COPY_RUNNING = 16'h0004;
    localparam logic [15:0] BIST_RUNNING = 16'h0008;
    localparam logic [15:0] ACTIVE_BANK = 16'h0010;
    localparam logic [15:0] DATAPATH_RESET = 16'h0040;
    localparam logic [15:0] MF_LOAD_PENDING = 16'h0080;
    localparam logic [15:0] LAST_CLASS = 16'h0300;
    localparam logic [15:0] CLASS_MIXED = 16'h0300;
    localparam logic [15:0] BIST_DONE = 16'h0001;
    localparam logic [15:0] BIST_PASSED = 16'h0003;

    // column kinds of the map tables
    localparam logic [3:0] KIND_DATA = 4'd1;
    localparam logic [3:0] KIND_H4 = 4'd2;
    localparam logic [3:0] KIND_V = 4'd3;
    localparam logic [3:0] KIND_K4 = 4'd4;

    localparam int MAP_FULL = 0;
    localparam int MAP_PART = 1;
    string map_name [2] = '{"full", "part"};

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
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (2'b00),
        .scan_out    (scan_out)
    );

    // run settings
    realtime core_period = 7.5188;
    realtime reset_delay = 3000.0;
    int      reset_cycles = 40;

    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 30) $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
    endfunction

    function automatic void note(input string message);
        $display("[%0.3f us] %s", $realtime / 1000.0, message);
    endfunction

    // map tables
    logic [31:0] columns [2][2 * COLUMNS];
    logic [47:0] words [2][256];

    task automatic load_map(input int map);
        logic [31:0] column_file [2 * COLUMNS];
        logic [47:0] word_file [256];
        foreach (column_file[i]) column_file[i] = '1;
        foreach (word_file[i]) word_file[i] = '1;
        $readmemh($sformatf("tests/cases/col_%s.hex", map_name[map]), column_file);
        $readmemh($sformatf("tests/cases/cm_%s.hex", map_name[map]), word_file);
        if (column_file[2 * COLUMNS - 1] === '1 || word_file[255] === '1)
            fail($sformatf("map tables of %s not loaded", map_name[map]));
        foreach (column_file[i]) columns[map][i] = column_file[i];
        foreach (word_file[i]) words[map][i] = word_file[i];
    endtask

    // clocks
    longint bus_cycle = 0;

    initial begin
        forever begin
            #(SYS_HALF);
            bus_cycle++;
            sys_clk = 1'b1;
            #(SYS_HALF);
            sys_clk = 1'b0;
        end
    end

    initial begin
        #1.3;
        forever begin
            #(core_period / 2.0);
            core_clk = ~core_clk;
        end
    end

    // system bus, one frame pulse every FRAME cycles from FIRST_PULSE on
    function automatic logic [7:0] system_byte(input int frame, input int position, input int lane);
        logic [31:0] mix;
        mix = 32'(frame * FRAME + position) * 32'h0019_660D + 32'(lane) * 32'h3C6E_F372 + 32'h1234_5679;
        mix = mix ^ (mix >> 16);
        mix = mix * 32'h045D_9F3B;
        mix = mix ^ (mix >> 13);
        return mix[7:0];
    endfunction

    always @(posedge sys_clk) begin
        longint offset;
        #(INPUT_DELAY);
        offset = bus_cycle + 1 - FIRST_PULSE;
        if (offset < 0) begin
            sys_fp = 1'b0;
            sys_a_data = 8'h00;
            sys_b_data = 8'h00;
        end else begin
            sys_fp = offset % FRAME == 0;
            sys_a_data = system_byte(int'(offset / FRAME), int'(offset % FRAME), 0);
            sys_b_data = system_byte(int'(offset / FRAME), int'(offset % FRAME), 1);
        end
    end

    // expected line bytes
    logic [7:0] label = 8'h00;

    function automatic logic [7:0] h4_byte(input logic [11:0] n, input logic [7:0] sequence_number);
        case (n[3:0])
            4'd0: return {n[11:8], n[3:0]};
            4'd1: return {n[7:4], n[3:0]};
            4'd14: return {sequence_number[7:4], n[3:0]};
            4'd15: return {sequence_number[3:0], n[3:0]};
            default: return {4'd0, n[3:0]};
        endcase
    endfunction

    function automatic logic [7:0] k4_byte(input logic [11:0] n, input logic [7:0] sequence_number);
        logic [31:0] first;
        logic [31:0] second;
        int position;
        first = {5'b01111, 6'b111110, 1'b0, label, 12'd0};
        second = {n[11:7], sequence_number[5:0], 21'd0};
        position = int'(n[6:2]);
        return {first[31 - position], second[31 - position], 6'd0};
    endfunction

    function automatic logic [7:0] line_byte(input int map, input int lane, input int row, input int column,
                                             input logic [11:0] n, input int frame);
        logic [31:0] entry;
        logic [7:0] data;
        entry = columns[map][lane * COLUMNS + column];
        data = system_byte(frame, row * COLUMNS + int'(entry[10:0]), lane);
        case (entry[31:28])
            KIND_DATA: return data;
            KIND_H4: return row == 5 ? h4_byte(n, entry[27:20]) : 8'h00;
            KIND_V: return row == 0 ? 8'h00 : data;
            KIND_K4: begin
                if (row != 0) return data;
                return n[1:0] == 2'd3 ? k4_byte(n, entry[27:20]) : 8'h00;
            end
            default: return 8'h00;
        endcase
    endfunction

    // line monitor
    clocking line_cb @(posedge line_clk);
        default input #1step;
        input line_fp, line_a_data, line_b_data;
    endclocking

    bit          in_frame = 0;
    int          position = 0;
    int          source_frame = 0;
    logic [11:0] frame_n = 12'd0;
    bit          load_armed = 0;
    logic [11:0] load_value = 12'd0;
    int          line_frames = 0;

    int          check_map = MAP_FULL;
    logic [11:0] check_first_n = 12'd0;
    int          check_left = 0;
    bit          checking = 0;
    bit          frame_checked = 0;
    int          checked_frames = 0;
    int          checked_bytes = 0;
    int          checked_data = 0;
    int          mismatches = 0;
    bit          quiet = 0;
    realtime     quiet_from = 0;
    bit          quiet_broken = 0;

    function automatic void start_frame(input longint cycle);
        longint offset;
        if (in_frame && checking) fail($sformatf("line_fp at position %0d of a checked frame", position));
        in_frame = 1;
        position = 0;
        line_frames++;
        offset = cycle - LATENCY - FIRST_PULSE;
        source_frame = offset >= 0 && offset % FRAME == 0 ? int'(offset / FRAME) : -1;
        if (load_armed) begin
            frame_n = load_value;
            load_armed = 0;
        end else begin
            frame_n = frame_n + 12'd1;
        end
        if (check_left > 0 && !checking && frame_n == check_first_n) checking = 1;
        frame_checked = checking;
        if (checking && source_frame < 0)
            fail($sformatf("line_fp at cycle %0d is not %0d cycles after a sys_fp", cycle, LATENCY));
    endfunction

    function automatic void end_frame();
        in_frame = 0;
        if (!frame_checked) return;
        frame_checked = 0;
        checked_frames++;
        check_left--;
        if (check_left == 0) checking = 0;
    endfunction

    function automatic void check_byte(input int lane, input logic [7:0] seen);
        logic [7:0] expected;
        logic [3:0] kind;
        int row;
        int column;
        row = position / COLUMNS;
        column = position % COLUMNS;
        expected = line_byte(check_map, lane, row, column, frame_n, source_frame);
        kind = columns[check_map][lane * COLUMNS + column][31:28];
        checked_bytes++;
        if (kind == KIND_DATA || ((kind == KIND_V || kind == KIND_K4) && row != 0)) checked_data++;
        if (seen !== expected) begin
            mismatches++;
            if (mismatches <= 10)
                fail($sformatf("lane %s map %s n 0x%03h row %0d column %0d: line byte 0x%02h, expected 0x%02h",
                               lane == 0 ? "A" : "B", map_name[check_map], frame_n, row, column, seen, expected));
        end
    endfunction

    always @(line_cb) begin
        bit ended;
        ended = 0;
        if (quiet && $realtime >= quiet_from && !quiet_broken
                && (line_cb.line_fp !== 1'b0 || line_cb.line_a_data !== 8'h00 || line_cb.line_b_data !== 8'h00)) begin
            quiet_broken = 1;
            fail($sformatf("line bus %b 0x%02h 0x%02h while the datapath is held", line_cb.line_fp,
                           line_cb.line_a_data, line_cb.line_b_data));
        end
        if (in_frame) begin
            position++;
            if (position == FRAME) begin
                end_frame();
                ended = 1;
            end
        end
        if (line_cb.line_fp === 1'b1) start_frame(bus_cycle);
        else if (ended && checking) fail("no line_fp after a checked line frame");
        if (in_frame && frame_checked) begin
            check_byte(0, line_cb.line_a_data);
            check_byte(1, line_cb.line_b_data);
        end
    end

    // waits
    task automatic wait_until(input realtime when);
        if (when > $realtime) #(when - $realtime);
    endtask

    task automatic wait_mid_frame();
        longint limit;
        limit = bus_cycle + 3 * FRAME;
        while (!(in_frame && position >= 1000 && position <= 4000) && bus_cycle < limit) @(posedge sys_clk);
        if (!(in_frame && position >= 1000 && position <= 4000)) fail("no line frames on the line bus");
    endtask

    // spi master, mode 0
    realtime spi_free_at = 0;
    realtime request_at = 0;

    task automatic spi_access(input int bits, input logic [31:0] pattern, output logic [31:0] captured);
        wait_until(spi_free_at);
        if (spi_miso !== 1'b0) fail("spi_miso not low while spi_csn is high");
        captured = '0;
        spi_mosi = pattern[31];
        spi_csn = 1'b0;
        for (int i = 0; i < bits; i++) begin
            #(SPI_HALF);
            captured[31 - i] = spi_miso;
            spi_sck = 1'b1;
            if ((i == 7 && pattern[31]) || (i == 23 && !pattern[31])) request_at = $realtime;
            #(MOSI_DELAY);
            spi_mosi = i < 31 ? pattern[30 - i] : 1'b0;
            #(SPI_HALF - MOSI_DELAY);
            spi_sck = 1'b0;
        end
        #(SPI_HALF);
        spi_csn = 1'b1;
        spi_mosi = 1'b0;
        spi_free_at = $realtime + 110.0;
    endtask

    task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
        logic [31:0] captured;
        spi_access(24, {1'b0, address, data, 8'h00}, captured);
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [15:0] data);
        logic [31:0] captured;
        spi_access(32, {1'b1, address, 24'h000000}, captured);
        if (captured[23:16] !== 8'h01)
            fail($sformatf("status byte 0x%02h on a read of register 0x%02h", captured[23:16], address));
        data = captured[15:0];
    endtask

    task automatic reg_check(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] expected,
                             input string what);
        logic [15:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under 0x%04h", what, address,
                           data, expected, mask));
    endtask

    // connection memory
    logic [47:0] bank [2][256];
    int          active_bank = 0;
    logic [8:0]  cm_address = 9'd0;
    logic [15:0] cm_data [3] = '{16'h0000, 16'h0000, 16'h0000};

    function automatic void chip_reset_state();
        foreach (bank[b, s]) bank[b][s] = 48'd0;
        active_bank = 0;
        cm_address = 9'd0;
        cm_data = '{16'h0000, 16'h0000, 16'h0000};
        label = 8'h00;
        frame_n = 12'd0;
        load_armed = 0;
        in_frame = 0;
        frame_checked = 0;
        checking = 0;
        check_left = 0;
    endfunction

    task automatic write_standby(input int map);
        int standby;
        int written;
        standby = 1 - active_bank;
        written = 0;
        for (int s = 0; s < 252; s++) begin
            logic [47:0] word;
            word = words[map][s];
            if (word === bank[standby][s]) continue;
            if (cm_address[7:0] != 8'(s)) begin
                reg_write(CM_ADDR, 16'(s));
                cm_address = 9'(s);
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
            cm_address[7:0] = cm_address[7:0] + 8'd1;
            bank[standby][s] = word;
            written++;
        end
        reg_check(REFUSED, 16'hFFFF, 16'h0000, $sformatf("standby writes of map %s", map_name[map]));
        note($sformatf("standby bank %0d holds map %s, %0d words written", standby, map_name[map], written));
    endtask

    task automatic cm_read(input bit active, input int address, output logic [47:0] word);
        reg_write(CM_ADDR, {7'd0, active, 8'(address)});
        cm_address = {active, 8'(address)};
        reg_write(CM_READ, 16'h0001);
        reg_read(CM_DATA0, cm_data[0]);
        reg_read(CM_DATA1, cm_data[1]);
        reg_read(CM_DATA2, cm_data[2]);
        word = {cm_data[2], cm_data[1], cm_data[0]};
    endtask

    // commit at a mixed-order boundary, then check the frames from the swap
    task automatic commit_map(input int map, input logic [11:0] boundary, input int frames);
        logic [15:0] status;
        longint limit;
        int polls;
        int first_checked;
        wait_mid_frame();
        reg_write(MF_LOAD, 16'(boundary - 12'd1));
        reg_write(MF_CMD, 16'h0001);
        load_value = boundary - 12'd1;
        load_armed = 1;
        reg_write(COMMIT, 16'h0001);
        reg_check(STATUS, COMMIT_PENDING | MF_LOAD_PENDING, COMMIT_PENDING | MF_LOAD_PENDING,
                  $sformatf("commit of map %s", map_name[map]));
        check_map = map;
        check_first_n = boundary;
        check_left = frames;
        first_checked = checked_frames;

        polls = 0;
        do begin
            #(10000.0);
            reg_read(STATUS, status);
            polls++;
        end while ((status & (COMMIT_PENDING | COPY_RUNNING)) != 0 && polls < 50);
        if ((status & (COMMIT_PENDING | COPY_RUNNING)) != 0) fail("commit or copy never ended");
        if (((status & ACTIVE_BANK) != 0) == (active_bank != 0) || (status & LAST_CLASS) != CLASS_MIXED)
            fail($sformatf("STATUS 0x%04h after the commit of map %s, expected bank %0d and a mixed class", status,
                           map_name[map], 1 - active_bank));
        active_bank = 1 - active_bank;
        foreach (bank[b, s]) bank[b][s] = words[map][s];

        count_check($sformatf("map %s", map_name[map]));
        limit = bus_cycle + longint'(frames + 2) * FRAME;
        while (check_left > 0 && bus_cycle < limit) @(posedge sys_clk);
        if (check_left > 0 || checked_frames - first_checked != frames)
            fail($sformatf("map %s: %0d of %0d line frames checked from n 0x%03h", map_name[map],
                           checked_frames - first_checked, frames, boundary));
        else note($sformatf("map %s on the line bus in %0d frames from n 0x%03h", map_name[map], frames, boundary));
    endtask

    // BIST cut by rst_n in the march
    task automatic bist_cut_by_reset();
        realtime command_at;
        wait_mid_frame();
        reg_check(STATUS, COMMIT_PENDING | COPY_RUNNING | BIST_RUNNING, 16'h0000, "before BIST");
        reg_write(BIST_CMD, 16'h0001);
        command_at = request_at;
        in_frame = 0;
        quiet_from = command_at + HOLD_CYCLES * 2 * SYS_HALF;
        quiet = 1;

        // a status read fits only before a late reset
        if (reset_delay >= 2500.0)
            reg_check(STATUS, BIST_RUNNING | DATAPATH_RESET, BIST_RUNNING | DATAPATH_RESET, "BIST started");
        if ($realtime > command_at + reset_delay) fail("bench: the status read ran past the reset time");

        wait_until(command_at + reset_delay);
        rst_n = 1'b0;
        note($sformatf("rst_n low %0.1f ns after BIST_CMD for %0d core cycles", $realtime - command_at,
                       reset_cycles));
        repeat (reset_cycles) @(posedge core_clk);
        #(core_period / 3.0);
        if (spi_miso !== 1'b0) fail("spi_miso not low during rst_n");
        rst_n = 1'b1;
        chip_reset_state();
        quiet = 0;
    endtask

    task automatic after_reset();
        realtime release_at;
        release_at = $realtime;
        spi_free_at = release_at + 5.0;
        reg_check(ID, 16'hFFFF, 16'h5643, "identity after rst_n");
        wait_until(release_at + 300 * core_period + 50.0);
        reg_check(STATUS, BANKS_READY | COMMIT_PENDING | COPY_RUNNING | BIST_RUNNING | ACTIVE_BANK | MF_LOAD_PENDING
                  | LAST_CLASS, BANKS_READY, "banks ready 300 core cycles after rst_n");
        reg_check(BIST_STATUS, 16'hFFFF, 16'h0000, "BIST_STATUS after rst_n");
        reg_check(K4_ESL, 16'hFFFF, 16'h0000, "K4_ESL after rst_n");
        reg_check(REFUSED, 16'hFFFF, 16'h0000, "REFUSED after rst_n");
    endtask

    task automatic read_banks();
        logic [47:0] word;
        int reads;
        reads = 0;
        for (int s = 0; s < 256; s += 7) begin
            cm_read(1, s, word);
            if (word !== 48'd0) fail($sformatf("active bank word %0d reads 0x%012h after rst_n", s, word));
            cm_read(0, 255 - s, word);
            if (word !== 48'd0) fail($sformatf("standby bank word %0d reads 0x%012h after rst_n", 255 - s, word));
            reads += 2;
        end
        reg_check(REFUSED, 16'hFFFF, 16'h0000, "bank reads after rst_n");
        note($sformatf("%0d bank words read as unused after rst_n", reads));
    endtask

    task automatic count_check(input string what);
        logic [15:0] count;
        wait_mid_frame();
        reg_read(MF_COUNT, count);
        if (count !== 16'(frame_n))
            fail($sformatf("%s: MF_COUNT 0x%04h in line frame n 0x%03h", what, count, frame_n));
    endtask

    task automatic bist_run();
        logic [15:0] status;
        int polls;
        reg_write(BIST_CMD, 16'h0001);
        in_frame = 0;
        quiet_from = request_at + HOLD_CYCLES * 2 * SYS_HALF;
        quiet = 1;
        reg_check(STATUS, BIST_RUNNING | DATAPATH_RESET, BIST_RUNNING | DATAPATH_RESET, "second BIST started");
        polls = 0;
        do begin
            #(3000.0);
            reg_read(BIST_STATUS, status);
            polls++;
        end while ((status & BIST_DONE) == 0 && polls < 30);
        quiet = 0;
        if (status !== BIST_PASSED)
            fail($sformatf("BIST_STATUS 0x%04h after the second BIST, expected 0x0003", status));
        else note("second BIST passed on all six macros");
        reg_check(STATUS, BANKS_READY | BIST_RUNNING | COMMIT_PENDING | COPY_RUNNING, BANKS_READY, "after BIST");
        foreach (bank[b, s]) bank[b][s] = 48'd0;
    endtask

    // watchdog
    initial begin
        #(8.0e6);
        fail("watchdog: run still going after 8 ms");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        void'($value$plusargs("reset_delay_ns=%f", reset_delay));
        void'($value$plusargs("reset_cycles=%d", reset_cycles));
        void'($value$plusargs("period_ns=%f", core_period));
        note($sformatf("core period %0.4f ns, rst_n %0.1f ns after BIST_CMD for %0d core cycles", core_period,
                       reset_delay, reset_cycles));
        load_map(MAP_FULL);
        load_map(MAP_PART);

        // rst_n falls only after a few clock edges have filled the reset
        // synchronizers and a spi_csn pulse has armed the SPI port, so that
        // the fall resets every flop from any start
        #2.0;
        spi_csn = 1'b0;
        #10.0;
        spi_csn = 1'b1;
        #10.0;
        spi_csn = 1'b0;
        #20.0;
        rst_n = 1'b0;
        #10.0;
        spi_csn = 1'b1;
        #200.0;
        rst_n = 1'b1;
        chip_reset_state();
        after_reset();

        // traffic on the full map
        reg_write(K4_ESL, 16'h005A);
        label = 8'h5A;
        write_standby(MAP_FULL);
        commit_map(MAP_FULL, 12'h380, 2);

        // rst_n in the march, then the chip as after power-up
        bist_cut_by_reset();
        after_reset();
        read_banks();
        count_check("count from rst_n");
        bist_run();
        count_check("count across BIST");

        // traffic on a part map over cleared banks
        write_standby(MAP_PART);
        commit_map(MAP_PART, 12'h900, 4);

        // end state
        reg_check(REFUSED, 16'hFFFF, 16'h0000, "no refusal at the end");
        reg_check(REALIGNS, 16'hFFFF, 16'h0000, "realignments");
        reg_check(INGRESS_OVERFLOWS, 16'hFFFF, 16'h0000, "ingress overflows");
        reg_check(EGRESS_UNDERRUNS, 16'hFFFF, 16'h0000, "egress underruns");
        if (scan_out !== 2'b00) fail("scan_out not low in functional mode");
        note($sformatf("%0d line frames, %0d checked: %0d bytes, %0d of them data, %0d wrong", line_frames,
                       checked_frames, checked_bytes, checked_data, mismatches));
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
