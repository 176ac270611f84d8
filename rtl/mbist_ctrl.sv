module mbist_ctrl (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    output logic       running,
    output logic       done,
    output logic       pass,
    input  logic [5:0] fail,
    output logic       bist_hold,
    output logic       bist_en,
    output logic       bist_men,
    output logic       bist_wen,
    output logic       bist_ren,
    output logic [7:0] bist_addr,
    output logic       bist_data,
    output logic       bist_check,
    output logic       bist_expect,
    output logic       bist_clear,
    output logic       bist_active,
    input  logic       scan_en
);

    typedef enum logic [3:0] {
        IDLE,
        SETTLE,
        HOLD,
        ENABLE,
        MARCH,
        QUIET,
        DISABLE,
        RELEASE,
        DRAIN
    } state_t;

    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    state_t      state;
    state_t      next_state;
    logic [3:0]  settle_count;
    logic [2:0]  element;
    logic [2:0]  next_element;
    logic        second_op;
    logic        next_second_op;
    logic [7:0]  next_addr;
    logic        two_ops;
    logic        descending;
    logic        last_addr;
    logic        next_background;
    logic        next_write;
    logic        next_read;
    logic        next_data;
    logic        read_stage;
    logic        expect_stage;
    logic        running_last;
    logic        sequencer_clk;

    // running and its delayed copy stay on the free clock, because the
    // sequencer's gate enable is made from them. The gate opens on the start
    // request, while running and for one cycle after the end.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            running_last <= 1'b0;
        end else begin
            running <= (next_state != IDLE);
            running_last <= running;
        end
    end

    assign bist_active = start | running | running_last;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (bist_active),
        .test_enable (scan_en),
        .gated_clk   (sequencer_clk)
    );

    // march c- elements
    // 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
    assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign last_addr = descending ? (bist_addr == 8'd0) : (bist_addr == 8'd255);

    always_comb begin
        next_state = state;
        next_element = element;
        next_second_op = second_op;
        next_addr = bist_addr;

        case (state)
            IDLE: begin
                if (start) begin
                    next_state = SETTLE;
                    next_element = 3'd0;
                    next_second_op = 1'b0;
                    next_addr = 8'd0;
                end
            end
            SETTLE: begin
                if (settle_count == 4'd15) begin
                    next_state = HOLD;
                end
            end
            HOLD: begin
                next_state = ENABLE;
            end
            ENABLE: begin
                next_state = MARCH;
            end
            MARCH: begin
                if (two_ops && !second_op) begin
                    next_second_op = 1'b1;
                end else begin
                    next_second_op = 1'b0;
                    if (!last_addr) begin
                        next_addr = descending ? (bist_addr - 8'd1) : (bist_addr + 8'd1);
                    end else if (element == LAST_ELEMENT) begin
                        next_state = QUIET;
                    end else begin
                        next_element = element + 3'd1;
                        next_addr = ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
                    end
                end
            end
            QUIET: begin
                next_state = DISABLE;
            end
            DISABLE: begin
                next_state = RELEASE;
            end
            RELEASE: begin
                next_state = DRAIN;
            end
            default: begin
                next_state = IDLE;
            end
        endcase
    end

    // operation of the next cycle
    // a read drives bist_data with the value it expects, so the check
    // pipeline below only has to delay bist_data
    assign next_background = (next_element == 3'd2) || (next_element == 3'd4);
    assign next_write = (next_state == MARCH) && ((next_element == 3'd0) || next_second_op);
    assign next_read = (next_state == MARCH) && (next_element != 3'd0) && !next_second_op;
    assign next_data = next_background ^ next_second_op;

    always_ff @(posedge sequencer_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            element <= 3'd0;
            second_op <= 1'b0;
            bist_addr <= 8'd0;
        end else begin
            state <= next_state;
            element <= next_element;
            second_op <= next_second_op;
            bist_addr <= next_addr;
        end
    end

    always_ff @(posedge sequencer_clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= 4'd0;
        end else if (state == SETTLE) begin
            settle_count <= settle_count + 4'd1;
        end else begin
            settle_count <= 4'd0;
        end
    end

    // broadcast controls
    always_ff @(posedge sequencer_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_clear <= 1'b0;
            bist_hold <= 1'b0;
            bist_en <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_data <= 1'b0;
        end else begin
            bist_clear <= (state == IDLE) && start;
            bist_hold <= (next_state != IDLE) && (next_state != SETTLE) && (next_state != DRAIN);
            bist_en <= (next_state == ENABLE) || (next_state == MARCH) || (next_state == QUIET);
            bist_men <= (next_state == MARCH);
            bist_wen <= next_write;
            bist_ren <= next_read;
            bist_data <= next_data;
        end
    end

    // compare two cycles after the read
    // the wrapper registers A_DOUT once, so a read in cycle n is compared at
    // the end of cycle n + 2
    always_ff @(posedge sequencer_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage <= 1'b0;
            expect_stage <= 1'b0;
            bist_check <= 1'b0;
            bist_expect <= 1'b0;
        end else begin
            read_stage <= bist_men && bist_ren;
            expect_stage <= bist_data;
            bist_check <= read_stage;
            bist_expect <= expect_stage;
        end
    end

    // result
    always_ff @(posedge sequencer_clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            pass <= 1'b0;
        end else if ((state == IDLE) && start) begin
            done <= 1'b0;
            pass <= 1'b0;
        end else if (state == DRAIN) begin
            done <= 1'b1;
            pass <= (fail == 6'd0);
        end
    end

endmodule
