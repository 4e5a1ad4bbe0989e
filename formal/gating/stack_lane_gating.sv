// stack_lane against its release-1.0 version, with the clock gates modelled
module stack_lane_gating (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        req_read,
    input  logic        req_add,
    input  logic        req_bank,
    input  logic [9:0]  req_addr,
    input  logic        req_mask_low,
    input  logic        req_mask_high,
    input  logic [63:0] release_sample,
    input  logic [63:0] gated_sample,
    input  logic        clear_valid,
    input  logic        clear_both,
    input  logic        clear_bank,
    input  logic [9:0]  clear_addr
);

    logic [63:0] release_read_data;
    logic [63:0] gated_read_data;
    logic        started = 1'b0;

    stack_lane_release u_release (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .req_read      (req_read),
        .req_add       (req_add),
        .req_bank      (req_bank),
        .req_addr      (req_addr),
        .req_mask_low  (req_mask_low),
        .req_mask_high (req_mask_high),
        .req_sample    (release_sample),
        .clear_valid   (clear_valid),
        .clear_both    (clear_both),
        .clear_bank    (clear_bank),
        .clear_addr    (clear_addr),
        .read_data     (release_read_data)
    );

    stack_lane u_gated (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .req_read      (req_read),
        .req_add       (req_add),
        .req_bank      (req_bank),
        .req_addr      (req_addr),
        .req_mask_low  (req_mask_low),
        .req_mask_high (req_mask_high),
        .req_sample    (gated_sample),
        .clear_valid   (clear_valid),
        .clear_both    (clear_both),
        .clear_bank    (clear_bank),
        .clear_addr    (clear_addr),
        .read_data     (gated_read_data)
    );

    // The sample matters only to an add, so the two copies may see
    // different samples in every other cycle, as detect_stack now gives
    always_comb begin
        if (req_read & req_add) begin
            assume (gated_sample == release_sample);
        end
    end

    // Equal magnitudes give equal squares
    for (genvar half = 0; half < 2; half++) begin : g_square
        logic [31:0] release_magnitudes;
        logic [31:0] gated_magnitudes;
        logic [31:0] release_square;
        logic [31:0] gated_square;

        if (half == 0) begin : g_low
            assign release_magnitudes = {u_release.u_square_low.in_phase_magnitude, u_release.u_square_low.quadrature_magnitude};
            assign gated_magnitudes = {u_gated.u_square_low.in_phase_magnitude, u_gated.u_square_low.quadrature_magnitude};
            assign release_square = u_release.u_square_low.sum;
            assign gated_square = u_gated.u_square_low.sum;
        end else begin : g_high
            assign release_magnitudes = {u_release.u_square_high.in_phase_magnitude, u_release.u_square_high.quadrature_magnitude};
            assign gated_magnitudes = {u_gated.u_square_high.in_phase_magnitude, u_gated.u_square_high.quadrature_magnitude};
            assign release_square = u_release.u_square_high.sum;
            assign gated_square = u_gated.u_square_high.sum;
        end

        always_comb begin
            if (gated_magnitudes == release_magnitudes) begin
                assume (gated_square == release_square);
            end
        end
    end

    // Both copies start equal, since most of their registers have no reset
    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // Registers loaded at every edge in both copies
    logic [13:0] same;

    assign same[0] = u_gated.read_1 == u_release.read_1;
    assign same[1] = u_gated.add_1 == u_release.add_1;
    assign same[2] = u_gated.add_2 == u_release.add_2;
    assign same[3] = u_gated.bank_1 == u_release.bank_1;
    assign same[4] = u_gated.bank_2 == u_release.bank_2;
    assign same[5] = u_gated.select_2 == u_release.select_2;
    assign same[6] = u_gated.write_valid == u_release.write_valid;
    assign same[7] = u_gated.write_both == u_release.write_both;
    assign same[8] = u_gated.write_bank == u_release.write_bank;
    assign same[9] = u_gated.g_bank[0].captured == u_release.g_bank[0].captured;
    assign same[10] = u_gated.g_bank[1].captured == u_release.g_bank[1].captured;

    // Squares, address and masks of an add, at its two stages, and the
    // write registers of a write
    assign same[11] = !u_release.add_1
                    | ((u_gated.addr_1 == u_release.addr_1)
                       & (u_gated.mask_low_1 == u_release.mask_low_1)
                       & (u_gated.mask_high_1 == u_release.mask_high_1)
                       & (u_gated.u_square_low.in_phase_magnitude == u_release.u_square_low.in_phase_magnitude)
                       & (u_gated.u_square_low.quadrature_magnitude == u_release.u_square_low.quadrature_magnitude)
                       & (u_gated.u_square_high.in_phase_magnitude == u_release.u_square_high.in_phase_magnitude)
                       & (u_gated.u_square_high.quadrature_magnitude == u_release.u_square_high.quadrature_magnitude));
    assign same[12] = !u_release.add_2
                    | ((u_gated.addr_2 == u_release.addr_2)
                       & (u_gated.mask_low_2 == u_release.mask_low_2)
                       & (u_gated.mask_high_2 == u_release.mask_high_2)
                       & (u_gated.power_low == u_release.power_low)
                       & (u_gated.power_high == u_release.power_high));
    assign same[13] = !u_release.write_valid
                    | ((u_gated.write_addr == u_release.write_addr)
                       & (u_gated.write_mask_low == u_release.write_mask_low)
                       & (u_gated.write_mask_high == u_release.write_mask_high)
                       & (u_gated.write_data == u_release.write_data));

    always_comb begin
        if (!started) begin
            assume (&same);
        end
        for (int index = 0; index < 14; index++) begin
            assert (same[index]);
        end
    end

    // Macros: both copies read the same data while their pins agree
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic release_enable;
        logic release_write;

        assign release_enable = u_release.g_bank[bank].u_sram.men;
        assign release_write = u_release.g_bank[bank].u_sram.wen;

        always_comb begin
            assume (u_gated.macro_dout[bank] == u_release.macro_dout[bank]);
            assert (u_gated.g_bank[bank].u_sram.men == release_enable);
            assert (u_gated.g_bank[bank].u_sram.wen == release_write);
            assert (u_gated.g_bank[bank].u_sram.ren == u_release.g_bank[bank].u_sram.ren);
            if (release_enable) begin
                assert (u_gated.g_bank[bank].u_sram.addr == u_release.g_bank[bank].u_sram.addr);
            end
            if (release_enable & release_write) begin
                assert (u_gated.g_bank[bank].u_sram.din == u_release.g_bank[bank].u_sram.din);
                assert (u_gated.g_bank[bank].u_sram.bit_mask == u_release.g_bank[bank].u_sram.bit_mask);
            end
        end
    end

    // Outputs
    always_comb begin
        assert (gated_read_data == release_read_data);
    end

endmodule
