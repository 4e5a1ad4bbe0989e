// Asynchronous FIFO from adc_clk to clk, 16 words of 66 bits. The pointers
// cross in Gray code through two-stage synchronizers, and the read side has
// an output register, so it is first-word-fall-through. An ADC reset clears
// the write side through its own reset, and the read side is held here until
// that reset's release has come back through a synchronizer.
module adc_fifo (
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wr_en,
    input  logic [65:0] wr_data,
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        adc_reset,
    input  logic        scan_en,
    output logic        fifo_valid,
    output logic [65:0] fifo_data,
    input  logic        fifo_pop,
    output logic        read_held,
    output logic        reset_done
);

    logic [65:0] stored [16];
    logic [4:0]  wr_bin;
    logic [4:0]  wr_gray;
    logic [4:0]  wr_gray_sync;
    logic [4:0]  rd_bin;
    logic [4:0]  rd_gray;
    logic [4:0]  rd_gray_sync;
    logic        full;
    logic        push;
    logic        empty;
    logic        load;
    logic [4:0]  wr_bin_next;
    logic [4:0]  rd_bin_next;
    logic        write_released;
    logic        reset_requested;

    // Write side
    assign full = wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]};
    assign push = wr_en & ~full;
    assign wr_bin_next = wr_bin + 5'd1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin <= 5'd0;
            wr_gray <= 5'd0;
        end else if (push) begin
            wr_bin <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    for (genvar word = 0; word < 16; word++) begin : g_word
        logic        word_enable;
        logic        word_clk;
        logic [65:0] word_data;

        assign word_enable = push && wr_bin[3:0] == word;

        clock_gate u_gate (
            .clk         (wr_clk),
            .enable      (word_enable),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word_data <= wr_data;
        end

        assign stored[word] = word_data;
    end

    // Pointer synchronizers
    for (genvar index = 0; index < 5; index++) begin : g_sync
        sync_2ff u_wr_sync (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray[index]),
            .q     (wr_gray_sync[index])
        );

        sync_2ff u_rd_sync (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray[index]),
            .q     (rd_gray_sync[index])
        );
    end

    // Write-side release seen from clk
    sync_2ff u_release_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_rst_n),
        .q     (write_released)
    );

    // Read side
    assign empty = rd_gray == wr_gray_sync;
    assign load = ~read_held & ~empty & (~fifo_valid | fifo_pop);
    assign rd_bin_next = rd_bin + 5'd1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_held <= 1'b1;
            reset_requested <= 1'b0;
            reset_done <= 1'b0;
            rd_bin <= 5'd0;
            rd_gray <= 5'd0;
            fifo_valid <= 1'b0;
        end else begin
            read_held <= adc_reset | ~write_released;
            reset_done <= 1'b0;
            if (adc_reset) begin
                reset_requested <= 1'b1;
            end else if (read_held && write_released && reset_requested) begin
                reset_requested <= 1'b0;
                reset_done <= 1'b1;
            end

            if (read_held) begin
                rd_bin <= 5'd0;
                rd_gray <= 5'd0;
                fifo_valid <= 1'b0;
            end else begin
                if (load) begin
                    rd_bin <= rd_bin_next;
                    rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
                    fifo_valid <= 1'b1;
                end else if (fifo_pop) begin
                    fifo_valid <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge rd_clk) begin
        if (load) begin
            fifo_data <= stored[rd_bin[3:0]];
        end
    end

endmodule
