// Twiddle terms c, c - s and c + s of a 16-bit phase for both lanes, five cycles from phase to output
module twiddle_gen (
    input  logic        clk,
    input  logic [15:0] phase,
    input  logic        rotate,
    output logic [15:0] lane0_cosine,
    output logic [16:0] lane0_difference,
    output logic [16:0] lane0_total,
    output logic [15:0] lane1_cosine,
    output logic [16:0] lane1_difference,
    output logic [16:0] lane1_total
);

    // Table lookup
    logic [14:0] near_value;
    logic [14:0] far_value;
    logic [14:0] near_1;
    logic [14:0] far_1;
    logic [1:0]  quadrant_1;
    logic [5:0]  fraction_1;
    logic        rotate_1;

    twiddle_rom u_rom (
        .index      (phase[13:6]),
        .near_value (near_value),
        .far_value  (far_value)
    );

    always_ff @(posedge clk) begin
        near_1 <= near_value;
        far_1 <= far_value;
        quadrant_1 <= phase[15:14];
        fraction_1 <= phase[5:0];
        rotate_1 <= rotate;
    end

    // Coarse values by quadrant, and the table values times the fraction
    logic signed [15:0] coarse_cos;
    logic signed [15:0] coarse_sin;
    logic signed [15:0] near_signed;
    logic signed [15:0] far_signed;

    assign near_signed = 16'(near_1);
    assign far_signed = 16'(far_1);

    always_comb begin
        case (quadrant_1)
            2'd0: begin
                coarse_cos = near_signed;
                coarse_sin = far_signed;
            end
            2'd1: begin
                coarse_cos = -far_signed;
                coarse_sin = near_signed;
            end
            2'd2: begin
                coarse_cos = -near_signed;
                coarse_sin = -far_signed;
            end
            default: begin
                coarse_cos = far_signed;
                coarse_sin = -near_signed;
            end
        endcase
    end

    logic signed [15:0] cos_2;
    logic signed [15:0] sin_2;
    logic [1:0]         quadrant_2;
    logic               rotate_2;
    logic [20:0]        near_fraction_2;
    logic [20:0]        far_fraction_2;

    always_ff @(posedge clk) begin
        cos_2 <= coarse_cos;
        sin_2 <= coarse_sin;
        quadrant_2 <= quadrant_1;
        rotate_2 <= rotate_1;
        near_fraction_2 <= 21'(near_1) * 21'(fraction_1);
        far_fraction_2 <= 21'(far_1) * 21'(fraction_1);
    end

    // Rounded magnitudes of the corrections, value x f x 1609 / 2^24. A
    // product that belongs to a negative coarse value takes a bias one lower,
    // so that the magnitude rounds the way (x + 2^23) >>> 24 rounds the
    // signed product.
    logic        near_negative;
    logic        far_negative;
    logic [31:0] near_sum;
    logic [31:0] far_sum;

    assign near_negative = quadrant_2[1];
    assign far_negative = quadrant_2[0] ^ quadrant_2[1];
    assign near_sum = times_1609(near_fraction_2) + (near_negative ? 32'h007f_ffff : 32'h0080_0000);
    assign far_sum = times_1609(far_fraction_2) + (far_negative ? 32'h007f_ffff : 32'h0080_0000);

    logic signed [9:0] near_correction;
    logic signed [9:0] far_correction;

    assign near_correction = near_negative ? -$signed(10'(near_sum[31:24])) : $signed(10'(near_sum[31:24]));
    assign far_correction = far_negative ? -$signed(10'(far_sum[31:24])) : $signed(10'(far_sum[31:24]));

    logic signed [15:0] cos_3;
    logic signed [15:0] sin_3;
    logic               rotate_3;
    logic signed [9:0]  cos_correction_3;
    logic signed [9:0]  sin_correction_3;

    always_ff @(posedge clk) begin
        cos_3 <= cos_2;
        sin_3 <= sin_2;
        rotate_3 <= rotate_2;
        cos_correction_3 <= quadrant_2[0] ? far_correction : near_correction;
        sin_correction_3 <= quadrant_2[0] ? near_correction : far_correction;
    end

    // Corrected values, clamped to +/-32767
    logic signed [17:0] cos_sum;
    logic signed [17:0] sin_sum;
    logic signed [15:0] cos_4;
    logic signed [15:0] sin_4;
    logic               rotate_4;

    assign cos_sum = 18'(cos_3) - 18'(sin_correction_3);
    assign sin_sum = 18'(sin_3) + 18'(cos_correction_3);

    always_ff @(posedge clk) begin
        cos_4 <= clamp(cos_sum);
        sin_4 <= clamp(sin_sum);
        rotate_4 <= rotate_3;
    end

    // Terms of the three-product multiply. The rotated twiddle of lane 1 is
    // -j W, that is c' = -s and s' = c.
    logic signed [16:0] difference;
    logic signed [16:0] total;

    assign difference = 17'(cos_4) - 17'(sin_4);
    assign total = 17'(cos_4) + 17'(sin_4);

    always_ff @(posedge clk) begin
        lane0_cosine <= cos_4;
        lane0_difference <= difference;
        lane0_total <= total;
        lane1_cosine <= rotate_4 ? -sin_4 : cos_4;
        lane1_difference <= rotate_4 ? -total : difference;
        lane1_total <= rotate_4 ? difference : total;
    end

    // 1609 = 2^10 + 2^9 + 2^6 + 2^3 + 1
    function automatic logic [31:0] times_1609(input logic [20:0] value);
        return (32'(value) << 10) + (32'(value) << 9) + (32'(value) << 6) + (32'(value) << 3) + 32'(value);
    endfunction

    function automatic logic signed [15:0] clamp(input logic signed [17:0] value);
        if (value > 18'sd32767) begin
            return 16'sd32767;
        end
        if (value < -18'sd32767) begin
            return -16'sd32767;
        end
        return 16'(value);
    endfunction

endmodule
