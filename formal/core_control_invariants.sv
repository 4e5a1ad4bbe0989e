// Invariants of the burst sequence, which k-induction on core_control needs
module core_control_invariants (
    input logic        loop_start,
    input logic        best_valid,
    input logic        divider_busy,
    input logic        divide_start,
    input logic        divide_done,
    input logic        trk_done,
    input logic [3:0]  state,
    input logic        aborted,
    input logic [1:0]  count,
    input logic        burst_active,
    input logic        burst_accept,
    input logic        burst_abort,
    input logic        doppler_start,
    input logic        doppler_running,
    input logic [1:0]  pass_mode,
    input logic [6:0]  echo_count,
    input logic [6:0]  range_echo,
    input logic [9:1]  line_last,
    input logic [9:1]  line_output
);

    // Sequencer states of detect_stack
    localparam logic [3:0] CLEAR = 4'd0;
    localparam logic [3:0] IDLE = 4'd1;
    localparam logic [3:0] PEAK = 4'd4;
    localparam logic [3:0] PAUSE = 4'd5;
    localparam logic [3:0] LEVEL = 4'd6;
    localparam logic [3:0] RESULT = 4'd7;
    localparam logic [3:0] LOOP = 4'd8;
    localparam logic [3:0] HEADER = 4'd9;
    localparam logic [3:0] FRAME = 4'd10;
    localparam logic [3:0] ERASE = 4'd11;
    localparam logic [3:0] FINISH = 4'd12;

    // Pass modes of fft_engine
    localparam logic [1:0] PASS_IDLE = 2'd0;
    localparam logic [1:0] PASS_RANGE = 2'd1;
    localparam logic [1:0] PASS_DOPPLER = 2'd2;
    localparam logic [1:0] PASS_DONE = 2'd3;

    logic retiring;
    logic tracking;

    assign retiring = (state != CLEAR) && (state != IDLE) && !aborted;
    assign tracking = retiring && (state == PEAK || state == PAUSE || state == LEVEL || state == RESULT);

    always_comb begin
        // Divisions and the best location belong to a retire
        assert (!best_valid || tracking || (retiring && state == LOOP && loop_start));
        assert (!(divider_busy || divide_start || divide_done || trk_done) || (retiring && state == RESULT));
        assert (!tracking || count != 2'd0);
        assert (!aborted || state == IDLE || state == HEADER || state == FRAME || state == ERASE || state == FINISH);

        // A retire runs after its burst's Doppler start, and no burst starts
        // or aborts until it ends
        assert (!retiring || !(burst_active || burst_accept || burst_abort || doppler_start));
        assert (!retiring || pass_mode == PASS_DOPPLER || pass_mode == PASS_DONE);

        // Capture, range passes and the Doppler pass of one burst
        assert (!doppler_start || (doppler_running && !burst_active && pass_mode == PASS_DOPPLER));
        assert (!burst_active || (!doppler_running && (pass_mode == PASS_IDLE || pass_mode == PASS_RANGE)));
        assert (echo_count <= 7'd64 && range_echo <= echo_count);
        assert (!burst_active || echo_count <= 7'd63);
        assert (pass_mode != PASS_RANGE || range_echo < echo_count);
        assert (!(pass_mode == PASS_DOPPLER || pass_mode == PASS_DONE) || range_echo == 7'd64);
        assert (echo_count != 7'd64 || pass_mode == PASS_DONE || doppler_running);
        assert (line_last == '0 || pass_mode == PASS_DONE);
        assert (line_output == '0 || pass_mode == PASS_DOPPLER || pass_mode == PASS_DONE);
    end

endmodule

bind core_control core_control_invariants u_invariants (
    .loop_start      (loop_start),
    .best_valid      (u_retracker.best_valid),
    .divider_busy    (u_retracker.u_divider.busy),
    .divide_start    (u_retracker.divide_start),
    .divide_done     (u_retracker.divide_done),
    .trk_done        (trk_done),
    .state           (u_detect_stack.state),
    .aborted         (u_detect_stack.aborted),
    .count           (u_detect_stack.count),
    .burst_active    (u_fft_engine.burst_active),
    .burst_accept    (burst_accept),
    .burst_abort     (burst_abort),
    .doppler_start   (doppler_start),
    .doppler_running (u_fft_engine.doppler_running),
    .pass_mode       (u_fft_engine.pass_mode),
    .echo_count      (u_fft_engine.echo_count),
    .range_echo      (u_fft_engine.range_echo),
    .line_last       (u_fft_engine.line_last),
    .line_output     (u_fft_engine.line_output)
);
