// Gated transform engine against its release-1.0 version, from one state and on the same inputs.
// The macros are black boxes whose read data is one free input for both copies, which
// holds while their commands agree, and the miter asserts that they do on every cycle.
module fft_engine_miter (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic        fifo_valid,
    input logic [65:0] fifo_data,
    input logic        capture_abort,
    input logic [15:0] geo_step,
    input logic        stack_clearing,
    input logic        retire_busy,
    input logic        abort_stream_busy,
    input logic        abort_waiting
);

    logic         fifo_pop [2];
    logic         burst_accept [2];
    logic         burst_abort [2];
    logic         start_dropped [2];
    logic         start_refused [2];
    logic         capturing [2];
    logic         doppler_busy [2];
    logic         doppler_start [2];
    logic         doppler_done [2];
    logic         dop_valid [2];
    logic [4:0]   dop_beam [2];
    logic [5:0]   dop_bin [2];
    logic [127:0] dop_data [2];

    fft_engine u_gated (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .fifo_valid        (fifo_valid),
        .fifo_data         (fifo_data),
        .capture_abort     (capture_abort),
        .geo_step          (geo_step),
        .stack_clearing    (stack_clearing),
        .retire_busy       (retire_busy),
        .abort_stream_busy (abort_stream_busy),
        .abort_waiting     (abort_waiting),
        .fifo_pop          (fifo_pop[0]),
        .burst_accept      (burst_accept[0]),
        .burst_abort       (burst_abort[0]),
        .start_dropped     (start_dropped[0]),
        .start_refused     (start_refused[0]),
        .capturing         (capturing[0]),
        .doppler_busy      (doppler_busy[0]),
        .doppler_start     (doppler_start[0]),
        .doppler_done      (doppler_done[0]),
        .dop_valid         (dop_valid[0]),
        .dop_beam          (dop_beam[0]),
        .dop_bin           (dop_bin[0]),
        .dop_data          (dop_data[0])
    );

    fft_engine_reference u_reference (
        .clk               (clk),
        .rst_n             (rst_n),
        .fifo_valid        (fifo_valid),
        .fifo_data         (fifo_data),
        .capture_abort     (capture_abort),
        .geo_step          (geo_step),
        .stack_clearing    (stack_clearing),
        .retire_busy       (retire_busy),
        .abort_stream_busy (abort_stream_busy),
        .abort_waiting     (abort_waiting),
        .fifo_pop          (fifo_pop[1]),
        .burst_accept      (burst_accept[1]),
        .burst_abort       (burst_abort[1]),
        .start_dropped     (start_dropped[1]),
        .start_refused     (start_refused[1]),
        .capturing         (capturing[1]),
        .doppler_busy      (doppler_busy[1]),
        .doppler_start     (doppler_start[1]),
        .doppler_done      (doppler_done[1]),
        .dop_valid         (dop_valid[1]),
        .dop_beam          (dop_beam[1]),
        .dop_bin           (dop_bin[1]),
        .dop_data          (dop_data[1])
    );

    // One read-data input for both copies
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            assume (u_gated.u_burst_mem.macro_data[bank] == u_reference.u_burst_mem.macro_data[bank]);
        end
    end

    // The twiddle generator and the lanes are unchanged pipelines without
    // feedback, fed by the phase, word mode and lane operand registers, which
    // are asserted equal below. So the reference copy takes the lane results
    // of the gated copy, and no solver has to match two multipliers.
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            assume (u_reference.lane_top[lane] == u_gated.lane_top[lane]);
            assume (u_reference.lane_bottom[lane] == u_gated.lane_bottom[lane]);
        end
    end

    // Register by register
    logic same_sequencer;
    logic same_status;
    logic same_lines;
    logic same_memory;
    logic same_output;
    logic same_pipeline;
    logic same_banks;

    assign same_sequencer = u_gated.slot_parity == u_reference.slot_parity
                         && u_gated.start_taken == u_reference.start_taken
                         && u_gated.burst_active == u_reference.burst_active
                         && u_gated.drop_hold == u_reference.drop_hold
                         && u_gated.echo_open == u_reference.echo_open
                         && u_gated.echo_count == u_reference.echo_count
                         && u_gated.word_count == u_reference.word_count
                         && u_gated.doppler_running == u_reference.doppler_running
                         && u_gated.pass_mode == u_reference.pass_mode
                         && u_gated.stage == u_reference.stage
                         && u_gated.column == u_reference.column
                         && u_gated.pair == u_reference.pair
                         && u_gated.class_count[0] == u_reference.class_count[0]
                         && u_gated.class_count[1] == u_reference.class_count[1]
                         && u_gated.drain_count == u_reference.drain_count
                         && u_gated.range_echo == u_reference.range_echo;
    assign same_status = u_gated.burst_accept == u_reference.burst_accept
                      && u_gated.burst_abort == u_reference.burst_abort
                      && u_gated.start_dropped == u_reference.start_dropped
                      && u_gated.start_refused == u_reference.start_refused
                      && u_gated.doppler_start == u_reference.doppler_start
                      && u_gated.doppler_done == u_reference.doppler_done
                      && u_gated.capture_valid == u_reference.capture_valid
                      && u_gated.capture_bank_1 == u_reference.capture_bank_1
                      && u_gated.capture_addr_1 == u_reference.capture_addr_1
                      && u_gated.capture_data_1 == u_reference.capture_data_1;
    assign same_lines = u_gated.line_write == u_reference.line_write
                     && u_gated.line_output == u_reference.line_output
                     && u_gated.line_last == u_reference.line_last
                     && u_gated.read_phase == u_reference.read_phase;
    assign same_memory = u_gated.u_burst_mem.bank_enable == u_reference.u_burst_mem.bank_enable
                      && u_gated.u_burst_mem.bank_write == u_reference.u_burst_mem.bank_write
                      && u_gated.u_burst_mem.bank_read == u_reference.u_burst_mem.bank_read
                      && u_gated.u_burst_mem.read_done == u_reference.u_burst_mem.read_done
                      && u_gated.u_burst_mem.select_a_1 == u_reference.u_burst_mem.select_a_1
                      && u_gated.u_burst_mem.select_b_1 == u_reference.u_burst_mem.select_b_1
                      && u_gated.u_burst_mem.select_a_2 == u_reference.u_burst_mem.select_a_2
                      && u_gated.u_burst_mem.select_b_2 == u_reference.u_burst_mem.select_b_2
                      && u_gated.u_burst_mem.select_a_3 == u_reference.u_burst_mem.select_a_3
                      && u_gated.u_burst_mem.select_b_3 == u_reference.u_burst_mem.select_b_3
                      && u_gated.u_burst_mem.word_mode_1 == u_reference.u_burst_mem.word_mode_1
                      && u_gated.u_burst_mem.word_mode_2 == u_reference.u_burst_mem.word_mode_2
                      && u_gated.u_burst_mem.word_mode_3 == u_reference.u_burst_mem.word_mode_3
                      && u_gated.u_burst_mem.lane0_a == u_reference.u_burst_mem.lane0_a
                      && u_gated.u_burst_mem.lane0_b == u_reference.u_burst_mem.lane0_b
                      && u_gated.u_burst_mem.lane1_a == u_reference.u_burst_mem.lane1_a
                      && u_gated.u_burst_mem.lane1_b == u_reference.u_burst_mem.lane1_b;
    assign same_output = u_gated.dop_beam == u_reference.dop_beam
                      && u_gated.dop_bin == u_reference.dop_bin
                      && u_gated.dop_data == u_reference.dop_data;

    always_comb begin
        same_pipeline = 1'b1;
        for (int step = 1; step <= 8; step++) begin
            same_pipeline &= u_gated.line_bank_a[step] == u_reference.line_bank_a[step];
            same_pipeline &= u_gated.line_addr_a[step] == u_reference.line_addr_a[step];
            same_pipeline &= u_gated.line_bank_b[step] == u_reference.line_bank_b[step];
            same_pipeline &= u_gated.line_addr_b[step] == u_reference.line_addr_b[step];
            same_pipeline &= u_gated.line_word_mode[step] == u_reference.line_word_mode[step];
            same_pipeline &= u_gated.line_column_high[step] == u_reference.line_column_high[step];
        end
        same_banks = 1'b1;
        for (int bank = 0; bank < 4; bank++) begin
            same_banks &= u_gated.u_burst_mem.bank_addr[bank] == u_reference.u_burst_mem.bank_addr[bank];
            same_banks &= u_gated.u_burst_mem.bank_data[bank] == u_reference.u_burst_mem.bank_data[bank];
            same_banks &= u_gated.u_burst_mem.read_data[bank] == u_reference.u_burst_mem.read_data[bank];
        end
    end

    // Both copies power up alike, until the first clock edge
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (same_sequencer && same_status && same_lines && same_memory
                    && same_output && same_pipeline && same_banks);
        end

        assert (same_sequencer);
        assert (same_status);
        assert (same_lines);
        assert (same_memory);
        assert (same_output);
        assert (same_pipeline);
        assert (same_banks);

        assert (fifo_pop[0] == fifo_pop[1]);
        assert (burst_accept[0] == burst_accept[1]);
        assert (burst_abort[0] == burst_abort[1]);
        assert (start_dropped[0] == start_dropped[1]);
        assert (start_refused[0] == start_refused[1]);
        assert (capturing[0] == capturing[1]);
        assert (doppler_busy[0] == doppler_busy[1]);
        assert (doppler_start[0] == doppler_start[1]);
        assert (doppler_done[0] == doppler_done[1]);
        assert (dop_valid[0] == dop_valid[1]);
        assert (dop_beam[0] == dop_beam[1]);
        assert (dop_bin[0] == dop_bin[1]);
        assert (dop_data[0] == dop_data[1]);
    end

endmodule
