// Reset synchronizer: asynchronous assertion, synchronous release
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic meta;
    logic released;

    sg13g2_dfrbpq_1 u_stage1 (
        .CLK     (clk),
        .RESET_B (rst_n_in),
        .D       (1'b1),
        .Q       (meta)
    );

    sg13g2_dfrbpq_1 u_stage2 (
        .CLK     (clk),
        .RESET_B (rst_n_in),
        .D       (meta),
        .Q       (released)
    );

    // Scan controls the reset directly from the pin in test mode
    sg13g2_mux2_1 u_bypass (
        .A0 (released),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
