module tsi_lane (
    input  logic        clk,
    input  logic        chip_rst_n,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic        in_frame_start,
    input  logic        in_row_start,
    input  logic [7:0]  in_byte,
    output logic [1:0]  rows_started,
    output logic [1:0]  rows_completed,
    output logic [1:0]  buffer_row0,
    output logic [1:0]  buffer_row5,
    input  logic        column_valid,
    input  logic [17:0] mapping,
    input  logic [6:0]  column_kq,
    input  logic [1:0]  column_kr,
    input  logic [1:0]  column_tu12,
    input  logic        column_row0,
    input  logic        column_row5,
    input  logic        column_buffer,
    output logic        insert_h4,
    output logic        insert_k4,
    output logic [7:0]  sequence_number,
    output logic [7:0]  payload_byte,
    input  logic        bist_hold,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_check,
    input  logic        bist_expect,
    input  logic        bist_clear,
    output logic [1:0]  bist_fail,
    input  logic        bist_active,
    input  logic        scan_en
);

    logic        write_request;
    logic        write_buffer;
    logic [7:0]  write_address;
    logic [2:0]  write_byte_index;
    logic [7:0]  write_byte;
    logic        read_request;
    logic        read_buffer;
    logic [7:0]  read_address;
    logic [47:0] write_data;
    logic [47:0] write_mask;
    logic [1:0]  write_hit;
    logic [1:0]  read_hit;
    logic [47:0] dout [2];
    logic        arrival_valid;
    logic        arrival_frame_start;
    logic        arrival_row_start;
    logic [7:0]  arrival_byte;
    logic        arrival_column_valid;
    logic [17:0] arrival_mapping;
    logic [6:0]  arrival_kq;
    logic [1:0]  arrival_kr;
    logic [1:0]  arrival_tu12;
    logic        arrival_row0;
    logic        arrival_row5;
    logic        arrival_buffer;

    // arrival stage at the east end of the lane's channel. The fifo byte and
    // the lookup word come from beside the connection memory and go round the
    // macro column, so both take one register here, with their column flags.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_valid <= 1'b0;
            arrival_column_valid <= 1'b0;
        end else begin
            arrival_valid <= in_valid;
            arrival_column_valid <= column_valid;
        end
    end

    always_ff @(posedge clk) begin
        arrival_frame_start <= in_frame_start;
        arrival_row_start <= in_row_start;
        arrival_byte <= in_byte;
        arrival_mapping <= mapping;
        arrival_kq <= column_kq;
        arrival_kr <= column_kr;
        arrival_tu12 <= column_tu12;
        arrival_row0 <= column_row0;
        arrival_row5 <= column_row5;
        arrival_buffer <= column_buffer;
    end

    tsi_write u_write (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (arrival_valid),
        .in_frame_start (arrival_frame_start),
        .in_row_start   (arrival_row_start),
        .in_byte        (arrival_byte),
        .ram_write      (write_request),
        .ram_buffer     (write_buffer),
        .ram_address    (write_address),
        .ram_byte_index (write_byte_index),
        .ram_data       (write_byte),
        .rows_started   (rows_started),
        .rows_completed (rows_completed),
        .buffer_row0    (buffer_row0),
        .buffer_row5    (buffer_row5)
    );

    tsi_read u_read (
        .clk             (clk),
        .rst_n           (rst_n),
        .column_valid    (arrival_column_valid),
        .mapping         (arrival_mapping),
        .column_kq       (arrival_kq),
        .column_kr       (arrival_kr),
        .column_tu12     (arrival_tu12),
        .column_row0     (arrival_row0),
        .column_row5     (arrival_row5),
        .column_buffer   (arrival_buffer),
        .insert_h4       (insert_h4),
        .insert_k4       (insert_k4),
        .sequence_number (sequence_number),
        .ram_read        (read_request),
        .ram_buffer      (read_buffer),
        .ram_address     (read_address),
        .ram_dout0       (dout[0]),
        .ram_dout1       (dout[1]),
        .payload_byte    (payload_byte)
    );

    // byte write into a 48-bit word
    assign write_data = {6{write_byte}};

    for (genvar i = 0; i < 6; i++) begin : g_mask
        assign write_mask[8*i +: 8] = {8{write_byte_index == 3'(i)}};
    end

    // the write side fills one buffer while the read side empties the other
    for (genvar i = 0; i < 2; i++) begin : g_port
        assign write_hit[i] = write_request & (write_buffer == 1'(i));
        assign read_hit[i] = read_request & (read_buffer == 1'(i));

        always_ff @(posedge clk) begin
            assert (!(write_hit[i] && read_hit[i]))
                else $error("tsi_lane: row buffer %0d written and read in one cycle", i);
        end
    end

    sram_256x48 u_ram0 (
        .clk         (clk),
        .chip_rst_n  (chip_rst_n),
        .men         (write_hit[0] | read_hit[0]),
        .wen         (write_hit[0]),
        .ren         (read_hit[0]),
        .addr        (write_hit[0] ? write_address : read_address),
        .din         (write_data),
        .bm          (write_mask),
        .dout        (dout[0]),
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
        .bist_fail   (bist_fail[0]),
        .bist_active (bist_active),
        .scan_en     (scan_en)
    );

    sram_256x48 u_ram1 (
        .clk         (clk),
        .chip_rst_n  (chip_rst_n),
        .men         (write_hit[1] | read_hit[1]),
        .wen         (write_hit[1]),
        .ren         (read_hit[1]),
        .addr        (write_hit[1] ? write_address : read_address),
        .din         (write_data),
        .bm          (write_mask),
        .dout        (dout[1]),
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
        .bist_fail   (bist_fail[1]),
        .bist_active (bist_active),
        .scan_en     (scan_en)
    );

endmodule
