// Gated retracker against its release-1.0 version, from one state and on the same inputs
module retracker_miter (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic [7:0]  threshold,
    input logic [6:0]  track_gate,
    input logic [3:0]  alpha_shift,
    input logic [3:0]  beta_shift,
    input logic [4:0]  target_exp,
    input logic        wr_delay,
    input logic        wr_rate,
    input logic        wr_gain,
    input logic [15:0] wr_value,
    input logic        trk_valid,
    input logic        trk_pass,
    input logic [6:0]  trk_gate,
    input logic [31:0] trk_power,
    input logic [16:0] trk_delta,
    input logic        loop_start,
    input logic        loop_coast
);

    logic        trk_done [2];
    logic [14:0] trk_pos [2];
    logic [15:0] loop_delay [2];
    logic [15:0] loop_rate [2];
    logic [7:0]  loop_gain [2];
    logic        cmd_send [2];
    logic [15:0] cmd_delay [2];
    logic [7:0]  cmd_gain [2];
    logic [7:0]  cmd_seq [2];

    retracker u_gated (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .threshold   (threshold),
        .track_gate  (track_gate),
        .alpha_shift (alpha_shift),
        .beta_shift  (beta_shift),
        .target_exp  (target_exp),
        .wr_delay    (wr_delay),
        .wr_rate     (wr_rate),
        .wr_gain     (wr_gain),
        .wr_value    (wr_value),
        .trk_valid   (trk_valid),
        .trk_pass    (trk_pass),
        .trk_gate    (trk_gate),
        .trk_power   (trk_power),
        .trk_delta   (trk_delta),
        .trk_done    (trk_done[0]),
        .trk_pos     (trk_pos[0]),
        .loop_start  (loop_start),
        .loop_coast  (loop_coast),
        .loop_delay  (loop_delay[0]),
        .loop_rate   (loop_rate[0]),
        .loop_gain   (loop_gain[0]),
        .cmd_send    (cmd_send[0]),
        .cmd_delay   (cmd_delay[0]),
        .cmd_gain    (cmd_gain[0]),
        .cmd_seq     (cmd_seq[0])
    );

    retracker_reference u_reference (
        .clk         (clk),
        .rst_n       (rst_n),
        .threshold   (threshold),
        .track_gate  (track_gate),
        .alpha_shift (alpha_shift),
        .beta_shift  (beta_shift),
        .target_exp  (target_exp),
        .wr_delay    (wr_delay),
        .wr_rate     (wr_rate),
        .wr_gain     (wr_gain),
        .wr_value    (wr_value),
        .trk_valid   (trk_valid),
        .trk_pass    (trk_pass),
        .trk_gate    (trk_gate),
        .trk_power   (trk_power),
        .trk_delta   (trk_delta),
        .trk_done    (trk_done[1]),
        .trk_pos     (trk_pos[1]),
        .loop_start  (loop_start),
        .loop_coast  (loop_coast),
        .loop_delay  (loop_delay[1]),
        .loop_rate   (loop_rate[1]),
        .loop_gain   (loop_gain[1]),
        .cmd_send    (cmd_send[1]),
        .cmd_delay   (cmd_delay[1]),
        .cmd_gain    (cmd_gain[1]),
        .cmd_seq     (cmd_seq[1])
    );

    // Register by register
    logic same_peak_pass;
    logic same_threshold_pass;
    logic same_result;
    logic same_divider;
    logic same_loop;

    assign same_peak_pass = u_gated.peak == u_reference.peak
                            && u_gated.level_product == u_reference.level_product
                            && u_gated.level_threshold == u_reference.level_threshold
                            && u_gated.level_step == u_reference.level_step
                            && u_gated.level_busy == u_reference.level_busy;
    assign same_threshold_pass = u_gated.previous == u_reference.previous
                                 && u_gated.found == u_reference.found
                                 && u_gated.cross_gate == u_reference.cross_gate
                                 && u_gated.cross_power == u_reference.cross_power
                                 && u_gated.cross_previous == u_reference.cross_previous
                                 && u_gated.divide_start == u_reference.divide_start;
    assign same_result = u_gated.trk_done == u_reference.trk_done
                         && u_gated.best_valid == u_reference.best_valid
                         && u_gated.trk_pos == u_reference.trk_pos
                         && u_gated.best_peak == u_reference.best_peak
                         && u_gated.best_error == u_reference.best_error
                         && u_gated.best_exponent == u_reference.best_exponent;
    assign same_divider = u_gated.u_divider.busy == u_reference.u_divider.busy
                          && u_gated.u_divider.done == u_reference.u_divider.done
                          && u_gated.u_divider.steps == u_reference.u_divider.steps
                          && u_gated.u_divider.divisor == u_reference.u_divider.divisor
                          && u_gated.u_divider.remainder == u_reference.u_divider.remainder
                          && u_gated.u_divider.quotient == u_reference.u_divider.quotient;
    assign same_loop = u_gated.u_loop.delay == u_reference.u_loop.delay
                       && u_gated.u_loop.rate == u_reference.u_loop.rate
                       && u_gated.u_loop.gain == u_reference.u_loop.gain
                       && u_gated.u_loop.seq == u_reference.u_loop.seq
                       && u_gated.u_loop.cmd_send == u_reference.u_loop.cmd_send
                       && u_gated.u_loop.cmd_delay == u_reference.u_loop.cmd_delay
                       && u_gated.u_loop.cmd_gain == u_reference.u_loop.cmd_gain
                       && u_gated.u_loop.cmd_seq == u_reference.u_loop.cmd_seq;

    // Both copies power up alike, until the first clock edge
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (same_peak_pass && same_threshold_pass && same_result && same_divider && same_loop);
        end

        assert (same_peak_pass);
        assert (same_threshold_pass);
        assert (same_result);
        assert (same_divider);
        assert (same_loop);

        assert (trk_done[0] == trk_done[1] && trk_pos[0] == trk_pos[1]);
        assert (loop_delay[0] == loop_delay[1] && loop_rate[0] == loop_rate[1] && loop_gain[0] == loop_gain[1]);
        assert (cmd_send[0] == cmd_send[1] && cmd_delay[0] == cmd_delay[1]);
        assert (cmd_gain[0] == cmd_gain[1] && cmd_seq[0] == cmd_seq[1]);
    end

endmodule
