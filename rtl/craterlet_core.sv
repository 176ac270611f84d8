module craterlet_core #(
    parameter int FIFO_DEPTH = 16
) (
    input  logic       sys_clk,
    input  logic       sys_fp,
    input  logic [7:0] sys_a_data,
    input  logic [7:0] sys_b_data,
    output logic       line_clk,
    output logic       line_fp,
    output logic [7:0] line_a_data,
    output logic [7:0] line_b_data,
    input  logic       core_clk,
    input  logic       rst_n,
    input  logic       spi_sck,
    input  logic       spi_csn,
    input  logic       spi_mosi,
    output logic       spi_miso,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [1:0] scan_in,
    output logic [1:0] scan_out
);

    // clocks
    logic bus_clk;
    logic spi_clk;

    clock_mux u_bus_clk_mux (
        .clk_func    (sys_clk),
        .clk_test    (core_clk),
        .select_test (test_mode),
        .clk_out     (bus_clk)
    );

    clock_mux u_spi_clk_mux (
        .clk_func    (spi_sck),
        .clk_test    (core_clk),
        .select_test (test_mode),
        .clk_out     (spi_clk)
    );

    clock_gate u_line_clk_gate (
        .clk         (sys_clk),
        .enable      (~test_mode),
        .test_enable (1'b0),
        .gated_clk   (line_clk)
    );

    // resets
    logic core_rst_n;
    logic bus_rst_n;
    logic spi_rst_n;
    logic datapath_hold;
    logic datapath_mask;
    logic datapath_rst_n;
    logic core_datapath_rst_n;
    logic bus_datapath_rst_n;

    reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_rst_n)
    );

    reset_sync u_bus_reset_sync (
        .clk         (bus_clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (bus_rst_n)
    );

    // the datapath hold leaves one core flop and reaches both domains at
    // once. test_mode masks it so that scan shift cannot reset the datapath.
    assign datapath_rst_n = rst_n & (~datapath_hold | test_mode);

    reset_sync u_core_datapath_reset_sync (
        .clk         (core_clk),
        .async_rst_n (datapath_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_datapath_rst_n)
    );

    reset_sync u_bus_datapath_reset_sync (
        .clk         (bus_clk),
        .async_rst_n (datapath_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (bus_datapath_rst_n)
    );

    spi_reset u_spi_reset (
        .spi_clk   (spi_clk),
        .rst_n     (rst_n),
        .spi_csn   (spi_csn),
        .test_mode (test_mode),
        .spi_rst_n (spi_rst_n)
    );

    // scan chains are stitched after placement
    assign scan_out = 2'b00;

    // SPI port and registers
    logic        reg_valid;
    logic        reg_write;
    logic [6:0]  reg_addr;
    logic [15:0] reg_wdata;
    logic [15:0] reg_rdata;

    spi_port u_spi_port (
        .spi_clk    (spi_clk),
        .spi_rst_n  (spi_rst_n),
        .hold_rst_n (rst_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .reg_valid  (reg_valid),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata),
        .scan_en    (scan_en)
    );

    // bus side in
    logic        ingress_write;
    logic [17:0] ingress_data;
    logic        ingress_full;
    logic        line_row_start;
    logic        line_frame_start;
    logic        overflow_toggle;
    logic        bus_realign_toggle;

    bus_in u_bus_in (
        .clk              (bus_clk),
        .chip_rst_n       (bus_rst_n),
        .rst_n            (bus_datapath_rst_n),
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
        .DEPTH (FIFO_DEPTH),
        .WIDTH (18)
    ) u_ingress_fifo (
        .wr_clk     (bus_clk),
        .wr_rst_n   (bus_datapath_rst_n),
        .wr_reserve (1'b0),
        .wr_en      (ingress_write),
        .wr_data    (ingress_data),
        .wr_full    (ingress_full),
        .rd_clk     (core_clk),
        .rd_rst_n   (core_datapath_rst_n),
        .rd_en      (~ingress_empty),
        .rd_data    (ingress_head),
        .rd_empty   (ingress_empty),
        .scan_en    (scan_en)
    );

    // BIST broadcast
    logic       bist_start;
    logic       bist_running;
    logic       bist_done;
    logic       bist_pass;
    logic [5:0] bist_fail;
    logic [5:0] bist_fail_status;

    // the collars' fail flags are cleared only when a test starts, so they
    // are shown once a test is done and read as zero before the first one
    assign bist_fail_status = bist_fail & {6{bist_done}};

    logic       bist_hold;
    logic       bist_en;
    logic       bist_men;
    logic       bist_wen;
    logic       bist_ren;
    logic [7:0] bist_addr;
    logic       bist_data;
    logic       bist_check;
    logic       bist_expect;
    logic       bist_clear;
    logic       bist_active;

    mbist_ctrl u_mbist (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .start       (bist_start),
        .running     (bist_running),
        .done        (bist_done),
        .pass        (bist_pass),
        .fail        (bist_fail),
        .bist_hold   (bist_hold),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_active (bist_active),
        .scan_en     (scan_en)
    );

    // connection memory lookup
    logic [1:0]  rows_started_a;
    logic [1:0]  rows_started_b;
    logic [1:0]  rows_completed_a;
    logic [1:0]  rows_completed_b;
    logic [1:0]  buffer_row0_a;
    logic [1:0]  buffer_row0_b;
    logic [1:0]  buffer_row5_a;
    logic [1:0]  buffer_row5_b;
    logic        banks_ready;
    logic        egress_full;
    logic        egress_reserve;
    logic        egress_write;
    logic        egress_frame_start;
    logic        egress_row_start;
    logic        frame_start;
    logic        active_bank;
    logic        lookup_busy;
    logic [1:0]  side_enable;
    logic [1:0]  side_write;
    logic [7:0]  side_address0;
    logic [7:0]  side_address1;
    logic [47:0] side_data;
    logic [1:0]  bank_enable;
    logic [1:0]  bank_write;
    logic [1:0]  bank_read;
    logic [7:0]  bank_address0;
    logic [7:0]  bank_address1;
    logic [47:0] bank_data;
    logic [47:0] bank_dout0;
    logic [47:0] bank_dout1;
    logic        column_valid;
    logic [35:0] mappings;
    logic [6:0]  column_kq;
    logic [1:0]  column_kr;
    logic [1:0]  column_tu12;
    logic        column_row0;
    logic        column_row5;
    logic        column_buffer;

    // test_mode keeps the hold from the datapath, and from the mask with it
    logic lookup_mask;

    assign lookup_mask = datapath_mask & ~test_mode;

    cm_lookup u_lookup (
        .clk                (core_clk),
        .chip_rst_n         (core_rst_n),
        .rst_n              (core_datapath_rst_n),
        .datapath_mask      (lookup_mask),
        .rows_started_a     (rows_started_a),
        .rows_started_b     (rows_started_b),
        .rows_completed_a   (rows_completed_a),
        .rows_completed_b   (rows_completed_b),
        .buffer_row0_a      (buffer_row0_a),
        .buffer_row0_b      (buffer_row0_b),
        .buffer_row5_a      (buffer_row5_a),
        .buffer_row5_b      (buffer_row5_b),
        .banks_ready        (banks_ready),
        .egress_full        (egress_full),
        .egress_reserve     (egress_reserve),
        .egress_write       (egress_write),
        .egress_frame_start (egress_frame_start),
        .egress_row_start   (egress_row_start),
        .frame_start        (frame_start),
        .active_bank        (active_bank),
        .lookup_busy        (lookup_busy),
        .side_enable        (side_enable),
        .side_write         (side_write),
        .side_address0      (side_address0),
        .side_address1      (side_address1),
        .side_data          (side_data),
        .bank_enable        (bank_enable),
        .bank_write         (bank_write),
        .bank_read          (bank_read),
        .bank_address0      (bank_address0),
        .bank_address1      (bank_address1),
        .bank_data          (bank_data),
        .bank_mappings0     ({bank_dout0[47:38], bank_dout0[31:24], bank_dout0[23:14], bank_dout0[7:0]}),
        .bank_mappings1     ({bank_dout1[47:38], bank_dout1[31:24], bank_dout1[23:14], bank_dout1[7:0]}),
        .column_valid       (column_valid),
        .mappings           (mappings),
        .column_kq          (column_kq),
        .column_kr          (column_kr),
        .column_tu12        (column_tu12),
        .column_row0        (column_row0),
        .column_row5        (column_row5),
        .column_buffer      (column_buffer)
    );

    sram_256x48 u_cm_bank0 (
        .clk         (core_clk),
        .chip_rst_n  (core_rst_n),
        .men         (bank_enable[0]),
        .wen         (bank_write[0]),
        .ren         (bank_read[0]),
        .addr        (bank_address0),
        .din         (bank_data),
        .bm          ({48{1'b1}}),
        .dout        (bank_dout0),
        .bist_hold   (bist_hold),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[4]),
        .bist_active (bist_active),
        .scan_en     (scan_en)
    );

    sram_256x48 u_cm_bank1 (
        .clk         (core_clk),
        .chip_rst_n  (core_rst_n),
        .men         (bank_enable[1]),
        .wen         (bank_write[1]),
        .ren         (bank_read[1]),
        .addr        (bank_address1),
        .din         (bank_data),
        .bm          ({48{1'b1}}),
        .dout        (bank_dout1),
        .bist_hold   (bist_hold),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[5]),
        .bist_active (bist_active),
        .scan_en     (scan_en)
    );

    // time slot interchange, one lane each
    logic       insert_h4_a;
    logic       insert_h4_b;
    logic       insert_k4_a;
    logic       insert_k4_b;
    logic [7:0] sequence_number_a;
    logic [7:0] sequence_number_b;
    logic [7:0] payload_a;
    logic [7:0] payload_b;

    tsi_lane u_tsi_a (
        .clk             (core_clk),
        .chip_rst_n      (core_rst_n),
        .rst_n           (core_datapath_rst_n),
        .in_valid        (~ingress_empty),
        .in_frame_start  (ingress_head[17]),
        .in_row_start    (ingress_head[16]),
        .in_byte         (ingress_head[15:8]),
        .rows_started    (rows_started_a),
        .rows_completed  (rows_completed_a),
        .buffer_row0     (buffer_row0_a),
        .buffer_row5     (buffer_row5_a),
        .column_valid    (column_valid),
        .mapping         (mappings[17:0]),
        .column_kq       (column_kq),
        .column_kr       (column_kr),
        .column_tu12     (column_tu12),
        .column_row0     (column_row0),
        .column_row5     (column_row5),
        .column_buffer   (column_buffer),
        .insert_h4       (insert_h4_a),
        .insert_k4       (insert_k4_a),
        .sequence_number (sequence_number_a),
        .payload_byte    (payload_a),
        .bist_hold       (bist_hold),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_data       (bist_data),
        .bist_check      (bist_check),
        .bist_expect     (bist_expect),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail[1:0]),
        .bist_active     (bist_active),
        .scan_en         (scan_en)
    );

    tsi_lane u_tsi_b (
        .clk             (core_clk),
        .chip_rst_n      (core_rst_n),
        .rst_n           (core_datapath_rst_n),
        .in_valid        (~ingress_empty),
        .in_frame_start  (ingress_head[17]),
        .in_row_start    (ingress_head[16]),
        .in_byte         (ingress_head[7:0]),
        .rows_started    (rows_started_b),
        .rows_completed  (rows_completed_b),
        .buffer_row0     (buffer_row0_b),
        .buffer_row5     (buffer_row5_b),
        .column_valid    (column_valid),
        .mapping         (mappings[35:18]),
        .column_kq       (column_kq),
        .column_kr       (column_kr),
        .column_tu12     (column_tu12),
        .column_row0     (column_row0),
        .column_row5     (column_row5),
        .column_buffer   (column_buffer),
        .insert_h4       (insert_h4_b),
        .insert_k4       (insert_k4_b),
        .sequence_number (sequence_number_b),
        .payload_byte    (payload_b),
        .bist_hold       (bist_hold),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_data       (bist_data),
        .bist_check      (bist_check),
        .bist_expect     (bist_expect),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail[3:2]),
        .bist_active     (bist_active),
        .scan_en         (scan_en)
    );

    // multiframe count and overhead insertion
    logic [11:0] frame_count;
    logic        mf_load_pending;
    logic        mf_load_request;
    logic [11:0] mf_load_value;
    logic [7:0]  k4_label;
    logic [7:0]  line_byte_a;
    logic [7:0]  line_byte_b;

    mf_count u_mf_count (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .frame_start  (frame_start),
        .load_request (mf_load_request),
        .load_value   (mf_load_value),
        .count        (frame_count),
        .load_pending (mf_load_pending)
    );

    poh_insert u_poh_a (
        .clk             (core_clk),
        .insert_h4       (insert_h4_a),
        .insert_k4       (insert_k4_a),
        .sequence_number (sequence_number_a),
        .frame_count     (frame_count),
        .k4_label        (k4_label),
        .payload_byte    (payload_a),
        .line_byte       (line_byte_a)
    );

    poh_insert u_poh_b (
        .clk             (core_clk),
        .insert_h4       (insert_h4_b),
        .insert_k4       (insert_k4_b),
        .sequence_number (sequence_number_b),
        .frame_count     (frame_count),
        .k4_label        (k4_label),
        .payload_byte    (payload_b),
        .line_byte       (line_byte_b)
    );

    // bus side out
    logic [17:0] egress_head;
    logic        egress_empty;
    logic        egress_read;
    logic        line_aligned;
    logic        underrun_toggle;
    logic        line_realign_toggle;

    async_fifo #(
        .DEPTH   (FIFO_DEPTH),
        .WIDTH   (18),
        .RESERVE (1'b1)
    ) u_egress_fifo (
        .wr_clk     (core_clk),
        .wr_rst_n   (core_datapath_rst_n),
        .wr_reserve (egress_reserve),
        .wr_en      (egress_write),
        .wr_data    ({egress_frame_start, egress_row_start, line_byte_a, line_byte_b}),
        .wr_full    (egress_full),
        .rd_clk     (bus_clk),
        .rd_rst_n   (bus_datapath_rst_n),
        .rd_en      (egress_read),
        .rd_data    (egress_head),
        .rd_empty   (egress_empty),
        .scan_en    (scan_en)
    );

    line_out u_line_out (
        .clk             (bus_clk),
        .chip_rst_n      (bus_rst_n),
        .rst_n           (bus_datapath_rst_n),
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

    // bus events into the core domain
    logic overflow_synced;
    logic underrun_synced;
    logic bus_realign_synced;
    logic line_realign_synced;
    logic line_aligned_synced;

    sync_2ff u_overflow_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (overflow_toggle),
        .sync_out (overflow_synced)
    );

    sync_2ff u_underrun_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (underrun_toggle),
        .sync_out (underrun_synced)
    );

    sync_2ff u_bus_realign_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (bus_realign_toggle),
        .sync_out (bus_realign_synced)
    );

    sync_2ff u_line_realign_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (line_realign_toggle),
        .sync_out (line_realign_synced)
    );

    sync_2ff u_line_aligned_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (line_aligned),
        .sync_out (line_aligned_synced)
    );

    // commit and registers
    logic        commit_pending;
    logic        copy_running;
    logic [1:0]  last_class;
    logic        commit_request;
    logic        bank_write_request;
    logic        bank_read_request;
    logic        bank_read_active;
    logic [7:0]  bank_address;
    logic [47:0] bank_write_data;
    logic        bank_write_done;
    logic        bank_read_done;
    logic [47:0] bank_read_data;

    commit_ctrl u_commit (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .commit_request     (commit_request),
        .bank_write_request (bank_write_request),
        .bank_read_request  (bank_read_request),
        .bank_read_active   (bank_read_active),
        .bank_address       (bank_address),
        .bank_write_data    (bank_write_data),
        .bank_write_done    (bank_write_done),
        .bank_read_done     (bank_read_done),
        .bank_read_data     (bank_read_data),
        .frame_start        (frame_start),
        .frame_count        (frame_count[6:0]),
        .lookup_busy        (lookup_busy),
        .side_enable        (side_enable),
        .side_write         (side_write),
        .side_address0      (side_address0),
        .side_address1      (side_address1),
        .side_data          (side_data),
        .bank_dout0         (bank_dout0),
        .bank_dout1         (bank_dout1),
        .banks_ready        (banks_ready),
        .commit_pending     (commit_pending),
        .copy_running       (copy_running),
        .active_bank        (active_bank),
        .last_class         (last_class)
    );

    core_regs u_regs (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .reg_valid           (reg_valid),
        .reg_write           (reg_write),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_rdata           (reg_rdata),
        .datapath_hold       (datapath_hold),
        .datapath_mask       (datapath_mask),
        .overflow_toggle     (overflow_synced),
        .underrun_toggle     (underrun_synced),
        .bus_realign_toggle  (bus_realign_synced),
        .line_realign_toggle (line_realign_synced),
        .line_aligned        (line_aligned_synced),
        .banks_ready         (banks_ready),
        .commit_pending      (commit_pending),
        .copy_running        (copy_running),
        .active_bank         (active_bank),
        .last_class          (last_class),
        .commit_request      (commit_request),
        .bank_write_request  (bank_write_request),
        .bank_read_request   (bank_read_request),
        .bank_read_active    (bank_read_active),
        .bank_address        (bank_address),
        .bank_write_data     (bank_write_data),
        .bank_write_done     (bank_write_done),
        .bank_read_done      (bank_read_done),
        .bank_read_data      (bank_read_data),
        .frame_count         (frame_count),
        .mf_load_pending     (mf_load_pending),
        .mf_load_request     (mf_load_request),
        .mf_load_value       (mf_load_value),
        .k4_label            (k4_label),
        .bist_running        (bist_running),
        .bist_done           (bist_done),
        .bist_pass           (bist_pass),
        .bist_fail           (bist_fail_status),
        .bist_start          (bist_start),
        .scan_en             (scan_en)
    );

endmodule
