// Core logic below the pad ring: clocking, resets and the units
module dda_core (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       test_mode,
    input  logic [3:0] scan_in,
    output logic [3:0] scan_out,
    input  logic       adc_clk,
    input  logic [7:0] adc_i,
    input  logic [7:0] adc_q,
    input  logic       adc_gate,
    input  logic       adc_burst,
    output logic       fe_clk,
    output logic [7:0] fe_data,
    output logic       fe_strobe,
    output logic       wf_clk,
    output logic [7:0] wf_data,
    output logic       wf_valid,
    input  logic       spi_sclk,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       irq
);

    logic         adc_clock;
    logic         spi_clock;
    logic         core_rst_n;
    logic         adc_rst_n;
    logic         adc_settings_rst_n;
    logic         adc_reset;
    logic         adc_reset_request;
    logic         adc_reset_in_n;
    logic         adc_reset_seen;
    logic         capture_abort;

    logic         fe_clk_divider;
    logic         wf_clk_divider;
    logic         fwd_phase;

    logic [5:0]   setting_offset;
    logic [3:0]   setting_gain;
    logic         setting_toggle;
    logic         setting_ack;
    logic         gate_ignored_toggle;
    logic         capture_write;
    logic [65:0]  capture_word;

    logic         fifo_valid;
    logic [65:0]  fifo_data;
    logic         fifo_pop;
    logic         adc_held;
    logic         adc_reset_done;

    logic [7:0]   rx_byte;
    logic         rx_first;
    logic         rx_toggle;
    logic [15:0]  tx_word;
    logic         tx_ready_toggle;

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

    logic [15:0]  geo_step;
    logic [5:0]   loc_base;
    logic [5:0]   retire_slot;
    logic [1:0]   retire_count;
    logic [5:0]   shift_index_a;
    logic [5:0]   shift_index_b;
    logic [7:0]   shift_a;
    logic [7:0]   shift_b;

    logic [7:0]   threshold;
    logic [6:0]   track_gate;
    logic [3:0]   alpha_shift;
    logic [3:0]   beta_shift;
    logic [4:0]   target_exp;
    logic         wr_delay;
    logic         wr_rate;
    logic         wr_gain;
    logic [15:0]  wr_value;
    logic [15:0]  loop_delay;
    logic [15:0]  loop_rate;
    logic [7:0]   loop_gain;

    logic         cmd_send;
    logic [15:0]  cmd_delay;
    logic [7:0]   cmd_gain;
    logic [7:0]   cmd_seq;
    logic         burst_done;
    logic         waveform_done;

    logic         trk_valid;
    logic         trk_pass;
    logic [6:0]   trk_gate;
    logic [31:0]  trk_power;
    logic [16:0]  trk_delta;
    logic         trk_done;
    logic [14:0]  trk_pos;
    logic         loop_start;
    logic         loop_coast;
    logic         wf_word_valid;
    logic [31:0]  wf_word_data;
    logic         wf_word_last;
    logic         wf_word_ready;

    // Scan outputs
    // The flow stitches each chain's last register to the gate's A input,
    // which is tied low until then. The gate keeps the output pads quiet
    // in functional mode.
    for (genvar chain = 0; chain < 4; chain++) begin : g_scan_out
        sg13g2_and2_1 u_gate (
            .A (1'b0),
            .B (test_mode),
            .X (scan_out[chain])
        );
    end

    // Test clocks
    clock_mux u_adc_clock_mux (
        .clk_func    (adc_clk),
        .clk_test    (clk),
        .select_test (test_mode),
        .clk_out     (adc_clock)
    );

    clock_mux u_spi_clock_mux (
        .clk_func    (spi_sclk),
        .clk_test    (clk),
        .select_test (test_mode),
        .clk_out     (spi_clock)
    );

    // Resets
    // The register-bit ADC reset is gated off in test mode ahead of the
    // synchronizer's bypass, so that in test only rst_n resets the ADC side.
    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    assign adc_reset_request = adc_reset & ~test_mode;
    assign adc_reset_in_n = rst_n & ~adc_reset_request;

    reset_sync u_adc_reset (
        .clk       (adc_clock),
        .rst_n_in  (adc_reset_in_n),
        .test_mode (test_mode),
        .rst_n_out (adc_rst_n)
    );

    reset_sync u_adc_settings_reset (
        .clk       (adc_clock),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (adc_settings_rst_n)
    );

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            adc_reset_seen <= 1'b0;
            capture_abort <= 1'b0;
        end else begin
            adc_reset_seen <= adc_reset_request;
            capture_abort <= adc_reset_request & ~adc_reset_seen;
        end
    end

    // Forwarded clocks
    // Both dividers leave reset together, so fe_clk and wf_clk are in phase,
    // and fwd_phase is high in the cycle before each of their rising edges.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fe_clk_divider <= 1'b0;
            wf_clk_divider <= 1'b0;
            fwd_phase <= 1'b1;
        end else begin
            fe_clk_divider <= ~fe_clk_divider;
            wf_clk_divider <= ~wf_clk_divider;
            fwd_phase <= ~fwd_phase;
        end
    end

    assign fe_clk = fe_clk_divider;
    assign wf_clk = wf_clk_divider;

    // ADC capture and FIFO
    capture_settings u_capture_settings (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .window_offset  (loop_delay[5:0]),
        .fine_gain      (loop_gain[3:0]),
        .resend         (adc_reset_done),
        .setting_offset (setting_offset),
        .setting_gain   (setting_gain),
        .setting_toggle (setting_toggle),
        .setting_ack    (setting_ack)
    );

    adc_capture u_adc_capture (
        .adc_clk             (adc_clock),
        .rst_n               (adc_rst_n),
        .settings_rst_n      (adc_settings_rst_n),
        .adc_i               (adc_i),
        .adc_q               (adc_q),
        .adc_gate            (adc_gate),
        .adc_burst           (adc_burst),
        .setting_offset      (setting_offset),
        .setting_gain        (setting_gain),
        .setting_toggle      (setting_toggle),
        .setting_ack         (setting_ack),
        .gate_ignored_toggle (gate_ignored_toggle),
        .fifo_write          (capture_write),
        .fifo_word           (capture_word)
    );

    adc_fifo u_adc_fifo (
        .wr_clk     (adc_clock),
        .wr_rst_n   (adc_rst_n),
        .wr_en      (capture_write),
        .wr_data    (capture_word),
        .rd_clk     (clk),
        .rd_rst_n   (core_rst_n),
        .adc_reset  (adc_reset_request),
        .scan_en    (scan_en),
        .fifo_valid (fifo_valid),
        .fifo_data  (fifo_data),
        .fifo_pop   (fifo_pop),
        .read_held  (adc_held),
        .reset_done (adc_reset_done)
    );

    // SPI and registers
    spi_slave u_spi_slave (
        .spi_sclk        (spi_clock),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .spi_miso        (spi_miso),
        .rx_byte         (rx_byte),
        .rx_first        (rx_first),
        .rx_toggle       (rx_toggle),
        .tx_word         (tx_word),
        .tx_ready_toggle (tx_ready_toggle)
    );

    reg_file u_reg_file (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .rx_byte             (rx_byte),
        .rx_first            (rx_first),
        .rx_toggle           (rx_toggle),
        .tx_word             (tx_word),
        .tx_ready_toggle     (tx_ready_toggle),
        .adc_reset           (adc_reset),
        .adc_reset_done      (adc_reset_done),
        .adc_held            (adc_held),
        .gate_ignored_toggle (gate_ignored_toggle),
        .burst_accept        (burst_accept),
        .burst_abort         (burst_abort),
        .start_dropped       (start_dropped),
        .start_refused       (start_refused),
        .capturing           (capturing),
        .doppler_busy        (doppler_busy),
        .stack_clearing      (stack_clearing),
        .retire_busy         (retire_busy),
        .abort_stream_busy   (abort_stream_busy),
        .burst_done          (burst_done),
        .waveform_done       (waveform_done),
        .irq                 (irq),
        .geo_step            (geo_step),
        .loc_base            (loc_base),
        .retire_slot         (retire_slot),
        .retire_count        (retire_count),
        .shift_index_a       (shift_index_a),
        .shift_index_b       (shift_index_b),
        .shift_a             (shift_a),
        .shift_b             (shift_b),
        .threshold           (threshold),
        .track_gate          (track_gate),
        .alpha_shift         (alpha_shift),
        .beta_shift          (beta_shift),
        .target_exp          (target_exp),
        .wr_delay            (wr_delay),
        .wr_rate             (wr_rate),
        .wr_gain             (wr_gain),
        .wr_value            (wr_value),
        .loop_delay          (loop_delay),
        .loop_rate           (loop_rate),
        .loop_gain           (loop_gain)
    );

    // Transform engine with burst memory
    fft_engine u_fft_engine (
        .clk               (clk),
        .rst_n             (core_rst_n),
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

    // Detect, stack, retrack and stream
    detect_stack u_detect_stack (
        .clk               (clk),
        .rst_n             (core_rst_n),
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
        .rst_n        (core_rst_n),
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

    // Output ports
    fe_cmd u_fe_cmd (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .fwd_phase  (fwd_phase),
        .cmd_send   (cmd_send),
        .cmd_delay  (cmd_delay),
        .cmd_gain   (cmd_gain),
        .cmd_seq    (cmd_seq),
        .fe_data    (fe_data),
        .fe_strobe  (fe_strobe),
        .frame_done (burst_done)
    );

    wf_out u_wf_out (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .fwd_phase     (fwd_phase),
        .word_valid    (wf_word_valid),
        .word_data     (wf_word_data),
        .word_last     (wf_word_last),
        .word_ready    (wf_word_ready),
        .wf_data       (wf_data),
        .wf_valid      (wf_valid),
        .waveform_done (waveform_done)
    );

endmodule
