// Gated loop filter against its release-1.0 version, from one state and on the same inputs
module loop_filter_miter (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic        update,
    input logic        track,
    input logic [27:0] error,
    input logic [4:0]  exponent,
    input logic [3:0]  alpha_shift,
    input logic [3:0]  beta_shift,
    input logic [4:0]  target_exp,
    input logic        wr_delay,
    input logic        wr_rate,
    input logic        wr_gain,
    input logic [15:0] wr_value
);

    logic [15:0] loop_delay [2];
    logic [15:0] loop_rate [2];
    logic [7:0]  loop_gain [2];
    logic        cmd_send [2];
    logic [15:0] cmd_delay [2];
    logic [7:0]  cmd_gain [2];
    logic [7:0]  cmd_seq [2];

    loop_filter u_gated (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .update      (update),
        .track       (track),
        .error       (error),
        .exponent    (exponent),
        .alpha_shift (alpha_shift),
        .beta_shift  (beta_shift),
        .target_exp  (target_exp),
        .wr_delay    (wr_delay),
        .wr_rate     (wr_rate),
        .wr_gain     (wr_gain),
        .wr_value    (wr_value),
        .loop_delay  (loop_delay[0]),
        .loop_rate   (loop_rate[0]),
        .loop_gain   (loop_gain[0]),
        .cmd_send    (cmd_send[0]),
        .cmd_delay   (cmd_delay[0]),
        .cmd_gain    (cmd_gain[0]),
        .cmd_seq     (cmd_seq[0])
    );

    loop_filter_reference u_reference (
        .clk         (clk),
        .rst_n       (rst_n),
        .update      (update),
        .track       (track),
        .error       (error),
        .exponent    (exponent),
        .alpha_shift (alpha_shift),
        .beta_shift  (beta_shift),
        .target_exp  (target_exp),
        .wr_delay    (wr_delay),
        .wr_rate     (wr_rate),
        .wr_gain     (wr_gain),
        .wr_value    (wr_value),
        .loop_delay  (loop_delay[1]),
        .loop_rate   (loop_rate[1]),
        .loop_gain   (loop_gain[1]),
        .cmd_send    (cmd_send[1]),
        .cmd_delay   (cmd_delay[1]),
        .cmd_gain    (cmd_gain[1]),
        .cmd_seq     (cmd_seq[1])
    );

    logic same_state;

    assign same_state = u_gated.delay == u_reference.delay
                        && u_gated.rate == u_reference.rate
                        && u_gated.gain == u_reference.gain
                        && u_gated.seq == u_reference.seq
                        && u_gated.cmd_send == u_reference.cmd_send
                        && u_gated.cmd_delay == u_reference.cmd_delay
                        && u_gated.cmd_gain == u_reference.cmd_gain
                        && u_gated.cmd_seq == u_reference.cmd_seq;

    // Both copies power up alike, until the first clock edge
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (same_state);
        end

        assert (same_state);
        assert (loop_delay[0] == loop_delay[1] && loop_rate[0] == loop_rate[1] && loop_gain[0] == loop_gain[1]);
        assert (cmd_send[0] == cmd_send[1] && cmd_delay[0] == cmd_delay[1]);
        assert (cmd_gain[0] == cmd_gain[1] && cmd_seq[0] == cmd_seq[1]);
    end

endmodule
