module cm_lookup (
    input  logic        clk,
    input  logic        chip_rst_n,
    input  logic        rst_n,
    input  logic        datapath_mask,
    input  logic [1:0]  rows_started_a,
    input  logic [1:0]  rows_started_b,
    input  logic [1:0]  rows_completed_a,
    input  logic [1:0]  rows_completed_b,
    input  logic [1:0]  buffer_row0_a,
    input  logic [1:0]  buffer_row0_b,
    input  logic [1:0]  buffer_row5_a,
    input  logic [1:0]  buffer_row5_b,
    input  logic        banks_ready,
    input  logic        egress_full,
    output logic        egress_reserve,
    output logic        egress_write,
    output logic        egress_frame_start,
    output logic        egress_row_start,
    output logic        frame_start,
    input  logic        active_bank,
    output logic        lookup_busy,
    input  logic [1:0]  side_enable,
    input  logic [1:0]  side_write,
    input  logic [7:0]  side_address0,
    input  logic [7:0]  side_address1,
    input  logic [47:0] side_data,
    output logic [1:0]  bank_enable,
    output logic [1:0]  bank_write,
    output logic [1:0]  bank_read,
    output logic [7:0]  bank_address0,
    output logic [7:0]  bank_address1,
    output logic [47:0] bank_data,
    input  logic [35:0] bank_mappings0,
    input  logic [35:0] bank_mappings1,
    output logic        column_valid,
    output logic [35:0] mappings,
    output logic [6:0]  column_kq,
    output logic [1:0]  column_kr,
    output logic [1:0]  column_tu12,
    output logic        column_row0,
    output logic        column_row5,
    output logic        column_buffer
);

    // the egress fifo is written this many edges after a column is issued
    localparam int EGRESS_STAGE = 11;

    // line column walker, with column c = 4k + a and k = 3kq + kr. In the
    // TU-12 columns (kq >= 6) g, m and tu12 count the TUG-2, the TU-12 and
    // the TU-12 column.
    logic       in_row;
    logic [1:0] row_count;
    logic       row0;
    logic       row5;
    logic [1:0] a;
    logic [1:0] kr;
    logic [6:0] kq;
    logic [2:0] g;
    logic [1:0] m;
    logic [1:0] tu12;
    logic       row_started;
    logic       row_completed;
    logic       overhead;
    logic       issue;
    logic       begin_row;
    logic       last_column;
    logic [5:0] slot_in_au;
    logic       frame_begin;

    assign row_started = (rows_started_a != row_count) & (rows_started_b != row_count);
    assign row_completed = (rows_completed_a != row_count) & (rows_completed_b != row_count);
    assign overhead = (kq < 7'd3);
    assign begin_row = ~in_row & row_started;
    assign last_column = (kq == 7'd89) & (kr == 2'd2) & (a == 2'd3);

    // payload columns wait until the whole row is stored and the banks hold
    // a table
    assign issue = in_row & ~egress_full & (overhead | (row_completed & banks_ready));
    assign egress_reserve = issue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_row <= 1'b0;
            row_count <= '0;
            row0 <= 1'b0;
            row5 <= 1'b0;
            frame_begin <= 1'b0;
            a <= '0;
            kr <= '0;
            kq <= '0;
            g <= '0;
            m <= '0;
            tu12 <= '0;
        end else begin
            assert (rows_started_a == rows_started_b && rows_completed_a == rows_completed_b
                    && buffer_row0_a == buffer_row0_b && buffer_row5_a == buffer_row5_b)
                else $error("cm_lookup: lanes out of step");

            frame_begin <= begin_row & buffer_row0_a[row_count[0]];

            if (begin_row) begin
                in_row <= 1'b1;
                row0 <= buffer_row0_a[row_count[0]];
                row5 <= buffer_row5_a[row_count[0]];
                a <= '0;
                kr <= '0;
                kq <= '0;
                g <= '0;
                m <= '0;
                tu12 <= '0;
            end else if (issue) begin
                a <= a + 1'b1;
                if (a == 2'd3) begin
                    if (kr == 2'd2) begin
                        kr <= '0;
                        kq <= kq + 1'b1;
                        if (kq >= 7'd6) begin
                            if (g == 3'd6) begin
                                g <= '0;
                                if (m == 2'd2) begin
                                    m <= '0;
                                    tu12 <= tu12 + 1'b1;
                                end else begin
                                    m <= m + 1'b1;
                                end
                            end else begin
                                g <= g + 1'b1;
                            end
                        end
                    end else begin
                        kr <= kr + 1'b1;
                    end
                end
                if (last_column) begin
                    in_row <= 1'b0;
                    row_count <= row_count + 1'b1;
                end
            end
        end
    end

    // slot within the AU-4, 21t + 3g + m for a TU-12 column, 21t for TUG-3
    // columns 0 and 1, and zero for the VC-4 overhead and fixed stuff
    always_comb begin
        slot_in_au = '0;
        if (kq >= 7'd4) begin
            slot_in_au = 6'd21 * {4'd0, kr};
        end
        if (kq >= 7'd6) begin
            slot_in_au = slot_in_au + 6'd3 * {3'd0, g} + {4'd0, m};
        end
    end

    // issued column
    logic       valid1;
    logic       lookup1;
    logic [1:0] a1;
    logic [5:0] slot_in_au1;
    logic       row_start1;
    logic       frame_start1;
    logic [13:0] info1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            lookup1 <= 1'b0;
        end else begin
            valid1 <= issue;
            lookup1 <= issue & ~overhead;
        end
    end

    always_ff @(posedge clk) begin
        a1 <= a;
        slot_in_au1 <= slot_in_au;
        row_start1 <= (kq == 7'd0) & (kr == 2'd0) & (a == 2'd0);
        frame_start1 <= (kq == 7'd0) & (kr == 2'd0) & (a == 2'd0) & row0;
        info1 <= {kq, kr, tu12, row0, row5, row_count[0]};
    end

    // outputs into registers of the chip reset
    // the datapath reset's clear reaches lookup1 and frame_begin up to a core
    // cycle after the edge that asserts it, so the commit controller, the
    // bank controls and the multiframe count see them through the mask,
    // which rises on that edge. Each mask is a kit cell of its own, so that
    // synthesis cannot fold it into the logic behind it and timing with the
    // mask held at 1 sees every path from those flops cut there.
    logic lookup_live;

    sg13g2_nor2b_1 u_lookup_mask (
        .Y   (lookup_live),
        .A   (datapath_mask),
        .B_N (lookup1)
    );

    sg13g2_nor2b_1 u_frame_mask (
        .Y   (frame_start),
        .A   (datapath_mask),
        .B_N (frame_begin)
    );

    // connection memory ports, lookups first
    logic [7:0] lookup_slot;
    logic [1:0] lookup_on;

    assign lookup_busy = lookup_live;
    assign lookup_slot = 8'd63 * {6'd0, a1} + {2'd0, slot_in_au1};
    assign lookup_on[0] = lookup_live & ~active_bank;
    assign lookup_on[1] = lookup_live & active_bank;

    always_ff @(posedge clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            bank_enable <= '0;
            bank_write <= '0;
            bank_read <= '0;
        end else begin
            assert (!(lookup_on[0] && side_enable[0]) && !(lookup_on[1] && side_enable[1]))
                else $error("cm_lookup: side access on the bank being looked up");
            bank_enable <= lookup_on | side_enable;
            bank_write <= ~lookup_on & side_enable & side_write;
            bank_read <= lookup_on | (side_enable & ~side_write);
        end
    end

    always_ff @(posedge clk) begin
        bank_address0 <= lookup_on[0] ? lookup_slot : side_address0;
        bank_address1 <= lookup_on[1] ? lookup_slot : side_address1;
        bank_data <= side_data;
    end

    // word register, fanned out to both lanes
    logic [4:2]  bank_used;
    logic [13:0] info [2:5];

    always_ff @(posedge clk) begin
        bank_used[2] <= active_bank;
        bank_used[3] <= bank_used[2];
        bank_used[4] <= bank_used[3];
        mappings <= bank_used[4] ? bank_mappings1 : bank_mappings0;
    end

    always_ff @(posedge clk) begin
        info[2] <= info1;
        for (int i = 3; i <= 5; i++) begin
            info[i] <= info[i-1];
        end
    end

    assign {column_kq, column_kr, column_tu12, column_row0, column_row5, column_buffer} = info[5];

    // column flags to the egress fifo
    logic [EGRESS_STAGE:2] valid_pipe;
    logic [EGRESS_STAGE:2] row_start_pipe;
    logic [EGRESS_STAGE:2] frame_start_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[EGRESS_STAGE-1:2], valid1};
        end
    end

    always_ff @(posedge clk) begin
        row_start_pipe <= {row_start_pipe[EGRESS_STAGE-1:2], row_start1};
        frame_start_pipe <= {frame_start_pipe[EGRESS_STAGE-1:2], frame_start1};
    end

    assign column_valid = valid_pipe[5];
    assign egress_write = valid_pipe[EGRESS_STAGE];
    assign egress_row_start = row_start_pipe[EGRESS_STAGE];
    assign egress_frame_start = frame_start_pipe[EGRESS_STAGE];

endmodule
