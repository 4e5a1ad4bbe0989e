// Chip ID on tie cells, one pair a bit, so a metal change can flip a bit
module id_cells #(
    parameter logic [15:0] VALUE = 16'h0000
) (
    output logic [15:0] value
);

    logic [15:0] high;
    logic [15:0] low;

    // Both cells of a pair stay in the netlist. The parameter only picks
    // which output the bit reads, so a metal revision moves one pin.
    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
        sg13g2_tiehi u_high (
            .L_HI (high[bit_index])
        );

        sg13g2_tielo u_low (
            .L_LO (low[bit_index])
        );

        assign value[bit_index] = VALUE[bit_index] ? high[bit_index] : low[bit_index];
    end

endmodule
