// A command that fe_cmd queues is never written over while it waits
module command_queue_check #(
    parameter int START_GAP = 16,
    parameter int RESET_HOLD = 16
) (
    input logic       clk,
    input logic       rst_n,
    input logic       fifo_valid,
    input logic       fifo_start,
    input logic       fifo_pop,
    input logic       capture_abort,
    input logic       start_taken,
    input logic       accept_abort,
    input logic       take_abort,
    input logic       burst_active,
    input logic       burst_abort,
    input logic       doppler_running,
    input logic       doppler_done,
    input logic [6:0] echo_count,
    input logic [5:0] word_count,
    input logic [3:0] state,
    input logic       aborted,
    input logic       loop_start,
    input logic       cmd_send,
    input logic       fwd_phase,
    input logic       pending,
    input logic       fe_strobe,
    input logic [1:0] byte_index,
    input logic       queued_valid,
    input logic       load_queue,
    input logic       promote
);

    // Sequencer states of detect_stack
    localparam logic [3:0] STACK = 4'd2;
    localparam logic [3:0] DRAIN = 4'd3;
    localparam logic [3:0] PEAK = 4'd4;
    localparam logic [3:0] PAUSE = 4'd5;
    localparam logic [3:0] LEVEL = 4'd6;
    localparam logic [3:0] RESULT = 4'd7;
    localparam logic [3:0] LOOP = 4'd8;

    logic       head_held = 1'b0;
    logic       head_start;
    logic [5:0] words_since_start = 6'(START_GAP);
    logic [5:0] hold_left = 6'd0;
    logic [3:1] accept_stage = 3'b000;
    logic [3:1] take_stage = 3'b000;
    logic [5:0] start_wait;
    logic [3:0] frame_left;
    logic       frame_busy;
    logic       retire_early;

    // The FIFO head stays until it is popped, an ADC reset or a reset
    always_ff @(posedge clk) begin
        head_held <= rst_n && fifo_valid && !fifo_pop && !capture_abort;
        head_start <= fifo_start;
    end

    // FIFO words since the last start word, and the read hold after an ADC reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words_since_start <= 6'(START_GAP);
            hold_left <= 6'd0;
        end else begin
            if (capture_abort) begin
                words_since_start <= 6'(START_GAP);
            end else if (fifo_pop) begin
                if (fifo_start) begin
                    words_since_start <= 6'd0;
                end else if (words_since_start != 6'(START_GAP)) begin
                    words_since_start <= words_since_start + 6'd1;
                end
            end
            if (capture_abort) begin
                hold_left <= 6'(RESET_HOLD);
            end else if (hold_left != 6'd0) begin
                hold_left <= hold_left - 6'd1;
            end
        end
    end

    // Aborts on their way to cmd_send, by cause
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_stage <= 3'b000;
            take_stage <= 3'b000;
        end else begin
            accept_stage <= {accept_stage[2:1], accept_abort};
            take_stage <= {take_stage[2:1], take_abort};
        end
    end

    // Cycles until a start could be accepted, and until the frame ends
    always_comb begin
        if (hold_left != 6'd0) begin
            start_wait = hold_left;
        end else if (start_taken) begin
            start_wait = 6'(START_GAP + 1);
        end else begin
            start_wait = 6'(START_GAP) - words_since_start;
        end

        if (fe_strobe) begin
            frame_left = {1'b0, ~byte_index, 1'b0} + (fwd_phase ? 4'd1 : 4'd2);
        end else if (pending) begin
            frame_left = fwd_phase ? 4'd9 : 4'd10;
        end else begin
            frame_left = 4'd0;
        end
    end

    assign frame_busy = pending | fe_strobe;
    assign retire_early = !aborted && (state == STACK || state == DRAIN || state == PEAK || state == PAUSE
                                       || state == LEVEL || state == RESULT || state == LOOP);

    // Rules of the ADC side. An echo is 64 FIFO words with the start tag on
    // the first one only, and after an ADC reset the FIFO stays held until
    // an SPI write clears CTRL.ADC_RESET, so both bounds hold with margin.
    always_comb begin
        if (head_held) begin
            assume (fifo_valid && fifo_start == head_start);
        end
        if (fifo_valid && fifo_start) begin
            assume (words_since_start == 6'(START_GAP));
        end
        if (hold_left != 6'd0) begin
            assume (!fifo_valid);
        end

        // No command is lost
        assert (!(load_queue && queued_valid) || promote);

        // A command waits behind a frame, and a queued one goes out
        cover (load_queue && frame_busy);
        cover (promote);

        // Checker state
        assert (words_since_start <= 6'(START_GAP));
        assert (hold_left <= 6'(RESET_HOLD));
        assert (!start_taken || (head_held && head_start && burst_active));
        assert (!(pending && fe_strobe));

        // The Doppler pass ends before the retire leaves STACK
        assert (!(doppler_done && doppler_running));
        assert (!(retire_early && state != STACK && doppler_running));

        // Every command comes from an abort or from the retire's loop step
        assert (!burst_abort || accept_stage[1] || take_stage[1]);
        assert (!loop_start || accept_stage[2] || take_stage[2] || state == LOOP);
        assert (!cmd_send || accept_stage[3] || take_stage[3] || state == LOOP);

        // After an accepted start the next one is a gap away and the new
        // burst is young. After an ADC reset no start comes for the hold.
        for (int stage = 1; stage <= 3; stage++) begin
            if (accept_stage[stage]) begin
                assert (start_wait >= 6'(START_GAP + 1 - stage));
                assert (!burst_active || (echo_count == 7'd0 && word_count <= 6'(stage - 1)));
                assert (!doppler_running && !retire_early);
            end
            if (take_stage[stage]) begin
                assert (!burst_active && hold_left >= 6'(RESET_HOLD + 1 - stage));
                assert (!doppler_running && !retire_early);
            end
        end

        // A frame is never busy when an accepted start aborts a burst
        if (frame_busy) begin
            assert (accept_stage == 3'b000);
            assert (!doppler_running && !retire_early);
            if (burst_active) begin
                assert (start_wait >= 6'(frame_left));
                assert (echo_count == 7'd0 && 7'(word_count) + 7'(frame_left) <= 7'd63);
            end
        end

        // A queued command is the ADC reset's, and its hold outlasts the frame
        if (queued_valid) begin
            assert (!burst_active && !burst_abort && !loop_start && !cmd_send);
            assert (!doppler_running && !retire_early);
            assert (hold_left >= 6'(frame_left));
        end
    end

endmodule

bind core_control command_queue_check u_command_queue_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .fifo_valid      (fifo_valid),
    .fifo_start      (fifo_data[65]),
    .fifo_pop        (fifo_pop),
    .capture_abort   (capture_abort),
    .start_taken     (u_fft_engine.start_taken),
    .accept_abort    (u_fft_engine.accept_abort),
    .take_abort      (u_fft_engine.take_abort),
    .burst_active    (u_fft_engine.burst_active),
    .burst_abort     (burst_abort),
    .doppler_running (u_fft_engine.doppler_running),
    .doppler_done    (doppler_done),
    .echo_count      (u_fft_engine.echo_count),
    .word_count      (u_fft_engine.word_count),
    .state           (u_detect_stack.state),
    .aborted         (u_detect_stack.aborted),
    .loop_start      (loop_start),
    .cmd_send        (cmd_send),
    .fwd_phase       (fwd_phase),
    .pending         (u_fe_cmd.pending),
    .fe_strobe       (fe_strobe),
    .byte_index      (u_fe_cmd.byte_index),
    .queued_valid    (u_fe_cmd.queued_valid),
    .load_queue      (u_fe_cmd.load_queue),
    .promote         (u_fe_cmd.promote)
);
