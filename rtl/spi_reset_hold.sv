// Holds the SPI shift logic after rst_n until spi_cs_n is seen high.
// The latch is transparent while the select is high, so a frame that
// starts after rst_n rises is accepted whole, and a frame cut by rst_n
// stays held until its end.
module spi_reset_hold (
    input  logic rst_n,
    input  logic spi_cs_n,
    output logic run
);

    sg13g2_dlhrq_1 u_latch (
        .D       (1'b1),
        .GATE    (spi_cs_n),
        .RESET_B (rst_n),
        .Q       (run)
    );

endmodule
