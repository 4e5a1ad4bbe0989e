// Detect and stack: squares the Doppler beams into the stack memory, steering
// each beam to the lane that owns banks {L[5], x}. After the Doppler pass a
// sequencer feeds each retired location twice to the retracker, waits for the
// loop's command, then streams every location to the waveform port and clears
// it. An aborted burst's retirements wait in a queue of two entries and stream
// unretracked.
module detect_stack (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         dop_valid,
    input  logic [4:0]   dop_beam,
    input  logic [5:0]   dop_bin,
    input  logic [127:0] dop_data,
    input  logic         doppler_start,
    input  logic         doppler_done,
    input  logic         burst_accept,
    input  logic         burst_abort,
    output logic         stack_clearing,
    output logic         retire_busy,
    output logic         abort_stream_busy,
    output logic         abort_waiting,

    input  logic [5:0]   loc_base,
    input  logic [5:0]   retire_slot,
    input  logic [1:0]   retire_count,
    output logic [5:0]   shift_index_a,
    output logic [5:0]   shift_index_b,
    input  logic [7:0]   shift_a,
    input  logic [7:0]   shift_b,
    input  logic [15:0]  loop_delay,

    output logic         trk_valid,
    output logic         trk_pass,
    output logic [6:0]   trk_gate,
    output logic [31:0]  trk_power,
    output logic [16:0]  trk_delta,
    input  logic         trk_done,
    input  logic [14:0]  trk_pos,
    output logic         loop_start,
    output logic         loop_coast,
    input  logic         cmd_send,
    input  logic [7:0]   cmd_seq,

    output logic         wf_word_valid,
    output logic [31:0]  wf_word_data,
    output logic         wf_word_last,
    input  logic         wf_word_ready,
    input  logic         waveform_done
);

    typedef enum logic [3:0] {
        CLEAR,
        IDLE,
        STACK,
        DRAIN,
        PEAK,
        PAUSE,
        LEVEL,
        RESULT,
        LOOP,
        HEADER,
        FRAME,
        ERASE,
        FINISH
    } state_t;

    state_t       state;
    logic [9:0]   clear_count;
    logic [6:0]   gate;
    logic [1:0]   index;
    logic [1:0]   count;
    logic [5:0]   slot;
    logic [5:0]   location;
    logic         aborted;
    logic         frame_open;
    logic [7:0]   frame_seq;
    logic [14:0]  position [3];
    logic         go_loop;
    logic         issue;
    logic         issue_pass;
    logic         issue_frame;

    logic         pending_take;
    logic         pending_put;
    logic         pending_head;
    logic         pending_tail;
    logic [1:0]   pending_valid;
    logic [1:0]   pending_seq_wait;
    logic [1:0]   pending_count [2];
    logic [5:0]   pending_slot [2];
    logic [7:0]   pending_seq [2];
    logic [1:0]   seq_due;
    logic         seq_entry [2];

    logic [15:0]  burst_delay;
    logic         delay_gclk;
    logic [63:0]  fresh;
    logic         fresh_load;
    logic         fresh_gclk;
    logic [15:0]  ref_delay [64];
    logic         ref_gclk [64];

    logic         valid_0;
    logic [4:0]   beam_0;
    logic [5:0]   bin_0;
    logic [127:0] data_0;
    logic         input_gclk;
    logic [5:0]   loc_0;
    logic         valid_1;
    logic [5:0]   bin_1;
    logic [5:0]   loc_1;
    logic [7:0]   shift_1 [2];
    logic [127:0] data_1;
    logic         steer_gclk;

    logic         lane_stack [2];
    logic [9:0]   lane_stack_addr [2];
    logic         lane_mask_low [2];
    logic         lane_mask_high [2];
    logic [16:0]  lane_delta [2];
    logic         req_read [2];
    logic         req_add [2];
    logic         req_bank [2];
    logic [9:0]   req_addr [2];
    logic         req_mask_low [2];
    logic         req_mask_high [2];
    logic [63:0]  req_sample [2];
    logic         sample_gclk [2];
    logic         clear_valid [2];
    logic         clear_both;
    logic         clear_bank;
    logic [9:0]   clear_addr;
    logic [63:0]  read_data [2];

    logic         tag_valid [3];
    logic         tag_frame [3];
    logic         tag_pass [3];
    logic         tag_lane [3];
    logic [6:0]   tag_gate [3];
    logic [63:0]  tag_word;
    logic [31:0]  tag_power;
    logic         word_load;
    logic         word_gclk;
    logic         position_gclk;

    // Burst delay and location references
    clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (burst_accept),
        .test_enable (scan_en),
        .gated_clk   (delay_gclk)
    );

    always_ff @(posedge delay_gclk) begin
        burst_delay <= loop_delay;
    end

    // Each reference loads only at the Doppler start that finds its location fresh
    for (genvar entry = 0; entry < 64; entry++) begin : g_ref
        logic [15:0] value;

        clock_gate u_ref_gate (
            .clk         (clk),
            .enable      (doppler_start & fresh[entry]),
            .test_enable (scan_en),
            .gated_clk   (ref_gclk[entry])
        );

        always_ff @(posedge ref_gclk[entry]) begin
            value <= burst_delay;
        end

        assign ref_delay[entry] = value;
    end

    assign fresh_load = doppler_start | ((state == ERASE) & (gate[5:0] == 6'd63));

    clock_gate u_fresh_gate (
        .clk         (clk),
        .enable      (fresh_load),
        .test_enable (scan_en),
        .gated_clk   (fresh_gclk)
    );

    always_ff @(posedge fresh_gclk or negedge rst_n) begin
        if (!rst_n) begin
            fresh <= {64{1'b1}};
        end else if (doppler_start) begin
            fresh <= 64'd0;
        end else begin
            fresh[location] <= 1'b1;
        end
    end

    // Stage 0: input registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_0 <= 1'b0;
            valid_1 <= 1'b0;
        end else begin
            valid_0 <= dop_valid;
            valid_1 <= valid_0;
        end
    end

    always_ff @(posedge clk) begin
        beam_0 <= dop_beam;
        bin_0 <= dop_bin;
    end

    // Beam data loads only with a valid beam, and each later stage only
    // with the valid bit of the stage before. Nothing reads a stage's data
    // while its valid bit is low.
    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (dop_valid),
        .test_enable (scan_en),
        .gated_clk   (input_gclk)
    );

    always_ff @(posedge input_gclk) begin
        data_0 <= dop_data;
    end

    assign shift_index_a = {1'b0, beam_0};
    assign shift_index_b = {1'b1, beam_0};
    assign loc_0 = loc_base + {1'b0, beam_0};

    // Stage 1: steer beams to lanes by L[5]
    always_ff @(posedge clk) begin
        bin_1 <= bin_0;
        if (state == STACK || state == DRAIN) begin
            loc_1 <= loc_0;
        end else begin
            loc_1 <= location;
        end
        if (loc_0[5]) begin
            shift_1[0] <= shift_b;
            shift_1[1] <= shift_a;
        end else begin
            shift_1[0] <= shift_a;
            shift_1[1] <= shift_b;
        end
    end

    clock_gate u_steer_gate (
        .clk         (clk),
        .enable      (valid_0),
        .test_enable (scan_en),
        .gated_clk   (steer_gclk)
    );

    always_ff @(posedge steer_gclk) begin
        if (loc_0[5]) begin
            data_1 <= {data_0[63:0], data_0[127:64]};
        end else begin
            data_1 <= data_0;
        end
    end

    // Gate of bin m in each lane, and the half or halves it touches
    for (genvar lane = 0; lane < 2; lane++) begin : g_address
        logic [15:0] reference;
        logic [17:0] first_gate;
        logic [11:0] region;

        assign reference = ref_delay[{lane[0], loc_1[4:0]}];
        assign lane_delta[lane] = {1'b0, burst_delay} - {1'b0, reference};
        assign first_gate = {lane_delta[lane][16], lane_delta[lane]}
                          + {{10{shift_1[lane][7]}}, shift_1[lane]}
                          + {12'd0, bin_1};
        assign region = first_gate[17:6];
        assign lane_mask_low[lane] = (region == 12'hfff) | (region == 12'h000);
        assign lane_mask_high[lane] = (region == 12'h000) | (region == 12'h001);
        assign lane_stack[lane] = valid_1 & (lane_mask_low[lane] | lane_mask_high[lane]);
        assign lane_stack_addr[lane] = {loc_1[4:1], first_gate[5:0]};
    end

    always_ff @(posedge clk) begin
        trk_delta <= loc_1[5] ? lane_delta[1] : lane_delta[0];
    end

    // Stage 2: lane requests, from stacking or from the sequencer
    assign issue_pass = (state == PEAK) | (state == LEVEL);
    assign issue_frame = (state == FRAME) & wf_word_valid & wf_word_ready & !wf_word_last;
    assign issue = issue_pass | issue_frame;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_read[0] <= 1'b0;
            req_read[1] <= 1'b0;
            req_add[0] <= 1'b0;
            req_add[1] <= 1'b0;
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                req_read[lane] <= lane_stack[lane] | (issue & (location[5] == (lane == 1)));
                req_add[lane] <= lane_stack[lane];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            if (valid_1) begin
                req_bank[lane] <= loc_1[0];
                req_addr[lane] <= lane_stack_addr[lane];
            end else begin
                req_bank[lane] <= location[0];
                req_addr[lane] <= {location[4:1], gate[5:0]};
            end
            req_mask_low[lane] <= lane_mask_low[lane];
            req_mask_high[lane] <= lane_mask_high[lane];
        end
    end

    // The lanes square a sample only with req_add, which needs valid_1
    for (genvar lane = 0; lane < 2; lane++) begin : g_sample
        logic [63:0] sample;

        clock_gate u_sample_gate (
            .clk         (clk),
            .enable      (valid_1),
            .test_enable (scan_en),
            .gated_clk   (sample_gclk[lane])
        );

        always_ff @(posedge sample_gclk[lane]) begin
            sample <= data_1[64 * lane +: 64];
        end

        assign req_sample[lane] = sample;
    end

    // Clears: every bank after reset, one location after its frame
    assign clear_both = (state == CLEAR);
    assign clear_bank = location[0];
    assign clear_addr = (state == CLEAR) ? clear_count : {location[4:1], gate[5:0]};
    assign clear_valid[0] = (state == CLEAR) | ((state == ERASE) & !location[5]);
    assign clear_valid[1] = (state == CLEAR) | ((state == ERASE) & location[5]);

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        stack_lane u_lane (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .req_read      (req_read[lane]),
            .req_add       (req_add[lane]),
            .req_bank      (req_bank[lane]),
            .req_addr      (req_addr[lane]),
            .req_mask_low  (req_mask_low[lane]),
            .req_mask_high (req_mask_high[lane]),
            .req_sample    (req_sample[lane]),
            .clear_valid   (clear_valid[lane]),
            .clear_both    (clear_both),
            .clear_bank    (clear_bank),
            .clear_addr    (clear_addr),
            .read_data     (read_data[lane])
        );
    end

    // Retire read tags, aligned with the lane read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid[0] <= 1'b0;
            tag_valid[1] <= 1'b0;
            tag_valid[2] <= 1'b0;
        end else begin
            tag_valid[0] <= issue;
            tag_valid[1] <= tag_valid[0];
            tag_valid[2] <= tag_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        tag_frame[0] <= issue_frame;
        tag_pass[0] <= (state == LEVEL);
        tag_lane[0] <= location[5];
        tag_gate[0] <= gate;
        for (int stage = 1; stage < 3; stage++) begin
            tag_frame[stage] <= tag_frame[stage - 1];
            tag_pass[stage] <= tag_pass[stage - 1];
            tag_lane[stage] <= tag_lane[stage - 1];
            tag_gate[stage] <= tag_gate[stage - 1];
        end
    end

    assign tag_word = tag_lane[2] ? read_data[1] : read_data[0];
    assign tag_power = tag_gate[2][6] ? tag_word[63:32] : tag_word[31:0];

    // Gate stream to the retracker
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trk_valid <= 1'b0;
        end else begin
            trk_valid <= tag_valid[2] & !tag_frame[2];
        end
    end

    always_ff @(posedge clk) begin
        trk_pass <= tag_pass[2];
        trk_gate <= tag_gate[2];
        trk_power <= tag_power;
    end

    // Waveform words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wf_word_valid <= 1'b0;
            wf_word_last <= 1'b0;
        end else if (state == HEADER) begin
            wf_word_valid <= 1'b1;
            wf_word_last <= 1'b0;
        end else if (tag_valid[2] & tag_frame[2]) begin
            wf_word_valid <= 1'b1;
            wf_word_last <= (tag_gate[2] == 7'd127);
        end else if (wf_word_ready) begin
            wf_word_valid <= 1'b0;
        end
    end

    assign word_load = (state == HEADER) | (tag_valid[2] & tag_frame[2]);

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_en),
        .gated_clk   (word_gclk)
    );

    always_ff @(posedge word_gclk or negedge rst_n) begin
        if (!rst_n) begin
            wf_word_data <= 32'd0;
        end else if (state == HEADER) begin
            wf_word_data <= {aborted, 1'b0, location, frame_seq, 1'b0, aborted ? 15'd0 : position[index]};
        end else begin
            wf_word_data <= tag_power;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
        end else if (wf_word_valid & wf_word_ready & wf_word_last) begin
            frame_open <= 1'b1;
        end else if (waveform_done) begin
            frame_open <= 1'b0;
        end
    end

    // Aborted bursts waiting to stream, oldest at the head. An abort whose
    // geometry retires a location takes the entry after the last one. Its
    // command is sent two cycles after the abort (loop_start, then cmd_send),
    // and the entry takes that command's sequence number.
    assign pending_take = (state == IDLE) & !doppler_start & pending_valid[pending_head]
                        & !pending_seq_wait[pending_head];
    assign pending_tail = pending_valid[pending_head] ? !pending_head : pending_head;
    assign pending_put = burst_abort & (retire_count != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_head <= 1'b0;
            pending_valid <= 2'b00;
            pending_seq_wait <= 2'b00;
            seq_due <= 2'b00;
            seq_entry[0] <= 1'b0;
            seq_entry[1] <= 1'b0;
            for (int entry = 0; entry < 2; entry++) begin
                pending_count[entry] <= 2'd0;
                pending_slot[entry] <= 6'd0;
                pending_seq[entry] <= 8'd0;
            end
        end else begin
            if (pending_take) begin
                pending_valid[pending_head] <= 1'b0;
                pending_head <= !pending_head;
            end
            if (pending_put) begin
                pending_valid[pending_tail] <= 1'b1;
                pending_seq_wait[pending_tail] <= 1'b1;
                pending_count[pending_tail] <= retire_count;
                pending_slot[pending_tail] <= retire_slot;
            end
            seq_due <= {seq_due[0], pending_put};
            seq_entry[0] <= pending_tail;
            seq_entry[1] <= seq_entry[0];
            if (seq_due[1]) begin
                pending_seq_wait[seq_entry[1]] <= 1'b0;
                pending_seq[seq_entry[1]] <= cmd_seq;
            end
        end
    end

    // Loop update requests
    assign go_loop = ((state == DRAIN) & (gate == 7'd15) & (count == 2'd0))
                   | ((state == RESULT) & trk_done & (index == count - 2'd1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_start <= 1'b0;
            loop_coast <= 1'b0;
        end else begin
            loop_start <= go_loop | burst_abort;
            loop_coast <= burst_abort | (count == 2'd0);
        end
    end

    clock_gate u_position_gate (
        .clk         (clk),
        .enable      ((state == RESULT) & trk_done),
        .test_enable (scan_en),
        .gated_clk   (position_gclk)
    );

    always_ff @(posedge position_gclk) begin
        position[index] <= trk_pos;
    end

    // Sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= CLEAR;
            clear_count <= 10'd0;
            gate <= 7'd0;
            index <= 2'd0;
            count <= 2'd0;
            slot <= 6'd0;
            aborted <= 1'b0;
            frame_seq <= 8'd0;
        end else begin
            case (state)
                CLEAR: begin
                    clear_count <= clear_count + 10'd1;
                    if (clear_count == 10'd1023) begin
                        state <= IDLE;
                    end
                end

                IDLE: begin
                    if (doppler_start) begin
                        state <= STACK;
                        aborted <= 1'b0;
                        count <= retire_count;
                        slot <= retire_slot;
                    end else if (pending_take) begin
                        state <= HEADER;
                        aborted <= 1'b1;
                        count <= pending_count[pending_head];
                        slot <= pending_slot[pending_head];
                        frame_seq <= pending_seq[pending_head];
                        index <= 2'd0;
                    end
                end

                STACK: begin
                    gate <= 7'd0;
                    if (doppler_done) begin
                        state <= DRAIN;
                    end
                end

                DRAIN: begin
                    gate <= gate + 7'd1;
                    index <= 2'd0;
                    if (gate == 7'd15) begin
                        if (count == 2'd0) begin
                            state <= LOOP;
                        end else begin
                            state <= PEAK;
                        end
                        gate <= 7'd0;
                    end
                end

                PEAK: begin
                    gate <= gate + 7'd1;
                    if (gate == 7'd127) begin
                        state <= PAUSE;
                    end
                end

                PAUSE: begin
                    gate <= gate + 7'd1;
                    if (gate == 7'd15) begin
                        state <= LEVEL;
                        gate <= 7'd0;
                    end
                end

                LEVEL: begin
                    gate <= gate + 7'd1;
                    if (gate == 7'd127) begin
                        state <= RESULT;
                    end
                end

                RESULT: begin
                    gate <= 7'd0;
                    if (trk_done) begin
                        if (index == count - 2'd1) begin
                            state <= LOOP;
                        end else begin
                            state <= PEAK;
                            index <= index + 2'd1;
                        end
                    end
                end

                LOOP: begin
                    index <= 2'd0;
                    if (cmd_send) begin
                        frame_seq <= cmd_seq;
                        if (count == 2'd0) begin
                            state <= FINISH;
                        end else begin
                            state <= HEADER;
                        end
                    end
                end

                HEADER: begin
                    gate <= 7'd0;
                    state <= FRAME;
                end

                FRAME: begin
                    if (issue_frame) begin
                        gate <= gate + 7'd1;
                    end
                    if (wf_word_valid & wf_word_ready & wf_word_last) begin
                        state <= ERASE;
                        gate <= 7'd0;
                    end
                end

                ERASE: begin
                    gate <= gate + 7'd1;
                    if (gate[5:0] == 6'd63) begin
                        gate <= 7'd0;
                        if (index == count - 2'd1) begin
                            state <= FINISH;
                        end else begin
                            state <= HEADER;
                            index <= index + 2'd1;
                        end
                    end
                end

                FINISH: begin
                    if (!frame_open) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign location = slot + {4'd0, index};

    // Status
    assign stack_clearing = (state == CLEAR);
    assign retire_busy = (state != CLEAR) & (state != IDLE) & !aborted;
    assign abort_stream_busy = (|pending_valid) | ((state != CLEAR) & (state != IDLE) & aborted);
    assign abort_waiting = (|pending_valid) | pending_put;

endmodule
