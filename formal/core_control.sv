// fft_engine, detect_stack, retracker and fe_cmd as in dda_core, with other
// inputs free
module core_control (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         fifo_valid,
    input  logic [65:0]  fifo_data,
    input  logic         capture_abort,
    input  logic [15:0]  geo_step,
    input  logic [5:0]   loc_base,
    input  logic [5:0]   retire_slot,
    input  logic [1:0]   retire_count,
    input  logic [7:0]   shift_a,
    input  logic [7:0]   shift_b,
    input  logic [7:0]   threshold,
    input  logic [6:0]   track_gate,
    input  logic [3:0]   alpha_shift,
    input  logic [3:0]   beta_shift,
    input  logic [4:0]   target_exp,
    input  logic         wr_delay,
    input  logic         wr_rate,
    input  logic         wr_gain,
    input  logic [15:0]  wr_value,
    input  logic         wf_word_ready,
    input  logic         waveform_done,

    // Burst memory word that a checker may follow
    input  logic [11:0]  watch_word
);

    logic         fifo_pop;
    logic         burst_accept;
    logic         burst_abort;
    logic         start_dropped;
    logic         start_refused;
    logic         capturing;
    logic         doppler_busy;
    logic         doppler_start;
    logic         doppler_done;
    logic         dop_valid;
    logic [4:0]   dop_beam;
    logic [5:0]   dop_bin;
    logic [127:0] dop_data;
    logic         stack_clearing;
    logic         retire_busy;
    logic         abort_stream_busy;
    logic         abort_waiting;
    logic [5:0]   shift_index_a;
    logic [5:0]   shift_index_b;
    logic [15:0]  loop_delay;
    logic [15:0]  loop_rate;
    logic [7:0]   loop_gain;
    logic         trk_valid;
    logic         trk_pass;
    logic [6:0]   trk_gate;
    logic [31:0]  trk_power;
    logic [16:0]  trk_delta;
    logic         trk_done;
    logic [14:0]  trk_pos;
    logic         loop_start;
    logic         loop_coast;
    logic         cmd_send;
    logic [15:0]  cmd_delay;
    logic [7:0]   cmd_gain;
    logic [7:0]   cmd_seq;
    logic         wf_word_valid;
    logic [31:0]  wf_word_data;
    logic         wf_word_last;
    logic         fwd_phase;
    logic [7:0]   fe_data;
    logic         fe_strobe;
    logic         frame_done;

    // Reset in the first cycle, free after it
    logic         started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    fft_engine u_fft_engine (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .fifo_valid        (fifo_valid),
        .fifo_data         (fifo_data),
        .fifo_pop          (fifo_pop),
        .capture_abort     (capture_abort),
        .geo_step          (geo_step),
        .stack_clearing    (stack_clearing),
        .retire_busy       (retire_busy),
        .abort_stream_busy (abort_stream_busy),
        .abort_waiting     (abort_waiting),
        .burst_accept      (burst_accept),
        .burst_abort       (burst_abort),
        .start_dropped     (start_dropped),
        .start_refused     (start_refused),
        .capturing         (capturing),
        .doppler_busy      (doppler_busy),
        .doppler_start     (doppler_start),
        .doppler_done      (doppler_done),
        .dop_valid         (dop_valid),
        .dop_beam          (dop_beam),
        .dop_bin           (dop_bin),
        .dop_data          (dop_data)
    );

    detect_stack u_detect_stack (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .dop_valid         (dop_valid),
        .dop_beam          (dop_beam),
        .dop_bin           (dop_bin),
        .dop_data          (dop_data),
        .doppler_start     (doppler_start),
        .doppler_done      (doppler_done),
        .burst_accept      (burst_accept),
        .burst_abort       (burst_abort),
        .stack_clearing    (stack_clearing),
        .retire_busy       (retire_busy),
        .abort_stream_busy (abort_stream_busy),
        .abort_waiting     (abort_waiting),
        .loc_base          (loc_base),
        .retire_slot       (retire_slot),
        .retire_count      (retire_count),
        .shift_index_a     (shift_index_a),
        .shift_index_b     (shift_index_b),
        .shift_a           (shift_a),
        .shift_b           (shift_b),
        .loop_delay        (loop_delay),
        .trk_valid         (trk_valid),
        .trk_pass          (trk_pass),
        .trk_gate          (trk_gate),
        .trk_power         (trk_power),
        .trk_delta         (trk_delta),
        .trk_done          (trk_done),
        .trk_pos           (trk_pos),
        .loop_start        (loop_start),
        .loop_coast        (loop_coast),
        .cmd_send          (cmd_send),
        .cmd_seq           (cmd_seq),
        .wf_word_valid     (wf_word_valid),
        .wf_word_data      (wf_word_data),
        .wf_word_last      (wf_word_last),
        .wf_word_ready     (wf_word_ready),
        .waveform_done     (waveform_done)
    );

    retracker u_retracker (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .threshold    (threshold),
        .track_gate   (track_gate),
        .alpha_shift  (alpha_shift),
        .beta_shift   (beta_shift),
        .target_exp   (target_exp),
        .wr_delay     (wr_delay),
        .wr_rate      (wr_rate),
        .wr_gain      (wr_gain),
        .wr_value     (wr_value),
        .trk_valid    (trk_valid),
        .trk_pass     (trk_pass),
        .trk_gate     (trk_gate),
        .trk_power    (trk_power),
        .trk_delta    (trk_delta),
        .trk_done     (trk_done),
        .trk_pos      (trk_pos),
        .loop_start   (loop_start),
        .loop_coast   (loop_coast),
        .loop_delay   (loop_delay),
        .loop_rate    (loop_rate),
        .loop_gain    (loop_gain),
        .cmd_send     (cmd_send),
        .cmd_delay    (cmd_delay),
        .cmd_gain     (cmd_gain),
        .cmd_seq      (cmd_seq)
    );

    // Forwarded clock phase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fwd_phase <= 1'b1;
        end else begin
            fwd_phase <= ~fwd_phase;
        end
    end

    fe_cmd u_fe_cmd (
        .clk        (clk),
        .rst_n      (rst_n),
        .fwd_phase  (fwd_phase),
        .cmd_send   (cmd_send),
        .cmd_delay  (cmd_delay),
        .cmd_gain   (cmd_gain),
        .cmd_seq    (cmd_seq),
        .fe_data    (fe_data),
        .fe_strobe  (fe_strobe),
        .frame_done (frame_done)
    );

endmodule
