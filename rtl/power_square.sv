// Squared magnitude of one complex sample, two pipeline stages
module power_square (
    input  logic        clk,
    input  logic [31:0] sample,
    output logic [31:0] power
);

    logic [15:0] in_phase;
    logic [15:0] quadrature;
    logic [15:0] in_phase_magnitude;
    logic [15:0] quadrature_magnitude;
    logic [31:0] in_phase_diagonal;
    logic [31:0] quadrature_diagonal;
    logic [31:0] in_phase_rows [16];
    logic [31:0] quadrature_rows [16];
    logic [31:0] sum;

    assign in_phase = sample[31:16];
    assign quadrature = sample[15:0];

    // Magnitudes, 32768 included
    always_ff @(posedge clk) begin
        in_phase_magnitude <= in_phase[15] ? 16'd0 - in_phase : in_phase;
        quadrature_magnitude <= quadrature[15] ? 16'd0 - quadrature : quadrature;
    end

    // Each square is the diagonal bits plus one row of cross products per bit,
    // half the partial products of a multiplier, and both squares share one
    // adder tree. Bit i alone weighs 2^(2i), bits i < j together 2^(i+j+1).
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            in_phase_diagonal[2 * i] = in_phase_magnitude[i];
            in_phase_diagonal[2 * i + 1] = 1'b0;
            quadrature_diagonal[2 * i] = quadrature_magnitude[i];
            quadrature_diagonal[2 * i + 1] = 1'b0;
            in_phase_rows[i] = ({16'd0, in_phase_magnitude} >> (i + 1)) << (2 * i + 2);
            quadrature_rows[i] = ({16'd0, quadrature_magnitude} >> (i + 1)) << (2 * i + 2);
            if (!in_phase_magnitude[i]) begin
                in_phase_rows[i] = 32'd0;
            end
            if (!quadrature_magnitude[i]) begin
                quadrature_rows[i] = 32'd0;
            end
        end
        sum = in_phase_diagonal + quadrature_diagonal;
        for (int i = 0; i < 16; i++) begin
            sum = sum + in_phase_rows[i] + quadrature_rows[i];
        end
    end

    // At most 2^31, so 32 bits never carry out
    always_ff @(posedge clk) begin
        power <= sum;
    end

endmodule
