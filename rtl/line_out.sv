module line_out (
    input  logic        clk,
    input  logic        chip_rst_n,
    input  logic        rst_n,
    input  logic        row_start,
    input  logic        frame_start,
    output logic        fifo_read,
    input  logic [17:0] fifo_data,
    input  logic        fifo_empty,
    output logic        line_fp,
    output logic [7:0]  line_a_data,
    output logic [7:0]  line_b_data,
    output logic        aligned,
    output logic        underrun_toggle,
    output logic        realign_toggle
);

    logic head_frame_start;
    logic head_row_start;
    logic head_matches;
    logic take;
    logic mismatch;
    logic underrun;

    assign head_frame_start = fifo_data[17];
    assign head_row_start = fifo_data[16];
    assign head_matches = (head_frame_start == frame_start) & (head_row_start == row_start);

    // the head must carry frame start exactly at the frame start count, and
    // row start exactly at each row start count
    always_comb begin
        take = 1'b0;
        mismatch = 1'b0;
        underrun = 1'b0;
        if (aligned) begin
            if (fifo_empty) begin
                underrun = 1'b1;
            end else if (head_matches) begin
                take = 1'b1;
            end else begin
                mismatch = 1'b1;
            end
        end else if (frame_start && !fifo_empty) begin
            if (head_frame_start) begin
                take = 1'b1;
            end else begin
                mismatch = 1'b1;
            end
        end
    end

    assign fifo_read = take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned <= 1'b0;
        end else if (mismatch) begin
            aligned <= 1'b0;
        end else if (take) begin
            aligned <= 1'b1;
        end
    end

    // output registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_fp <= 1'b0;
            line_a_data <= '0;
            line_b_data <= '0;
        end else if (take) begin
            line_fp <= head_frame_start;
            line_a_data <= fifo_data[15:8];
            line_b_data <= fifo_data[7:0];
        end else begin
            line_fp <= 1'b0;
            line_a_data <= '0;
            line_b_data <= '0;
        end
    end

    // events are taken into flops of the datapath reset before they reach
    // the toggles, for the reason given in bus_in
    logic underrun_event;
    logic realign_event;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underrun_event <= 1'b0;
            realign_event <= 1'b0;
        end else begin
            underrun_event <= underrun;
            realign_event <= mismatch;
        end
    end

    always_ff @(posedge clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            underrun_toggle <= 1'b0;
            realign_toggle <= 1'b0;
        end else begin
            if (underrun_event) begin
                underrun_toggle <= ~underrun_toggle;
            end
            if (realign_event) begin
                realign_toggle <= ~realign_toggle;
            end
        end
    end

endmodule
