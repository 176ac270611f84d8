module spi_port (
    input  logic        spi_clk,
    input  logic        spi_rst_n,
    input  logic        hold_rst_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        reg_valid,
    output logic        reg_write,
    output logic [6:0]  reg_addr,
    output logic [15:0] reg_wdata,
    input  logic [15:0] reg_rdata,
    input  logic        scan_en
);

    logic [5:0]  bit_count;
    logic [21:0] mosi_shift;
    logic        command_read;
    logic        access_ready;
    logic [14:0] read_shift;
    logic        miso_out;
    logic        ready_sync;
    logic        read_request;
    logic        write_request;
    logic        request_toggle;
    logic [6:0]  held_addr;
    logic        held_write;
    logic [15:0] held_data;
    logic [2:0]  ready_shift;
    logic        core_ready;
    logic        request_sync;
    logic        request_last;
    logic        request_seen;
    logic        access_clk;

    // bit counter and shift register
    // bit_count holds the number of the coming rising edge and stops at 32
    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            bit_count <= '0;
        end else if (!bit_count[5]) begin
            bit_count <= bit_count + 6'd1;
        end
    end

    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            mosi_shift <= '0;
        end else begin
            mosi_shift <= {mosi_shift[20:0], spi_mosi};
        end
    end

    // command byte
    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            command_read <= 1'b0;
            access_ready <= 1'b0;
        end else if (bit_count == 6'd7) begin
            command_read <= mosi_shift[6];
            access_ready <= ready_sync;
        end
    end

    sync_2ff u_ready_sync (
        .clk      (spi_clk),
        .rst_n    (spi_rst_n),
        .async_in (core_ready),
        .sync_out (ready_sync)
    );

    // requests
    // a read goes out on edge 7 with the last address bit, a write on edge 23
    // with the last data bit, both taken straight from spi_mosi
    assign read_request = (bit_count == 6'd7) && mosi_shift[6] && ready_sync;
    assign write_request = (bit_count == 6'd23) && !command_read && access_ready;

    // held request, kept through spi_csn rising until the next request
    always_ff @(posedge spi_clk or negedge hold_rst_n) begin
        if (!hold_rst_n) begin
            request_toggle <= 1'b0;
            held_addr <= '0;
            held_write <= 1'b0;
            held_data <= '0;
        end else if (read_request) begin
            request_toggle <= !request_toggle;
            held_addr <= {mosi_shift[5:0], spi_mosi};
            held_write <= 1'b0;
        end else if (write_request) begin
            request_toggle <= !request_toggle;
            held_addr <= mosi_shift[21:15];
            held_write <= 1'b1;
            held_data <= {mosi_shift[14:0], spi_mosi};
        end
    end

    // read data out
    // status bit 0 leaves on edge 14 and data bit 15 on edge 15; every other
    // edge shifts zeros, so a write and the tail of a read return low
    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            miso_out <= 1'b0;
            read_shift <= '0;
        end else if (command_read && (bit_count == 6'd14)) begin
            miso_out <= access_ready;
        end else if (command_read && (bit_count == 6'd15)) begin
            miso_out <= reg_rdata[15] && access_ready;
            read_shift <= reg_rdata[14:0] & {15{access_ready}};
        end else begin
            miso_out <= read_shift[14];
            read_shift <= {read_shift[13:0], 1'b0};
        end
    end

    assign spi_miso = miso_out;

    // core side
    // the toggle may already be high when the core leaves reset alone, so
    // requests are neither offered nor taken until the synchronizer has
    // caught up with it
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ready_shift <= '0;
        end else begin
            ready_shift <= {ready_shift[1:0], 1'b1};
        end
    end

    assign core_ready = ready_shift[2];

    sync_2ff u_request_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (request_toggle),
        .sync_out (request_sync)
    );

    assign request_seen = core_ready & (request_sync ^ request_last);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_last <= 1'b0;
            reg_valid <= 1'b0;
        end else begin
            request_last <= request_sync;
            reg_valid <= request_seen;
        end
    end

    // the held registers have settled long before the toggle is seen. The
    // request is taken into the core domain on the edge that raises
    // reg_valid, so that the register file's clock gate enables start from
    // core flops only.
    clock_gate u_access_gate (
        .clk         (core_clk),
        .enable      (request_seen),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reg_addr <= '0;
            reg_write <= 1'b0;
            reg_wdata <= '0;
        end else begin
            reg_addr <= held_addr;
            reg_write <= held_write;
            reg_wdata <= held_data;
        end
    end

endmodule
