// Every power that power_square registers is at most 2^31
module power_square_limit (
    input logic        clk,
    input logic [31:0] sample
);

    logic [31:0] power;
    logic [1:0]  edges = '0;

    power_square u_square (
        .clk    (clk),
        .sample (sample),
        .power  (power)
    );

    // Both pipeline stages have loaded after two edges
    always_ff @(posedge clk) begin
        if (edges != 2'd2) begin
            edges <= edges + 2'd1;
        end
    end

    always_comb begin
        if (edges == 2'd2) begin
            assert (power <= 32'h8000_0000);
        end
    end

endmodule
