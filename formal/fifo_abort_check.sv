// adc_fifo's read side ignores a pop in a cycle of capture_abort
module fifo_abort_check (
    input logic        clk,
    input logic        rst_n,
    input logic        adc_reset_request,
    input logic        fifo_pop
);

    logic        started = 1'b0;
    logic        adc_reset_seen;
    logic        capture_abort;
    logic        held_past = 1'b0;
    logic [65:0] data_past;
    logic        fifo_valid;
    logic [65:0] fifo_data;
    logic        read_held;
    logic        reset_done;

    // As in dda_core
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_reset_seen <= 1'b0;
            capture_abort <= 1'b0;
        end else begin
            adc_reset_seen <= adc_reset_request;
            capture_abort <= adc_reset_request & ~adc_reset_seen;
        end
    end

    // The write side is cut in the script, so its pointer, its release and
    // the stored words are free
    adc_fifo u_fifo (
        .wr_clk     (clk),
        .wr_rst_n   (rst_n),
        .wr_en      (1'b0),
        .wr_data    (66'd0),
        .rd_clk     (clk),
        .rd_rst_n   (rst_n),
        .adc_reset  (adc_reset_request),
        .scan_en    (1'b0),
        .fifo_valid (fifo_valid),
        .fifo_data  (fifo_data),
        .fifo_pop   (fifo_pop),
        .read_held  (read_held),
        .reset_done (reset_done)
    );

    always_ff @(posedge clk) begin
        started <= 1'b1;
        held_past <= read_held;
        data_past <= fifo_data;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
        if (capture_abort) begin
            assert (read_held);
        end
        if (started && held_past) begin
            assert (u_fifo.rd_bin == 5'd0 && u_fifo.rd_gray == 5'd0 && !fifo_valid);
            assert (fifo_data == data_past);
        end
    end

endmodule
