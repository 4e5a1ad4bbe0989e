// Waveform port: serializes 32-bit words most significant byte first, one byte per wf_clk period
module wf_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        fwd_phase,
    input  logic        word_valid,
    input  logic [31:0] word_data,
    input  logic        word_last,
    output logic        word_ready,
    output logic [7:0]  wf_data,
    output logic        wf_valid,
    output logic        waveform_done
);

    logic [23:0] rest;
    logic [1:0]  remaining;
    logic        last;
    logic        gap;
    logic        rest_gclk;

    assign word_ready = fwd_phase & !gap & (remaining == 2'd0);

    // Launch only at the clk edge where wf_clk rises
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wf_data <= 8'd0;
            wf_valid <= 1'b0;
            remaining <= 2'd0;
            last <= 1'b0;
            gap <= 1'b0;
            waveform_done <= 1'b0;
        end else begin
            waveform_done <= 1'b0;
            if (fwd_phase) begin
                if (remaining != 2'd0) begin
                    wf_valid <= 1'b1;
                    wf_data <= rest[23:16];
                    remaining <= remaining - 2'd1;
                    gap <= last & (remaining == 2'd1);
                end else if (gap) begin
                    wf_valid <= 1'b0;
                    wf_data <= 8'd0;
                    gap <= 1'b0;
                    waveform_done <= 1'b1;
                end else if (word_valid) begin
                    wf_valid <= 1'b1;
                    wf_data <= word_data[31:24];
                    remaining <= 2'd3;
                    last <= word_last;
                end else begin
                    wf_valid <= 1'b0;
                    wf_data <= 8'd0;
                end
            end
        end
    end

    // Low bytes of the word, clocked only while a word loads or shifts
    clock_gate u_rest_gate (
        .clk         (clk),
        .enable      (fwd_phase & ((remaining != 2'd0) | (!gap & word_valid))),
        .test_enable (scan_en),
        .gated_clk   (rest_gclk)
    );

    always_ff @(posedge rest_gclk or negedge rst_n) begin
        if (!rst_n) begin
            rest <= 24'd0;
        end else if (fwd_phase) begin
            if (remaining != 2'd0) begin
                rest <= {rest[15:0], 8'd0};
            end else if (!gap && word_valid) begin
                rest <= word_data[23:0];
            end
        end
    end

endmodule
