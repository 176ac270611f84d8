module bus_in (
    input  logic        clk,
    input  logic        chip_rst_n,
    input  logic        rst_n,
    input  logic        sys_fp,
    input  logic [7:0]  sys_a_data,
    input  logic [7:0]  sys_b_data,
    output logic        fifo_write,
    output logic [17:0] fifo_data,
    input  logic        fifo_full,
    output logic        line_row_start,
    output logic        line_frame_start,
    output logic        overflow_toggle,
    output logic        realign_toggle
);

    // line_out loads its output registers 1,095 edges after the pad register
    // takes the same byte, which is 1,096 cycles from pin to pin. The pulses
    // are registered one edge before that load and decoded from the position
    // of the byte taken three edges before it, column 1,092 - 1,080 of the
    // next row.
    localparam int LINE_START_COLUMN = 12;

    logic        fp_q;
    logic [7:0]  a_q;
    logic [7:0]  b_q;
    logic        locked;
    logic [10:0] column;
    logic [3:0]  row;
    logic        last_column;
    logic        frame_end;
    logic        start;
    logic        displaced;
    logic        accept;
    logic        row_start;
    logic        frame_start;

    // pad registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fp_q <= 1'b0;
        end else begin
            fp_q <= sys_fp;
        end
    end

    always_ff @(posedge clk) begin
        a_q <= sys_a_data;
        b_q <= sys_b_data;
    end

    // frame position of the previous byte, kept by flywheel
    assign last_column = (column == 11'd1079);
    assign frame_end = last_column & (row == 4'd8);
    assign start = ~locked & fp_q & ~fifo_full;
    assign displaced = locked & fp_q & ~frame_end;
    assign accept = start | (locked & ~displaced);
    assign row_start = start | (locked & last_column);
    assign frame_start = start | (locked & frame_end);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
            column <= '0;
            row <= '0;
        end else begin
            if (displaced) begin
                locked <= 1'b0;
            end else if (start) begin
                locked <= 1'b1;
            end

            if (row_start) begin
                column <= '0;
            end else begin
                column <= column + 1'b1;
            end

            if (frame_start) begin
                row <= '0;
            end else if (row_start) begin
                row <= row + 1'b1;
            end
        end
    end

    // ingress fifo write, dropped when full
    assign fifo_write = accept;
    assign fifo_data = {frame_start, row_start, a_q, b_q};

    // line frame timing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_row_start <= 1'b0;
            line_frame_start <= 1'b0;
        end else begin
            line_row_start <= locked & (column == 11'(LINE_START_COLUMN));
            line_frame_start <= locked & (column == 11'(LINE_START_COLUMN)) & (row == 4'd1);
        end
    end

    // events are taken into flops of the datapath reset, and the toggles,
    // which survive the datapath reset that an event causes, change only on
    // those flops. The datapath reset asserts at any phase of clk and reaches
    // its flops and the FIFO's synchronizers one after another, so a term of
    // them can be high for that skew; the event flops are cleared within it,
    // long before the next edge, and a toggle never samples such a term.
    logic overflow_event;
    logic realign_event;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_event <= 1'b0;
            realign_event <= 1'b0;
        end else begin
            overflow_event <= accept & fifo_full;
            realign_event <= displaced;
        end
    end

    always_ff @(posedge clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            overflow_toggle <= 1'b0;
            realign_toggle <= 1'b0;
        end else begin
            if (overflow_event) begin
                overflow_toggle <= ~overflow_toggle;
            end
            if (realign_event) begin
                realign_toggle <= ~realign_toggle;
            end
        end
    end

endmodule
