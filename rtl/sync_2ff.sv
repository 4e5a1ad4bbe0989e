// Two-stage synchronizer
module sync_2ff (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic meta;

    sg13g2_dfrbpq_1 u_stage1 (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (d),
        .Q       (meta)
    );

    sg13g2_dfrbpq_1 u_stage2 (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (meta),
        .Q       (q)
    );

endmodule
