// SPI slave, mode 0, MSB first, in bytes. The shift logic is reset by
// spi_cs_n high, so a frame always starts at bit 0, and it stays held after
// rst_n until the select has been seen high. Each received byte is held with
// a first-byte flag and announced by a toggle that only rst_n resets, and for
// a read, byte 2 loads the word from clk once its ready toggle has been seen.
module spi_slave (
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    input  logic        rst_n,
    input  logic        test_mode,
    output logic        spi_miso,
    output logic [7:0]  rx_byte,
    output logic        rx_first,
    output logic        rx_toggle,
    input  logic [15:0] tx_word,
    input  logic        tx_ready_toggle
);

    logic        run;
    logic        shift_rst_n;
    logic [2:0]  bit_count;
    logic [1:0]  byte_count;
    logic [6:0]  shift_in;
    logic        ready_sync;
    logic        ready_mark;
    logic [15:0] shift_out;

    spi_reset_hold u_reset_hold (
        .rst_n    (rst_n),
        .spi_cs_n (spi_cs_n),
        .run      (run)
    );

    // Only rst_n resets the shift logic in test mode
    assign shift_rst_n = test_mode ? rst_n : (run & ~spi_cs_n);

    // Receive shift logic
    always_ff @(posedge spi_sclk or negedge shift_rst_n) begin
        if (!shift_rst_n) begin
            bit_count <= 3'd0;
            byte_count <= 2'd0;
            shift_in <= 7'd0;
        end else begin
            bit_count <= bit_count + 3'd1;
            shift_in <= {shift_in[5:0], spi_mosi};
            if (bit_count == 3'd7 && byte_count != 2'd3) begin
                byte_count <= byte_count + 2'd1;
            end
        end
    end

    // Held byte and word-done toggle
    always_ff @(posedge spi_sclk) begin
        if (bit_count == 3'd7) begin
            rx_byte <= {shift_in, spi_mosi};
        end
    end

    always_ff @(posedge spi_sclk or negedge rst_n) begin
        if (!rst_n) begin
            rx_first <= 1'b0;
            rx_toggle <= 1'b0;
            ready_mark <= 1'b0;
        end else if (bit_count == 3'd7) begin
            rx_first <= byte_count == 2'd0;
            rx_toggle <= ~rx_toggle;
            if (byte_count == 2'd0) begin
                ready_mark <= ready_sync;
            end
        end
    end

    // Read word from clk
    // ready_mark keeps the ready level seen at the command byte, so a change
    // since then means that this frame's snapshot has arrived.
    sync_2ff u_ready_sync (
        .clk   (spi_sclk),
        .rst_n (rst_n),
        .d     (tx_ready_toggle),
        .q     (ready_sync)
    );

    // The falling edge after bit 15 starts byte 2, the first data byte of a
    // read frame.
    always_ff @(negedge spi_sclk or negedge shift_rst_n) begin
        if (!shift_rst_n) begin
            shift_out <= 16'd0;
        end else if (byte_count == 2'd2 && bit_count == 3'd0) begin
            shift_out <= (ready_sync != ready_mark) ? tx_word : 16'd0;
        end else begin
            shift_out <= {shift_out[14:0], 1'b0};
        end
    end

    // The push-pull pad never releases MISO, so it is gated low while the
    // select is high. The select's reset of shift_out alone would not do,
    // because test mode ignores it.
    assign spi_miso = shift_out[15] & ~spi_cs_n;

endmodule
