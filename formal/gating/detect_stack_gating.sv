// detect_stack against its release-1.0 version, with the clock gates modelled
// and the lanes cut at their ports
module detect_stack_gating (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic dop_valid,
    input  logic [4:0] dop_beam,
    input  logic [5:0] dop_bin,
    input  logic [127:0] dop_data,
    input  logic doppler_start,
    input  logic doppler_done,
    input  logic burst_accept,
    input  logic burst_abort,
    input  logic [5:0] loc_base,
    input  logic [5:0] retire_slot,
    input  logic [1:0] retire_count,
    input  logic [7:0] shift_a,
    input  logic [7:0] shift_b,
    input  logic [15:0] loop_delay,
    input  logic trk_done,
    input  logic [14:0] trk_pos,
    input  logic cmd_send,
    input  logic [7:0] cmd_seq,
    input  logic wf_word_ready,
    input  logic waveform_done
);

    logic release_stack_clearing;
    logic gated_stack_clearing;
    logic release_retire_busy;
    logic gated_retire_busy;
    logic release_abort_stream_busy;
    logic gated_abort_stream_busy;
    logic release_abort_waiting;
    logic gated_abort_waiting;
    logic [5:0] release_shift_index_a;
    logic [5:0] gated_shift_index_a;
    logic [5:0] release_shift_index_b;
    logic [5:0] gated_shift_index_b;
    logic release_trk_valid;
    logic gated_trk_valid;
    logic release_trk_pass;
    logic gated_trk_pass;
    logic [6:0] release_trk_gate;
    logic [6:0] gated_trk_gate;
    logic [31:0] release_trk_power;
    logic [31:0] gated_trk_power;
    logic [16:0] release_trk_delta;
    logic [16:0] gated_trk_delta;
    logic release_loop_start;
    logic gated_loop_start;
    logic release_loop_coast;
    logic gated_loop_coast;
    logic release_wf_word_valid;
    logic gated_wf_word_valid;
    logic [31:0] release_wf_word_data;
    logic [31:0] gated_wf_word_data;
    logic release_wf_word_last;
    logic gated_wf_word_last;
    logic started = 1'b0;

    detect_stack_release u_release (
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
        .stack_clearing    (release_stack_clearing),
        .retire_busy       (release_retire_busy),
        .abort_stream_busy (release_abort_stream_busy),
        .abort_waiting     (release_abort_waiting),
        .loc_base          (loc_base),
        .retire_slot       (retire_slot),
        .retire_count      (retire_count),
        .shift_index_a     (release_shift_index_a),
        .shift_index_b     (release_shift_index_b),
        .shift_a           (shift_a),
        .shift_b           (shift_b),
        .loop_delay        (loop_delay),
        .trk_valid         (release_trk_valid),
        .trk_pass          (release_trk_pass),
        .trk_gate          (release_trk_gate),
        .trk_power         (release_trk_power),
        .trk_delta         (release_trk_delta),
        .trk_done          (trk_done),
        .trk_pos           (trk_pos),
        .loop_start        (release_loop_start),
        .loop_coast        (release_loop_coast),
        .cmd_send          (cmd_send),
        .cmd_seq           (cmd_seq),
        .wf_word_valid     (release_wf_word_valid),
        .wf_word_data      (release_wf_word_data),
        .wf_word_last      (release_wf_word_last),
        .wf_word_ready     (wf_word_ready),
        .waveform_done     (waveform_done)
    );

    detect_stack u_gated (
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
        .stack_clearing    (gated_stack_clearing),
        .retire_busy       (gated_retire_busy),
        .abort_stream_busy (gated_abort_stream_busy),
        .abort_waiting     (gated_abort_waiting),
        .loc_base          (loc_base),
        .retire_slot       (retire_slot),
        .retire_count      (retire_count),
        .shift_index_a     (gated_shift_index_a),
        .shift_index_b     (gated_shift_index_b),
        .shift_a           (shift_a),
        .shift_b           (shift_b),
        .loop_delay        (loop_delay),
        .trk_valid         (gated_trk_valid),
        .trk_pass          (gated_trk_pass),
        .trk_gate          (gated_trk_gate),
        .trk_power         (gated_trk_power),
        .trk_delta         (gated_trk_delta),
        .trk_done          (trk_done),
        .trk_pos           (trk_pos),
        .loop_start        (gated_loop_start),
        .loop_coast        (gated_loop_coast),
        .cmd_send          (cmd_send),
        .cmd_seq           (cmd_seq),
        .wf_word_valid     (gated_wf_word_valid),
        .wf_word_data      (gated_wf_word_data),
        .wf_word_last      (gated_wf_word_last),
        .wf_word_ready     (wf_word_ready),
        .waveform_done     (waveform_done)
    );

    // Mission mode. With scan_en high every gate is open, and the registers
    // whose enable replaced their load condition then load where the
    // release held.
    always_comb begin
        assume (!scan_en);
    end

    // The lanes are cut at their ports. Both copies read the same data
    // while their lane inputs agree, which the stack_lane proof covers with
    // samples that agree only under an add.
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        always_comb begin
            assume (u_gated.read_data[lane] == u_release.read_data[lane]);
            assert (u_gated.req_read[lane] == u_release.req_read[lane]);
            assert (u_gated.req_add[lane] == u_release.req_add[lane]);
            assert (u_gated.req_bank[lane] == u_release.req_bank[lane]);
            assert (u_gated.req_addr[lane] == u_release.req_addr[lane]);
            assert (u_gated.req_mask_low[lane] == u_release.req_mask_low[lane]);
            assert (u_gated.req_mask_high[lane] == u_release.req_mask_high[lane]);
            assert (u_gated.clear_valid[lane] == u_release.clear_valid[lane]);
            if (u_release.req_read[lane] & u_release.req_add[lane]) begin
                assert (u_gated.req_sample[lane] == u_release.req_sample[lane]);
            end
        end
    end

    // The location references are cut in both copies and taken as equal.
    // Their loads are unchanged, and the checks below hold their inputs
    // (burst_delay, fresh and doppler_start) equal.
    for (genvar entry = 0; entry < 64; entry++) begin : g_reference
        always_comb begin
            assume (u_gated.ref_delay[entry] == u_release.ref_delay[entry]);
        end
    end

    // Equal operands give equal lane offsets and first gates
    for (genvar lane = 0; lane < 2; lane++) begin : g_address
        always_comb begin
            if ((u_gated.g_address[lane].reference == u_release.g_address[lane].reference)
                & (u_gated.burst_delay == u_release.burst_delay)) begin
                assume (u_gated.lane_delta[lane] == u_release.lane_delta[lane]);
            end
            if ((u_gated.lane_delta[lane] == u_release.lane_delta[lane])
                & (u_gated.shift_1[lane] == u_release.shift_1[lane])
                & (u_gated.bin_1 == u_release.bin_1)) begin
                assume (u_gated.g_address[lane].first_gate == u_release.g_address[lane].first_gate);
            end
        end
    end

    always_comb begin
        assert (u_gated.clear_both == u_release.clear_both);
        assert (u_gated.clear_bank == u_release.clear_bank);
        assert (u_gated.clear_addr == u_release.clear_addr);
    end

    // Both copies start equal, since many registers have no reset
    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // Registers that load at the same edges in both copies, and the gated
    // data stages while their valid bits are high
    localparam int CHECKS = 39;

    logic [CHECKS-1:0] same;
    logic [1:0]        same_lane;

    assign same[0] = u_gated.state == u_release.state;
    assign same[1] = u_gated.clear_count == u_release.clear_count;
    assign same[2] = u_gated.gate == u_release.gate;
    assign same[3] = u_gated.index == u_release.index;
    assign same[4] = u_gated.count == u_release.count;
    assign same[5] = u_gated.slot == u_release.slot;
    assign same[6] = u_gated.aborted == u_release.aborted;
    assign same[7] = u_gated.frame_open == u_release.frame_open;
    assign same[8] = u_gated.frame_seq == u_release.frame_seq;
    assign same[9] = (u_gated.position[0] == u_release.position[0])
                   & (u_gated.position[1] == u_release.position[1])
                   & (u_gated.position[2] == u_release.position[2]);
    assign same[10] = (u_gated.pending_valid == u_release.pending_valid)
                    & (u_gated.pending_seq_wait == u_release.pending_seq_wait)
                    & (u_gated.pending_head == u_release.pending_head)
                    & (u_gated.pending_count[0] == u_release.pending_count[0])
                    & (u_gated.pending_count[1] == u_release.pending_count[1])
                    & (u_gated.pending_slot[0] == u_release.pending_slot[0])
                    & (u_gated.pending_slot[1] == u_release.pending_slot[1])
                    & (u_gated.pending_seq[0] == u_release.pending_seq[0])
                    & (u_gated.pending_seq[1] == u_release.pending_seq[1])
                    & (u_gated.seq_due == u_release.seq_due)
                    & (u_gated.seq_entry[0] == u_release.seq_entry[0])
                    & (u_gated.seq_entry[1] == u_release.seq_entry[1]);
    assign same[11] = u_gated.burst_delay == u_release.burst_delay;
    assign same[12] = u_gated.fresh == u_release.fresh;
    assign same[13] = u_gated.valid_0 == u_release.valid_0;
    assign same[14] = u_gated.beam_0 == u_release.beam_0;
    assign same[15] = u_gated.bin_0 == u_release.bin_0;
    assign same[16] = !u_release.valid_0 | (u_gated.data_0 == u_release.data_0);
    assign same[17] = u_gated.valid_1 == u_release.valid_1;
    assign same[18] = u_gated.bin_1 == u_release.bin_1;
    assign same[19] = u_gated.loc_1 == u_release.loc_1;
    assign same[20] = (u_gated.shift_1[0] == u_release.shift_1[0])
                    & (u_gated.shift_1[1] == u_release.shift_1[1]);
    assign same[21] = !u_release.valid_1 | (u_gated.data_1 == u_release.data_1);
    assign same[22] = &same_lane;
    assign same[23] = u_gated.trk_delta == u_release.trk_delta;
    assign same[24] = (u_gated.tag_valid[0] == u_release.tag_valid[0])
                    & (u_gated.tag_valid[1] == u_release.tag_valid[1])
                    & (u_gated.tag_valid[2] == u_release.tag_valid[2]);
    assign same[25] = (u_gated.tag_frame[0] == u_release.tag_frame[0])
                    & (u_gated.tag_frame[1] == u_release.tag_frame[1])
                    & (u_gated.tag_frame[2] == u_release.tag_frame[2]);
    assign same[26] = (u_gated.tag_pass[0] == u_release.tag_pass[0])
                    & (u_gated.tag_pass[1] == u_release.tag_pass[1])
                    & (u_gated.tag_pass[2] == u_release.tag_pass[2]);
    assign same[27] = (u_gated.tag_lane[0] == u_release.tag_lane[0])
                    & (u_gated.tag_lane[1] == u_release.tag_lane[1])
                    & (u_gated.tag_lane[2] == u_release.tag_lane[2]);
    assign same[28] = (u_gated.tag_gate[0] == u_release.tag_gate[0])
                    & (u_gated.tag_gate[1] == u_release.tag_gate[1])
                    & (u_gated.tag_gate[2] == u_release.tag_gate[2]);
    assign same[29] = u_gated.trk_valid == u_release.trk_valid;
    assign same[30] = u_gated.trk_pass == u_release.trk_pass;
    assign same[31] = u_gated.trk_gate == u_release.trk_gate;
    assign same[32] = u_gated.trk_power == u_release.trk_power;
    assign same[33] = u_gated.wf_word_valid == u_release.wf_word_valid;
    assign same[34] = u_gated.wf_word_last == u_release.wf_word_last;
    assign same[35] = u_gated.wf_word_data == u_release.wf_word_data;
    assign same[36] = u_gated.loop_start == u_release.loop_start;
    assign same[37] = u_gated.loop_coast == u_release.loop_coast;
    assign same[38] = (u_gated.req_read[0] == u_release.req_read[0])
                    & (u_gated.req_read[1] == u_release.req_read[1])
                    & (u_gated.req_add[0] == u_release.req_add[0])
                    & (u_gated.req_add[1] == u_release.req_add[1])
                    & (u_gated.req_bank[0] == u_release.req_bank[0])
                    & (u_gated.req_bank[1] == u_release.req_bank[1])
                    & (u_gated.req_addr[0] == u_release.req_addr[0])
                    & (u_gated.req_addr[1] == u_release.req_addr[1])
                    & (u_gated.req_mask_low[0] == u_release.req_mask_low[0])
                    & (u_gated.req_mask_low[1] == u_release.req_mask_low[1])
                    & (u_gated.req_mask_high[0] == u_release.req_mask_high[0])
                    & (u_gated.req_mask_high[1] == u_release.req_mask_high[1]);

    for (genvar lane = 0; lane < 2; lane++) begin : g_sample
        assign same_lane[lane] = !u_release.req_add[lane]
                               | (u_gated.req_sample[lane] == u_release.req_sample[lane]);
    end

    // A retire reads position[index] only below its count, so index never
    // reaches 3, where both copies would read past the array. An aborted
    // burst waits only with a location to retire, since the stream that
    // takes it always starts with a header.
    logic [2:0] sequence_valid;
    logic       retiring;

    assign retiring = (u_release.state == 4'd4) | (u_release.state == 4'd5) | (u_release.state == 4'd6)
                    | (u_release.state == 4'd7) | (u_release.state == 4'd9) | (u_release.state == 4'd10)
                    | (u_release.state == 4'd11);
    assign sequence_valid[0] = u_release.index != 2'd3;
    assign sequence_valid[1] = !retiring | (u_release.index < u_release.count);
    assign sequence_valid[2] = (!u_release.pending_valid[0] | (u_release.pending_count[0] != 2'd0))
                             & (!u_release.pending_valid[1] | (u_release.pending_count[1] != 2'd0));

    always_comb begin
        if (!started) begin
            assume (&same);
            assume (&sequence_valid);
        end
        for (int index = 0; index < CHECKS; index++) begin
            assert (same[index]);
        end
        assert (sequence_valid[0]);
        assert (sequence_valid[1]);
        assert (sequence_valid[2]);
    end

    // Outputs
    always_comb begin
        assert (gated_stack_clearing == release_stack_clearing);
        assert (gated_retire_busy == release_retire_busy);
        assert (gated_abort_stream_busy == release_abort_stream_busy);
        assert (gated_abort_waiting == release_abort_waiting);
        assert (gated_shift_index_a == release_shift_index_a);
        assert (gated_shift_index_b == release_shift_index_b);
        assert (gated_trk_valid == release_trk_valid);
        assert (gated_trk_pass == release_trk_pass);
        assert (gated_trk_gate == release_trk_gate);
        assert (gated_trk_power == release_trk_power);
        assert (gated_trk_delta == release_trk_delta);
        assert (gated_loop_start == release_loop_start);
        assert (gated_loop_coast == release_loop_coast);
        assert (gated_wf_word_valid == release_wf_word_valid);
        assert (gated_wf_word_data == release_wf_word_data);
        assert (gated_wf_word_last == release_wf_word_last);
    end

endmodule
