// Burst tag of the FIFO word, as written by adc_capture and by a variant that
// loads the tag at every valid sample instead of only at even ones
module adc_capture_burst_check (
    input logic adc_clk,
    input logic rst_n,
    input logic scaled_valid,
    input logic scaled_burst,
    input logic fifo_write,
    input logic low_burst
);

    logic started = 1'b0;
    logic variant_burst;

    // Neither tag register has a reset, so the variant starts from the same value
    always_ff @(posedge adc_clk) begin
        started <= 1'b1;
        if (!started) begin
            variant_burst <= low_burst;
        end else if (scaled_valid) begin
            variant_burst <= scaled_burst;
        end
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
        if (started && fifo_write) begin
            assert (variant_burst == low_burst);
        end
    end

endmodule

bind adc_capture adc_capture_burst_check u_burst_check (.*);
