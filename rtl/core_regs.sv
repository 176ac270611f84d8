module core_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [6:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic [15:0] reg_rdata,
    output logic        datapath_hold,
    output logic        datapath_mask,
    input  logic        overflow_toggle,
    input  logic        underrun_toggle,
    input  logic        bus_realign_toggle,
    input  logic        line_realign_toggle,
    input  logic        line_aligned,
    input  logic        banks_ready,
    input  logic        commit_pending,
    input  logic        copy_running,
    input  logic        active_bank,
    input  logic [1:0]  last_class,
    output logic        commit_request,
    output logic        bank_write_request,
    output logic        bank_read_request,
    output logic        bank_read_active,
    output logic [7:0]  bank_address,
    output logic [47:0] bank_write_data,
    input  logic        bank_write_done,
    input  logic        bank_read_done,
    input  logic [47:0] bank_read_data,
    input  logic [11:0] frame_count,
    input  logic        mf_load_pending,
    output logic        mf_load_request,
    output logic [11:0] mf_load_value,
    output logic [7:0]  k4_label,
    input  logic        bist_running,
    input  logic        bist_done,
    input  logic        bist_pass,
    input  logic [5:0]  bist_fail,
    output logic        bist_start,
    input  logic        scan_en
);

    localparam logic [6:0] ADDR_ID = 7'h00;
    localparam logic [6:0] ADDR_VERSION = 7'h01;
    localparam logic [6:0] ADDR_CONTROL = 7'h02;
    localparam logic [6:0] ADDR_STATUS = 7'h03;
    localparam logic [6:0] ADDR_REFUSED = 7'h04;
    localparam logic [6:0] ADDR_INGRESS_OVERFLOWS = 7'h05;
    localparam logic [6:0] ADDR_EGRESS_UNDERRUNS = 7'h06;
    localparam logic [6:0] ADDR_REALIGNS = 7'h07;
    localparam logic [6:0] ADDR_CM_ADDR = 7'h08;
    localparam logic [6:0] ADDR_CM_DATA0 = 7'h09;
    localparam logic [6:0] ADDR_CM_DATA1 = 7'h0A;
    localparam logic [6:0] ADDR_CM_DATA2 = 7'h0B;
    localparam logic [6:0] ADDR_CM_READ = 7'h0C;
    localparam logic [6:0] ADDR_COMMIT = 7'h0D;
    localparam logic [6:0] ADDR_MF_LOAD = 7'h10;
    localparam logic [6:0] ADDR_MF_CMD = 7'h11;
    localparam logic [6:0] ADDR_MF_COUNT = 7'h12;
    localparam logic [6:0] ADDR_K4_ESL = 7'h13;
    localparam logic [6:0] ADDR_BIST_CMD = 7'h14;
    localparam logic [6:0] ADDR_BIST_STATUS = 7'h15;

    // realignment holds the datapath for this many core cycles
    localparam int REALIGN_CYCLES = 16;

    logic [1:0]  control;
    logic [11:0] refused;
    logic [15:0] ingress_overflows;
    logic [15:0] egress_underruns;
    logic [15:0] realigns;
    logic [8:0]  cm_address;
    logic [15:0] cm_data0;
    logic [15:0] cm_data1;
    logic [15:0] cm_data2;
    logic [3:0]  realign_timer;
    logic        overflow_seen;
    logic        underrun_seen;
    logic        bus_realign_seen;
    logic        line_realign_seen;
    logic        overflow_event;
    logic        underrun_event;
    logic        realign_event;
    logic        write;
    logic        read;

    assign write = reg_valid & reg_write;
    assign read = reg_valid & ~reg_write;

    // requests and their refusals
    logic        by_commit;
    logic        by_copy;
    logic        by_bist;
    logic        by_clear;
    logic        bank_write_command;
    logic        bank_read_command;
    logic        commit_command;
    logic        mf_command;
    logic        bist_command;
    logic        bank_write_refused;
    logic        bank_read_refused;
    logic        commit_refused;
    logic        mf_refused;
    logic        bist_refused;
    logic [11:0] refusal;

    assign by_commit = commit_pending;
    assign by_copy = copy_running;
    assign by_bist = bist_running;
    assign by_clear = ~banks_ready;

    assign bank_write_command = write & (reg_addr == ADDR_CM_DATA2);
    assign bank_read_command = write & (reg_addr == ADDR_CM_READ) & reg_wdata[0];
    assign commit_command = write & (reg_addr == ADDR_COMMIT) & reg_wdata[0];
    assign mf_command = write & (reg_addr == ADDR_MF_CMD) & reg_wdata[0];
    assign bist_command = write & (reg_addr == ADDR_BIST_CMD) & reg_wdata[0];

    assign bank_write_refused = by_commit | by_copy | by_bist | by_clear;
    assign bank_read_refused = by_bist | by_clear;
    assign commit_refused = by_commit | by_copy | by_bist | by_clear;
    assign mf_refused = by_commit;
    assign bist_refused = by_commit | by_copy | by_bist;

    assign bank_write_request = bank_write_command & ~bank_write_refused;
    assign bank_read_request = bank_read_command & ~bank_read_refused;
    assign commit_request = commit_command & ~commit_refused;
    assign mf_load_request = mf_command & ~mf_refused;
    assign bist_start = bist_command & ~bist_refused;

    // a refused request sets its own bit and the bit of every reason that
    // applied to it
    assign refusal[0] = bank_write_command & bank_write_refused;
    assign refusal[1] = bank_read_command & bank_read_refused;
    assign refusal[2] = commit_command & commit_refused;
    assign refusal[3] = mf_command & mf_refused;
    assign refusal[4] = bist_command & bist_refused;
    assign refusal[7:5] = 3'b000;
    assign refusal[8] = by_commit & (bank_write_command | commit_command | mf_command | bist_command);
    assign refusal[9] = by_copy & (bank_write_command | commit_command | bist_command);
    assign refusal[10] = by_bist & (bank_write_command | bank_read_command | commit_command | bist_command);
    assign refusal[11] = by_clear & (bank_write_command | bank_read_command | commit_command);

    // event toggles from the bus domain, already synchronized. One toggle per
    // event is enough only because core_clk is faster than the bus clock, so
    // every level of a toggle is sampled at least once.
    assign overflow_event = overflow_toggle ^ overflow_seen;
    assign underrun_event = underrun_toggle ^ underrun_seen;
    assign realign_event = (bus_realign_toggle ^ bus_realign_seen) | (line_realign_toggle ^ line_realign_seen);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_seen <= 1'b0;
            underrun_seen <= 1'b0;
            bus_realign_seen <= 1'b0;
            line_realign_seen <= 1'b0;
        end else begin
            overflow_seen <= overflow_toggle;
            underrun_seen <= underrun_toggle;
            bus_realign_seen <= bus_realign_toggle;
            line_realign_seen <= line_realign_toggle;
        end
    end

    // datapath reset source, one flop for both domains. A request that
    // arrives while a realignment is under way joins it, because the second
    // side can see the slip before the reset reaches it.
    logic realign_start;
    logic hold_next;

    assign realign_start = realign_event & (realign_timer == '0);
    assign hold_next = control[0] | control[1] | bist_running | realign_start | (realign_timer != '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            realign_timer <= '0;
        end else if (realign_start) begin
            realign_timer <= 4'(REALIGN_CYCLES - 1);
        end else if (realign_timer != '0) begin
            realign_timer <= realign_timer - 1'b1;
        end
    end

    // the hold and a copy that masks the datapath's outputs into logic of the
    // chip reset. They are kept apart so that the mask stays off the reset
    // net, whose clear reaches the datapath flops up to a core cycle after
    // the edge that asserts it.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            datapath_hold <= 1'b1;
        end else begin
            datapath_hold <= hold_next;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            datapath_mask <= 1'b1;
        end else begin
            datapath_mask <= hold_next;
        end
    end

    // control, under 8 bits, keeps its load multiplexer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= '0;
        end else if (write && reg_addr == ADDR_CONTROL) begin
            control <= reg_wdata[1:0];
        end
    end

    // registers of 8 bits or more load only through their own clock gates,
    // whose enables cover every SPI write and hardware load
    logic        refused_write;
    logic        address_write;
    logic        data0_write;
    logic        data1_write;
    logic        data2_write;
    logic        mf_load_write;
    logic        k4_label_write;
    logic        refused_enable;
    logic        address_enable;
    logic        data0_enable;
    logic        data1_enable;
    logic        data2_enable;
    logic [11:0] refused_next;
    logic [8:0]  address_next;
    logic [15:0] data0_next;
    logic [15:0] data1_next;
    logic [15:0] data2_next;
    logic        refused_clk;
    logic        address_clk;
    logic        data0_clk;
    logic        data1_clk;
    logic        data2_clk;
    logic        mf_load_clk;
    logic        k4_label_clk;

    assign refused_write = write & (reg_addr == ADDR_REFUSED);
    assign address_write = write & (reg_addr == ADDR_CM_ADDR);
    assign data0_write = write & (reg_addr == ADDR_CM_DATA0);
    assign data1_write = write & (reg_addr == ADDR_CM_DATA1);
    assign data2_write = write & (reg_addr == ADDR_CM_DATA2);
    assign mf_load_write = write & (reg_addr == ADDR_MF_LOAD);
    assign k4_label_write = write & (reg_addr == ADDR_K4_ESL);

    // refusals are sticky, and a write clears the bits written as one
    assign refused_enable = refused_write | (|refusal);
    assign refused_next = refused_write ? (refused & ~{reg_wdata[11:8], 3'b000, reg_wdata[4:0]})
                                        : (refused | refusal);

    clock_gate u_refused_gate (
        .clk         (clk),
        .enable      (refused_enable),
        .test_enable (scan_en),
        .gated_clk   (refused_clk)
    );

    always_ff @(posedge refused_clk or negedge rst_n) begin
        if (!rst_n) begin
            refused <= '0;
        end else begin
            refused <= refused_next;
        end
    end

    // a bank write steps the word address and leaves BANK_SEL
    assign address_enable = address_write | bank_write_done;
    assign address_next[8] = address_write ? reg_wdata[8] : cm_address[8];
    assign address_next[7:0] = bank_write_done ? cm_address[7:0] + 1'b1 : reg_wdata[7:0];

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (address_enable),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            cm_address <= '0;
        end else begin
            cm_address <= address_next;
        end
    end

    // a bank read loads all three data registers
    assign data0_enable = data0_write | bank_read_done;
    assign data1_enable = data1_write | bank_read_done;
    assign data2_enable = data2_write | bank_read_done;
    assign data0_next = bank_read_done ? bank_read_data[15:0] : reg_wdata;
    assign data1_next = bank_read_done ? bank_read_data[31:16] : reg_wdata;
    assign data2_next = bank_read_done ? bank_read_data[47:32] : reg_wdata;

    clock_gate u_data0_gate (
        .clk         (clk),
        .enable      (data0_enable),
        .test_enable (scan_en),
        .gated_clk   (data0_clk)
    );

    clock_gate u_data1_gate (
        .clk         (clk),
        .enable      (data1_enable),
        .test_enable (scan_en),
        .gated_clk   (data1_clk)
    );

    clock_gate u_data2_gate (
        .clk         (clk),
        .enable      (data2_enable),
        .test_enable (scan_en),
        .gated_clk   (data2_clk)
    );

    always_ff @(posedge data0_clk or negedge rst_n) begin
        if (!rst_n) begin
            cm_data0 <= '0;
        end else begin
            cm_data0 <= data0_next;
        end
    end

    always_ff @(posedge data1_clk or negedge rst_n) begin
        if (!rst_n) begin
            cm_data1 <= '0;
        end else begin
            cm_data1 <= data1_next;
        end
    end

    always_ff @(posedge data2_clk or negedge rst_n) begin
        if (!rst_n) begin
            cm_data2 <= '0;
        end else begin
            cm_data2 <= data2_next;
        end
    end

    // multiframe load value and K4 label, SPI only
    clock_gate u_mf_load_gate (
        .clk         (clk),
        .enable      (mf_load_write),
        .test_enable (scan_en),
        .gated_clk   (mf_load_clk)
    );

    always_ff @(posedge mf_load_clk or negedge rst_n) begin
        if (!rst_n) begin
            mf_load_value <= '0;
        end else begin
            mf_load_value <= reg_wdata[11:0];
        end
    end

    clock_gate u_k4_label_gate (
        .clk         (clk),
        .enable      (k4_label_write),
        .test_enable (scan_en),
        .gated_clk   (k4_label_clk)
    );

    always_ff @(posedge k4_label_clk or negedge rst_n) begin
        if (!rst_n) begin
            k4_label <= '0;
        end else begin
            k4_label <= reg_wdata[7:0];
        end
    end

    assign bank_address = cm_address[7:0];
    assign bank_read_active = cm_address[8];
    assign bank_write_data = {cm_data2, cm_data1, cm_data0};

    // error counters, saturating, cleared by a write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ingress_overflows <= '0;
            egress_underruns <= '0;
            realigns <= '0;
        end else begin
            if (write && reg_addr == ADDR_INGRESS_OVERFLOWS) begin
                ingress_overflows <= 16'(overflow_event);
            end else if (overflow_event && ingress_overflows != 16'hFFFF) begin
                ingress_overflows <= ingress_overflows + 1'b1;
            end

            if (write && reg_addr == ADDR_EGRESS_UNDERRUNS) begin
                egress_underruns <= 16'(underrun_event);
            end else if (underrun_event && egress_underruns != 16'hFFFF) begin
                egress_underruns <= egress_underruns + 1'b1;
            end

            if (write && reg_addr == ADDR_REALIGNS) begin
                realigns <= 16'(realign_start);
            end else if (realign_start && realigns != 16'hFFFF) begin
                realigns <= realigns + 1'b1;
            end
        end
    end

    // read data, held until the next read
    logic [15:0] read_value;
    logic [15:0] status;

    assign status = {6'd0, last_class, mf_load_pending, datapath_hold, line_aligned,
                     active_bank, bist_running, copy_running, commit_pending, banks_ready};

    always_comb begin
        case (reg_addr)
            ADDR_ID: read_value = 16'h5643;
            ADDR_VERSION: read_value = 16'h0101;
            ADDR_CONTROL: read_value = {14'd0, control};
            ADDR_STATUS: read_value = status;
            ADDR_REFUSED: read_value = {4'd0, refused};
            ADDR_INGRESS_OVERFLOWS: read_value = ingress_overflows;
            ADDR_EGRESS_UNDERRUNS: read_value = egress_underruns;
            ADDR_REALIGNS: read_value = realigns;
            ADDR_CM_ADDR: read_value = {7'd0, cm_address};
            ADDR_CM_DATA0: read_value = cm_data0;
            ADDR_CM_DATA1: read_value = cm_data1;
            ADDR_CM_DATA2: read_value = cm_data2;
            ADDR_MF_LOAD: read_value = {4'd0, mf_load_value};
            ADDR_MF_COUNT: read_value = {4'd0, frame_count};
            ADDR_K4_ESL: read_value = {8'd0, k4_label};
            ADDR_BIST_STATUS: read_value = {2'd0, bist_fail, 6'd0, bist_pass, bist_done};
            default: read_value = 16'd0;
        endcase
    end

    logic read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= '0;
        end else begin
            reg_rdata <= read_value;
        end
    end

endmodule
