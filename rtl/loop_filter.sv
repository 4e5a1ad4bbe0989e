// Alpha-beta window delay loop, gain control and the command registers
module loop_filter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        update,
    input  logic        track,
    input  logic [27:0] error,
    input  logic [4:0]  exponent,
    input  logic [3:0]  alpha_shift,
    input  logic [3:0]  beta_shift,
    input  logic [4:0]  target_exp,
    input  logic        wr_delay,
    input  logic        wr_rate,
    input  logic        wr_gain,
    input  logic [15:0] wr_value,
    output logic [15:0] loop_delay,
    output logic [15:0] loop_rate,
    output logic [7:0]  loop_gain,
    output logic        cmd_send,
    output logic [15:0] cmd_delay,
    output logic [7:0]  cmd_gain,
    output logic [7:0]  cmd_seq
);

    logic [23:0]        delay;
    logic signed [15:0] rate;
    logic [7:0]         gain;
    logic [7:0]         seq;

    logic signed [27:0] alpha_term;
    logic signed [27:0] beta_term;
    logic signed [28:0] delay_sum;
    logic signed [28:0] rate_sum;
    logic signed [9:0]  gain_step;
    logic signed [9:0]  gain_sum;
    logic [23:0]        delay_loop;
    logic signed [15:0] rate_loop;
    logic [7:0]         gain_loop;
    logic [23:0]        delay_next;
    logic signed [15:0] rate_next;
    logic [7:0]         gain_next;
    logic               state_gclk;

    // Filter terms, zero when coasting
    assign alpha_term = track ? ($signed(error) >>> alpha_shift) : 28'sd0;
    assign beta_term = track ? ($signed(error) >>> beta_shift) : 28'sd0;

    assign delay_sum = $signed({5'd0, delay}) + 29'(rate) + 29'(alpha_term);
    assign rate_sum = 29'(rate) + 29'(beta_term);
    assign gain_step = {1'b0, target_exp, 3'b000} - {1'b0, exponent, 3'b000};
    assign gain_sum = track ? $signed({2'b0, gain}) + gain_step : $signed({2'b0, gain});

    // Saturation
    always_comb begin
        if (delay_sum < 0) begin
            delay_loop = 24'd0;
        end else if (delay_sum > 29'sh0ffffff) begin
            delay_loop = 24'hffffff;
        end else begin
            delay_loop = delay_sum[23:0];
        end

        if (rate_sum < -29'sd32768) begin
            rate_loop = -16'sd32768;
        end else if (rate_sum > 29'sd32767) begin
            rate_loop = 16'sd32767;
        end else begin
            rate_loop = rate_sum[15:0];
        end

        if (gain_sum < 0) begin
            gain_loop = 8'd0;
        end else if (gain_sum > 10'sd255) begin
            gain_loop = 8'd255;
        end else begin
            gain_loop = gain_sum[7:0];
        end
    end

    // A register write wins over the loop in the same cycle
    always_comb begin
        delay_next = delay;
        rate_next = rate;
        gain_next = gain;
        if (update) begin
            delay_next = delay_loop;
            rate_next = rate_loop;
            gain_next = gain_loop;
        end
        if (wr_delay) begin
            delay_next = {wr_value, 8'h00};
        end
        if (wr_rate) begin
            rate_next = wr_value;
        end
        if (wr_gain) begin
            gain_next = wr_value[7:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_send <= 1'b0;
        end else begin
            cmd_send <= update;
        end
    end

    // Filter state and command, clocked only on an update or a register write
    clock_gate u_state_gate (
        .clk         (clk),
        .enable      (update | wr_delay | wr_rate | wr_gain),
        .test_enable (scan_en),
        .gated_clk   (state_gclk)
    );

    always_ff @(posedge state_gclk or negedge rst_n) begin
        if (!rst_n) begin
            delay <= 24'd0;
            rate <= 16'sd0;
            gain <= 8'h40;
            seq <= 8'd0;
            cmd_delay <= 16'd0;
            cmd_gain <= 8'd0;
            cmd_seq <= 8'd0;
        end else begin
            delay <= delay_next;
            rate <= rate_next;
            gain <= gain_next;
            if (update) begin
                cmd_delay <= delay_next[23:8];
                cmd_gain <= gain_next;
                cmd_seq <= seq;
                seq <= seq + 8'd1;
            end
        end
    end

    assign loop_delay = delay[23:8];
    assign loop_rate = rate;
    assign loop_gain = gain;

endmodule
