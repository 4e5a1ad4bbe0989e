// Eight-step restoring divider for the interpolation fraction in 1/256 gate
module retrack_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [31:0] numerator,
    input  logic [31:0] denominator,
    output logic        done,
    output logic [7:0]  quotient
);

    logic [31:0] remainder;
    logic [31:0] divisor;
    logic [2:0]  steps;
    logic        busy;
    logic [32:0] shifted;
    logic [32:0] reduced;
    logic        fits;
    logic        step_gclk;

    // The numerator never exceeds the denominator, so the remainder stays
    // within 32 bits and equal operands give 255
    assign shifted = {remainder, 1'b0};
    assign reduced = shifted - {1'b0, divisor};
    assign fits = !reduced[32];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            steps <= 3'd0;
        end else begin
            done <= busy & (steps == 3'd7);
            if (start) begin
                busy <= 1'b1;
                steps <= 3'd0;
            end else if (busy) begin
                steps <= steps + 3'd1;
                if (steps == 3'd7) begin
                    busy <= 1'b0;
                end
            end
        end
    end

    // Datapath, clocked on the start and the eight steps
    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (scan_en),
        .gated_clk   (step_gclk)
    );

    always_ff @(posedge step_gclk) begin
        if (start) begin
            divisor <= denominator;
            remainder <= numerator;
            quotient <= 8'd0;
        end else if (busy) begin
            quotient <= {quotient[6:0], fits};
            remainder <= fits ? reduced[31:0] : shifted[31:0];
        end
    end

endmodule
