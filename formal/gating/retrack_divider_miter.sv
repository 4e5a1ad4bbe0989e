// Gated divider against its release-1.0 version, from one state and on the same inputs
module retrack_divider_miter (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic        start,
    input logic [31:0] numerator,
    input logic [31:0] denominator
);

    logic       done [2];
    logic [7:0] quotient [2];

    retrack_divider u_gated (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (start),
        .numerator   (numerator),
        .denominator (denominator),
        .done        (done[0]),
        .quotient    (quotient[0])
    );

    retrack_divider_reference u_reference (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .numerator   (numerator),
        .denominator (denominator),
        .done        (done[1]),
        .quotient    (quotient[1])
    );

    logic same_state;

    assign same_state = u_gated.busy == u_reference.busy
                        && u_gated.done == u_reference.done
                        && u_gated.steps == u_reference.steps
                        && u_gated.divisor == u_reference.divisor
                        && u_gated.remainder == u_reference.remainder
                        && u_gated.quotient == u_reference.quotient;

    // Both copies power up alike, until the first clock edge
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (same_state);
        end

        assert (same_state);
        assert (done[0] == done[1] && quotient[0] == quotient[1]);
    end

endmodule
