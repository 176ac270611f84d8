module async_fifo #(
    parameter int DEPTH = 16,
    parameter int WIDTH = 18,
    parameter bit RESERVE = 1'b0
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_reserve,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,
    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_en,
    output logic [WIDTH-1:0] rd_data,
    output logic             rd_empty,
    input  logic             scan_en
);

    localparam int ABITS = $clog2(DEPTH);
    localparam int PBITS = ABITS + 1;

    if (DEPTH != (1 << ABITS)) begin : g_depth_check
        $error("async_fifo: DEPTH must be a power of two");
    end

    logic [WIDTH-1:0] stored [DEPTH];

    logic [PBITS-1:0] wr_binary;
    logic [PBITS-1:0] wr_gray;
    logic [PBITS-1:0] claim_gray;
    logic [PBITS-1:0] rd_binary;
    logic [PBITS-1:0] rd_gray;
    logic [PBITS-1:0] rd_gray_synced;
    logic [PBITS-1:0] wr_gray_synced;
    logic             wr_running;
    logic             rd_running;
    logic             rd_alive;
    logic             wr_alive;
    logic             write;
    logic             read;

    // write side
    assign write = wr_en & (RESERVE | ~wr_full);

    // storage words, each behind its own clock gate, which is the word's only
    // load control. The block is named memory so that the flop names still
    // begin with memory[i] after synthesis.
    for (genvar i = 0; i < DEPTH; i++) begin : memory
        logic             word_write;
        logic             word_clk;
        logic [WIDTH-1:0] word;

        assign word_write = write & (wr_binary[ABITS-1:0] == ABITS'(i));

        clock_gate u_gate (
            .clk         (wr_clk),
            .enable      (word_write),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word <= wr_data;
        end

        assign stored[i] = word;
    end

    // each side reports that it is out of reset from a flop of its own, so
    // the crossing leaves a single load and not the reset tree.
    // Synthesis merges these flags with the other FIFO's flags of the same
    // clock and reset, and keep makes it retain the egress FIFO's copies,
    // which the sign-off crossing list names.
    (* keep = RESERVE *)
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_running <= 1'b0;
        end else begin
            wr_running <= 1'b1;
        end
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= '0;
            wr_gray <= '0;
        end else if (write) begin
            wr_binary <= wr_binary + 1'b1;
            wr_gray <= (wr_binary + 1'b1) ^ ((wr_binary + 1'b1) >> 1);
        end
    end

    // with RESERVE the writer claims an entry when it starts the work that
    // fills it, and full counts the claims
    if (RESERVE) begin : g_reserve
        logic [PBITS-1:0] claim_binary;

        always_ff @(posedge wr_clk or negedge wr_rst_n) begin
            if (!wr_rst_n) begin
                claim_binary <= '0;
                claim_gray <= '0;
            end else begin
                assert (!wr_reserve || !wr_full)
                    else $error("async_fifo: entry claimed while full");
                assert (!wr_en || wr_binary != claim_binary)
                    else $error("async_fifo: write without a claimed entry");
                if (wr_reserve) begin
                    claim_binary <= claim_binary + 1'b1;
                    claim_gray <= (claim_binary + 1'b1) ^ ((claim_binary + 1'b1) >> 1);
                end
            end
        end
    end else begin : g_no_reserve
        assign claim_gray = wr_gray;

        always_ff @(posedge wr_clk) begin
            assert (!wr_reserve)
                else $error("async_fifo: claim on a fifo built without RESERVE");
        end
    end

    for (genvar i = 0; i < PBITS; i++) begin : g_rd_pointer_sync
        sync_2ff u_sync (
            .clk      (wr_clk),
            .rst_n    (wr_rst_n),
            .async_in (rd_gray[i]),
            .sync_out (rd_gray_synced[i])
        );
    end

    sync_2ff u_rd_alive_sync (
        .clk      (wr_clk),
        .rst_n    (wr_rst_n),
        .async_in (rd_running),
        .sync_out (rd_alive)
    );

    assign wr_full = ~rd_alive
                   | (claim_gray == {~rd_gray_synced[PBITS-1:PBITS-2], rd_gray_synced[PBITS-3:0]});

    // read side
    assign read = rd_en & ~rd_empty;
    assign rd_data = stored[rd_binary[ABITS-1:0]];

    (* keep = RESERVE *)
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_running <= 1'b0;
        end else begin
            rd_running <= 1'b1;
        end
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= '0;
            rd_gray <= '0;
        end else if (read) begin
            rd_binary <= rd_binary + 1'b1;
            rd_gray <= (rd_binary + 1'b1) ^ ((rd_binary + 1'b1) >> 1);
        end
    end

    for (genvar i = 0; i < PBITS; i++) begin : g_wr_pointer_sync
        sync_2ff u_sync (
            .clk      (rd_clk),
            .rst_n    (rd_rst_n),
            .async_in (wr_gray[i]),
            .sync_out (wr_gray_synced[i])
        );
    end

    sync_2ff u_wr_alive_sync (
        .clk      (rd_clk),
        .rst_n    (rd_rst_n),
        .async_in (wr_running),
        .sync_out (wr_alive)
    );

    assign rd_empty = ~wr_alive | (rd_gray == wr_gray_synced);

endmodule
