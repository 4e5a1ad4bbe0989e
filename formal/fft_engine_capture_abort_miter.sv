// fft_engine against the mutant with capture_ready blind to capture_abort
module fft_engine_capture_abort_miter (
    input logic        clk,
    input logic        rst_n,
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

    fft_engine u_design (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .fifo_valid        (fifo_valid),
        .fifo_data         (fifo_data),
        .fifo_pop          (fifo_pop[0]),
        .capture_abort     (capture_abort),
        .geo_step          (geo_step),
        .stack_clearing    (stack_clearing),
        .retire_busy       (retire_busy),
        .abort_stream_busy (abort_stream_busy),
        .abort_waiting     (abort_waiting),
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

    fft_engine_capture_abort u_mutant (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .fifo_valid        (fifo_valid),
        .fifo_data         (fifo_data),
        .fifo_pop          (fifo_pop[1]),
        .capture_abort     (capture_abort),
        .geo_step          (geo_step),
        .stack_clearing    (stack_clearing),
        .retire_busy       (retire_busy),
        .abort_stream_busy (abort_stream_busy),
        .abort_waiting     (abort_waiting),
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

    logic        started = 1'b0;
    logic        extra;
    logic        extra_1;
    logic        extra_2;
    logic [11:0] extra_word_1;
    logic [11:0] extra_word_2;

    // Capture of the mutant alone, and its write at the macro pins
    assign extra = u_mutant.capture_go && !u_design.capture_go;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        extra_word_1 <= {u_mutant.capture_bank, u_mutant.capture_addr};
        extra_word_2 <= extra_word_1;
    end

    // Cleared by reset, as the capture and bank command registers are
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            extra_1 <= 1'b0;
            extra_2 <= 1'b0;
        end else begin
            extra_1 <= extra;
            extra_2 <= extra_1;
        end
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end

        // The extra capture is the one that core_control's proof follows
        assert (extra == (capture_abort && fifo_valid && !u_design.head_start && u_design.word_wanted
                          && !u_design.write_hits_capture));

        // Outputs, with the extra pop only in an abort cycle
        assert (fifo_pop[0] == fifo_pop[1] || capture_abort);
        assert (burst_accept[0] == burst_accept[1] && burst_abort[0] == burst_abort[1]);
        assert (start_dropped[0] == start_dropped[1] && start_refused[0] == start_refused[1]);
        assert (capturing[0] == capturing[1] && doppler_busy[0] == doppler_busy[1]);
        assert (doppler_start[0] == doppler_start[1] && doppler_done[0] == doppler_done[1]);
        assert (dop_valid[0] == dop_valid[1]);
        assert (!dop_valid[0] || (dop_beam[0] == dop_beam[1] && dop_bin[0] == dop_bin[1]));

        // Sequencer and scheduler state
        assert (u_design.slot_parity == u_mutant.slot_parity && u_design.start_taken == u_mutant.start_taken);
        assert (u_design.burst_active == u_mutant.burst_active && u_design.drop_hold == u_mutant.drop_hold);
        assert (u_design.echo_open == u_mutant.echo_open);
        assert (u_design.echo_count == u_mutant.echo_count && u_design.word_count == u_mutant.word_count);
        assert (u_design.doppler_running == u_mutant.doppler_running && u_design.pass_mode == u_mutant.pass_mode);
        assert (u_design.stage == u_mutant.stage && u_design.column == u_mutant.column && u_design.pair == u_mutant.pair);
        assert (u_design.class_count[0] == u_mutant.class_count[0] && u_design.class_count[1] == u_mutant.class_count[1]);
        assert (u_design.drain_count == u_mutant.drain_count && u_design.range_echo == u_mutant.range_echo);
        assert (u_design.capture_valid == (u_mutant.capture_valid && !extra_1));

        // Macro command pins
        for (int bank = 0; bank < 4; bank++) begin
            if (extra_2 && extra_word_2[11:10] == 2'(bank)) begin
                assert (!u_design.u_burst_mem.bank_enable[bank]);
                assert (u_mutant.u_burst_mem.bank_enable[bank] && u_mutant.u_burst_mem.bank_write[bank]
                        && !u_mutant.u_burst_mem.bank_read[bank]);
                assert (u_mutant.u_burst_mem.bank_addr[bank] == extra_word_2[9:0]);
            end else begin
                assert (u_design.u_burst_mem.bank_enable[bank] == u_mutant.u_burst_mem.bank_enable[bank]);
                assert (u_design.u_burst_mem.bank_write[bank] == u_mutant.u_burst_mem.bank_write[bank]);
                assert (u_design.u_burst_mem.bank_read[bank] == u_mutant.u_burst_mem.bank_read[bank]);
                assert (!u_design.u_burst_mem.bank_enable[bank]
                        || u_design.u_burst_mem.bank_addr[bank] == u_mutant.u_burst_mem.bank_addr[bank]);
            end
        end
    end

endmodule
