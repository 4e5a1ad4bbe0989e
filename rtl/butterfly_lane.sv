// One radix-2 butterfly lane. The complex multiply uses three real products,
// t = b W with tr = c (br + bi) - bi (c - s) and ti = c (br + bi) - br (c + s),
// so the twiddle generator supplies c - s and c + s. After a pre-add stage the
// products and their sums take two stages, and the rounded, halved and
// saturated sum and difference leave the lane without a register, to be
// registered at the memory or at the output stream.
module butterfly_lane (
    input  logic        clk,
    input  logic [31:0] a,
    input  logic [31:0] b,
    input  logic [15:0] cosine,
    input  logic [16:0] cos_minus_sin,
    input  logic [16:0] cos_plus_sin,
    output logic [31:0] top,
    output logic [31:0] bottom
);

    // Pre-add
    logic signed [15:0] b_real;
    logic signed [15:0] b_imag;
    logic signed [16:0] b_sum_1;
    logic signed [15:0] b_real_1;
    logic signed [15:0] b_imag_1;
    logic [31:0]        a_1;

    assign b_real = b[31:16];
    assign b_imag = b[15:0];

    always_ff @(posedge clk) begin
        b_sum_1 <= 17'(b_real) + 17'(b_imag);
        b_real_1 <= b_real;
        b_imag_1 <= b_imag;
        a_1 <= a;
    end

    // Partial products, each twiddle term split into a signed high and an unsigned low byte
    logic signed [7:0]  cos_high;
    logic signed [8:0]  cos_low;
    logic signed [8:0]  difference_high;
    logic signed [8:0]  difference_low;
    logic signed [8:0]  total_high;
    logic signed [8:0]  total_low;

    assign cos_high = cosine[15:8];
    assign cos_low = {1'b0, cosine[7:0]};
    assign difference_high = cos_minus_sin[16:8];
    assign difference_low = {1'b0, cos_minus_sin[7:0]};
    assign total_high = cos_plus_sin[16:8];
    assign total_low = {1'b0, cos_plus_sin[7:0]};

    logic signed [24:0] sum_cos_high_2;
    logic signed [25:0] sum_cos_low_2;
    logic signed [24:0] imag_difference_high_2;
    logic signed [24:0] imag_difference_low_2;
    logic signed [24:0] real_total_high_2;
    logic signed [24:0] real_total_low_2;
    logic [31:0]        a_2;

    always_ff @(posedge clk) begin
        sum_cos_high_2 <= b_sum_1 * cos_high;
        sum_cos_low_2 <= b_sum_1 * cos_low;
        imag_difference_high_2 <= b_imag_1 * difference_high;
        imag_difference_low_2 <= b_imag_1 * difference_low;
        real_total_high_2 <= b_real_1 * total_high;
        real_total_low_2 <= b_real_1 * total_low;
        a_2 <= a_1;
    end

    // t = b W, rounded at bit 15
    logic signed [35:0] common;
    logic signed [35:0] t_real_sum;
    logic signed [35:0] t_imag_sum;
    logic signed [16:0] t_real_3;
    logic signed [16:0] t_imag_3;
    logic [31:0]        a_3;

    assign common = (36'(sum_cos_high_2) <<< 8) + 36'(sum_cos_low_2) + 36'sd16384;
    assign t_real_sum = common - (36'(imag_difference_high_2) <<< 8) - 36'(imag_difference_low_2);
    assign t_imag_sum = common - (36'(real_total_high_2) <<< 8) - 36'(real_total_low_2);

    always_ff @(posedge clk) begin
        t_real_3 <= t_real_sum[31:15];
        t_imag_3 <= t_imag_sum[31:15];
        a_3 <= a_2;
    end

    // Sum and difference, halved with rounding and saturated
    logic signed [15:0] a_real;
    logic signed [15:0] a_imag;
    logic signed [17:0] top_real_sum;
    logic signed [17:0] top_imag_sum;
    logic signed [17:0] bottom_real_sum;
    logic signed [17:0] bottom_imag_sum;

    assign a_real = a_3[31:16];
    assign a_imag = a_3[15:0];
    assign top_real_sum = 18'(a_real) + 18'(t_real_3) + 18'sd1;
    assign top_imag_sum = 18'(a_imag) + 18'(t_imag_3) + 18'sd1;
    assign bottom_real_sum = 18'(a_real) - 18'(t_real_3) + 18'sd1;
    assign bottom_imag_sum = 18'(a_imag) - 18'(t_imag_3) + 18'sd1;
    assign top = {halve(top_real_sum), halve(top_imag_sum)};
    assign bottom = {halve(bottom_real_sum), halve(bottom_imag_sum)};

    function automatic logic [15:0] halve(input logic signed [17:0] value);
        logic signed [16:0] half;
        half = value[17:1];
        if (half > 17'sd32767) begin
            return 16'h7fff;
        end
        if (half < -17'sd32768) begin
            return 16'h8000;
        end
        return half[15:0];
    endfunction

endmodule
