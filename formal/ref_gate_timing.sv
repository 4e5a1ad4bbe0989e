// Reference register behind an inverted-clock gate against the gate as written
module ref_gate_timing (
    input logic        clk,
    input logic        enable_next,
    input logic [15:0] delay_next
);

    logic        enable = 1'b0;
    logic [15:0] burst_delay;
    logic        gated_clk;
    logic        inverted_gated_clk;
    logic [15:0] value;
    logic [15:0] inverted_value;
    logic [1:0]  rises = '0;

    always_ff @(posedge clk) begin
        enable <= enable_next;
        burst_delay <= delay_next;
    end

    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (1'b0),
        .gated_clk   (gated_clk)
    );

    clock_gate u_inverted_gate (
        .clk         (!clk),
        .enable      (enable),
        .test_enable (1'b0),
        .gated_clk   (inverted_gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        value <= burst_delay;
    end

    always_ff @(posedge inverted_gated_clk) begin
        inverted_value <= burst_delay;
    end

    // Settle the latches with the enable low, then start both registers from
    // the same value, as neither has a reset
    always_ff @(posedge clk) begin
        if (rises != 2'd3) begin
            rises <= rises + 2'd1;
        end
    end

    always_comb begin
        if (rises < 2'd2) begin
            assume (!enable_next);
        end
        if (rises == 2'd2) begin
            assume (value == inverted_value);
        end
        if (rises == 2'd3) begin
            if (clk) begin
                assert (inverted_value == value);
            end else begin
                assert (inverted_value == (enable ? burst_delay : value));
            end
        end
    end

endmodule
