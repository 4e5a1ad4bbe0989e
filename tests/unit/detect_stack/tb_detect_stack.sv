// Unit testbench of detect_stack, retracker and wf_out against reference.py
module tb_detect_stack;

    localparam int MAX_STIM = 4096;
    localparam int MAX_DATA = 32768;
    localparam int MAX_COMMANDS = 256;
    localparam int MAX_FRAME_BYTES = 64 * 516;

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         fwd_phase = 1'b0;
    logic         gates_open = 1'b0;

    logic         dop_valid = 1'b0;
    logic [4:0]   dop_beam = 5'd0;
    logic [5:0]   dop_bin = 6'd0;
    logic [127:0] dop_data = 128'd0;
    logic         doppler_start = 1'b0;
    logic         doppler_done = 1'b0;
    logic         burst_accept = 1'b0;
    logic         burst_abort = 1'b0;
    logic         stack_clearing;
    logic         retire_busy;
    logic         abort_stream_busy;
    logic         abort_waiting;

    logic [5:0]   loc_base = 6'd0;
    logic [5:0]   retire_slot = 6'd0;
    logic [1:0]   retire_count = 2'd0;
    logic [5:0]   shift_index_a;
    logic [5:0]   shift_index_b;
    logic [7:0]   shift_table [64];
    logic [15:0]  loop_delay;
    logic [15:0]  loop_rate;
    logic [7:0]   loop_gain;

    logic [7:0]   threshold = 8'd128;
    logic [6:0]   track_gate = 7'd32;
    logic [3:0]   alpha_shift = 4'd1;
    logic [3:0]   beta_shift = 4'd3;
    logic [4:0]   target_exp = 5'd24;
    logic         wr_delay = 1'b0;
    logic         wr_rate = 1'b0;
    logic         wr_gain = 1'b0;
    logic [15:0]  wr_value = 16'd0;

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
    logic         wf_word_ready;
    logic         waveform_done;
    logic [7:0]   wf_data;
    logic         wf_valid;

    // Units under test
    detect_stack u_stack (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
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
        .shift_a           (shift_table[shift_index_a]),
        .shift_b           (shift_table[shift_index_b]),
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
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (gates_open),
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
        .trk_done    (trk_done),
        .trk_pos     (trk_pos),
        .loop_start  (loop_start),
        .loop_coast  (loop_coast),
        .loop_delay  (loop_delay),
        .loop_rate   (loop_rate),
        .loop_gain   (loop_gain),
        .cmd_send    (cmd_send),
        .cmd_delay   (cmd_delay),
        .cmd_gain    (cmd_gain),
        .cmd_seq     (cmd_seq)
    );

    wf_out u_wf_out (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (gates_open),
        .fwd_phase     (fwd_phase),
        .word_valid    (wf_word_valid),
        .word_data     (wf_word_data),
        .word_last     (wf_word_last),
        .word_ready    (wf_word_ready),
        .wf_data       (wf_data),
        .wf_valid      (wf_valid),
        .waveform_done (waveform_done)
    );

    always #5 clk = ~clk;

    // Case files
    logic [31:0]  counts [4];
    logic [31:0]  stim [MAX_STIM];
    logic [127:0] data [MAX_DATA];
    logic [11:0]  order [MAX_DATA];
    logic [31:0]  expect_commands [MAX_COMMANDS];
    logic [7:0]   expect_frames [MAX_FRAME_BYTES];

    // A level formed while THRESHOLD changes may take the old value or the
    // new one, so its location's frame and its command may follow either
    logic [31:0]  other_commands [MAX_COMMANDS];
    logic [7:0]   other_frames [MAX_FRAME_BYTES];

    int errors = 0;
    int hold_cycles = 0;
    int hold_left = 0;
    int finish_waits = 0;
    int commands_seen = 0;
    int frames_seen = 0;
    int frame_bytes = 0;
    int idle_launches = 2;
    int frame_base;
    logic [7:0] frame_buffer [516];
    int data_index = 0;
    int break_parity = 0;
    int latency = 0;
    int latency_worst = 0;
    logic latency_running = 1'b0;
    logic launched = 1'b0;
    logic last_word_taken = 1'b0;
    logic [7:0] held_data = 8'd0;
    logic held_valid = 1'b0;
    logic retire_busy_before = 1'b0;
    logic loop_write_armed = 1'b0;
    logic [1:0] loop_write_register;
    logic [15:0] loop_write_value;
    int level_write_delay = 0;
    logic level_write_armed = 1'b0;
    logic [7:0] level_write_value;
    int quiet_left = 0;
    logic chose_expected = 1'b0;
    logic chose_other = 1'b0;
    int frame_wrong;
    int frame_wrong_other;
    logic frame_differs;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at %0t: %s", $time, message);
        end
    endtask

    // Forwarded clock phase: high in the cycle before each wf_clk rise.
    // With +hold_phase=N it stays low for N cycles after every last word,
    // so that waveform_done comes after the sequencer's 64 erase cycles.
    always @(posedge clk) begin
        launched <= fwd_phase;
        last_word_taken <= wf_word_valid & wf_word_ready & wf_word_last;
    end

    always @(negedge clk) begin
        if (hold_left > 0) begin
            hold_left--;
        end else begin
            fwd_phase <= !fwd_phase;
            if (last_word_taken) begin
                hold_left = hold_cycles;
            end
        end
    end

    // Sequencer in FINISH (encoding 12) while the last frame still streams
    always @(negedge clk) begin
        if (rst_n && u_stack.state == 4'd12 && u_stack.frame_open) begin
            finish_waits++;
        end
    end

    // Bank access check: a read and a write never meet in one macro, and
    // nothing is read while the reset clear runs
    always @(negedge clk) begin
        if (rst_n) begin
            if (u_stack.g_lane[0].u_lane.g_bank[0].bank_read & u_stack.g_lane[0].u_lane.g_bank[0].bank_write) fail("read and write meet in bank 0");
            if (u_stack.g_lane[0].u_lane.g_bank[1].bank_read & u_stack.g_lane[0].u_lane.g_bank[1].bank_write) fail("read and write meet in bank 1");
            if (u_stack.g_lane[1].u_lane.g_bank[0].bank_read & u_stack.g_lane[1].u_lane.g_bank[0].bank_write) fail("read and write meet in bank 2");
            if (u_stack.g_lane[1].u_lane.g_bank[1].bank_read & u_stack.g_lane[1].u_lane.g_bank[1].bank_write) fail("read and write meet in bank 3");
            if (stack_clearing & (u_stack.g_lane[0].u_lane.req_read | u_stack.g_lane[1].u_lane.req_read)) fail("stack read during the reset clear");
        end
    end

    // Cycles from doppler_done to cmd_send
    always @(negedge clk) begin
        if (doppler_done) begin
            latency_running = 1'b1;
            latency = 0;
        end else if (latency_running) begin
            latency++;
        end
        if (cmd_send && latency_running) begin
            latency_running = 1'b0;
            if (latency > latency_worst) latency_worst = latency;
        end
    end

    // Commands
    always @(negedge clk) begin
        if (rst_n && cmd_send) begin
            if (commands_seen >= counts[2]) begin
                fail("unexpected command");
            end else if ({cmd_delay, cmd_gain, cmd_seq} === expect_commands[commands_seen]) begin
                if (other_commands[commands_seen] !== expect_commands[commands_seen]) chose_expected = 1'b1;
            end else if ({cmd_delay, cmd_gain, cmd_seq} === other_commands[commands_seen]) begin
                chose_other = 1'b1;
            end else begin
                fail($sformatf("command %0d is delay %0d gain %02x seq %0d, expected delay %0d gain %02x seq %0d",
                               commands_seen, cmd_delay, cmd_gain, cmd_seq,
                               expect_commands[commands_seen][31:16], expect_commands[commands_seen][15:8],
                               expect_commands[commands_seen][7:0]));
            end
            commands_seen++;
        end
    end

    // Waveform port, sampled in the cycle after each launch edge
    always @(negedge clk) begin
        if (rst_n) begin
            if (!launched) begin
                if (wf_valid !== held_valid || wf_data !== held_data) fail("waveform port changed off the wf_clk edge");
            end else begin
                held_valid = wf_valid;
                held_data = wf_data;
                if (wf_valid) begin
                    if (frame_bytes == 0 && idle_launches < 1) fail("no idle wf_clk period between frames");
                    if (frame_bytes < 516) frame_buffer[frame_bytes] = wf_data;
                    frame_bytes++;
                    idle_launches = 0;
                end else begin
                    if (wf_data !== 8'd0) fail("wf_data not 0 between frames");
                    // A frame is compared whole once it ends, so a frame cut by reset is dropped
                    if (frame_bytes != 0) begin
                        frame_base = frames_seen * 516;
                        if (frame_bytes != 516) fail($sformatf("frame %0d has %0d bytes", frames_seen, frame_bytes));
                        if (frames_seen >= counts[3]) begin
                            fail("unexpected waveform frame");
                        end else begin
                            frame_wrong = 0;
                            frame_wrong_other = 0;
                            frame_differs = 1'b0;
                            for (int index = 0; index < 516; index++) begin
                                if (frame_buffer[index] !== expect_frames[frame_base + index]) frame_wrong++;
                                if (frame_buffer[index] !== other_frames[frame_base + index]) frame_wrong_other++;
                                if (expect_frames[frame_base + index] !== other_frames[frame_base + index]) frame_differs = 1'b1;
                            end
                            if (frame_wrong == 0) begin
                                if (frame_differs) chose_expected = 1'b1;
                            end else if (frame_wrong_other == 0) begin
                                chose_other = 1'b1;
                            end else begin
                                for (int index = 0; index < 516; index++) begin
                                    if (frame_buffer[index] !== expect_frames[frame_base + index]) begin
                                        fail($sformatf("frame %0d byte %0d is %02x, expected %02x", frames_seen, index,
                                                       frame_buffer[index], expect_frames[frame_base + index]));
                                    end
                                end
                            end
                        end
                        frames_seen++;
                        frame_bytes = 0;
                    end
                    idle_launches++;
                end
            end
            if (retire_busy_before && !retire_busy && (frame_bytes != 0 || wf_valid)) fail("retire_busy fell before the frame ended");
            retire_busy_before = retire_busy;
        end
    end

    // Abort queue status, sampled before each edge. An abort that retires a
    // location raises abort_waiting in its own cycle, and after an abort that
    // retires nothing both flags stay low.
    always @(posedge clk) begin
        if (rst_n) begin
            if (burst_abort && retire_count != 2'd0 && abort_waiting !== 1'b1) fail("abort_waiting low in the cycle of an abort that retires locations");
            if (quiet_left > 0) begin
                if (abort_waiting !== 1'b0 || abort_stream_busy !== 1'b0) begin
                    fail($sformatf("abort_waiting %0d, abort_stream_busy %0d after an abort that retires nothing",
                                   abort_waiting, abort_stream_busy));
                end
                quiet_left--;
            end
        end
    end

    // THRESHOLD write a set number of cycles after the next peak pass ends
    always @(negedge clk) begin
        if (level_write_armed && trk_valid && !trk_pass && trk_gate == 7'd127) begin
            level_write_armed = 1'b0;
            repeat (level_write_delay) @(negedge clk);
            threshold <= level_write_value;
        end
    end

    // Register write in the cycle of a loop update
    always @(negedge clk) begin
        if (loop_write_armed && loop_start) begin
            wr_delay <= (loop_write_register == 2'd0);
            wr_rate <= (loop_write_register == 2'd1);
            wr_gain <= (loop_write_register == 2'd2);
            wr_value <= loop_write_value;
            loop_write_armed = 1'b0;
            @(negedge clk);
            wr_delay <= 1'b0;
            wr_rate <= 1'b0;
            wr_gain <= 1'b0;
        end
    end

    task automatic play_burst();
        int bubbles;
        doppler_start <= 1'b1;
        @(negedge clk);
        doppler_start <= 1'b0;
        for (int output_index = 0; output_index < 2048; output_index++) begin
            dop_valid <= 1'b1;
            dop_beam <= order[data_index][4:0];
            dop_bin <= order[data_index][10:5];
            dop_data <= data[data_index];
            data_index++;
            @(negedge clk);
            dop_valid <= 1'b0;
            dop_data <= 128'hx;
            // Bubbles come in pairs to keep the beam parity rule
            bubbles = ($urandom % 4 == 0) ? 2 : 0;
            if (break_parity != 0 && output_index == 700) begin
                bubbles = 1;
            end
            repeat (bubbles) @(negedge clk);
        end
        doppler_done <= 1'b1;
        @(negedge clk);
        doppler_done <= 1'b0;
    endtask

    task automatic wait_quiet();
        repeat (4) @(negedge clk);
        while (retire_busy || abort_stream_busy) begin
            @(negedge clk);
        end
    endtask

    initial begin
        int pc;
        logic [7:0] opcode;
        logic [23:0] argument;

        $readmemh("count.hex", counts);
        $readmemh("stim.hex", stim, 0, counts[0] - 1);
        $readmemh("data.hex", data, 0, counts[1] - 1);
        $readmemh("order.hex", order, 0, counts[1] - 1);
        $readmemh("commands.hex", expect_commands, 0, counts[2] - 1);
        $readmemh("frames.hex", expect_frames, 0, counts[3] * 516 - 1);
        $readmemh("commands_other.hex", other_commands, 0, counts[2] - 1);
        $readmemh("frames_other.hex", other_frames, 0, counts[3] * 516 - 1);
        if ($test$plusargs("break=parity")) begin
            break_parity = 1;
        end
        if ($value$plusargs("hold_phase=%d", hold_cycles)) begin
            $display("fwd_phase held low for %0d cycles after each last word", hold_cycles);
        end
        if ($test$plusargs("gates_open")) begin
            gates_open = 1'b1;
            $display("retracker and wf_out gates held open by their test enable");
        end
        for (int beam = 0; beam < 64; beam++) begin
            shift_table[beam] = 8'd0;
        end

        // Reset and stack clear. The reset falls after time 0, so that
        // registers whose gated clock is stopped in reset see its edge.
        rst_n <= 1'b0;
        repeat (3) @(negedge clk);
        rst_n <= 1'b1;
        @(negedge clk);
        if (!stack_clearing) fail("no stack clear after reset");
        repeat (1020) @(negedge clk);
        if (!stack_clearing) fail("stack clear shorter than 1,024 cycles");
        while (stack_clearing) @(negedge clk);
        repeat (5) @(negedge clk);

        // Unused sequencer encoding, as after an upset, must fall back to
        // IDLE. Icarus has no cast to the sequencer's enum from here, so the
        // four-state run leaves this step out.
`ifdef VERILATOR
        force u_stack.state = type(u_stack.state)'(4'd13);
        #1;
        release u_stack.state;
        if (!retire_busy) fail("sequencer encoding 13 not taken");
        @(negedge clk);
        if (u_stack.state !== 4'd1 || retire_busy) fail("sequencer stays in unused encoding 13");
        repeat (4) @(negedge clk);
`endif

        pc = 0;
        forever begin
            opcode = stim[pc][31:24];
            argument = stim[pc][23:0];
            pc++;
            case (opcode)
                8'h01: begin
                    loc_base <= argument[5:0];
                    retire_slot <= argument[11:6];
                    retire_count <= argument[13:12];
                    @(negedge clk);
                end
                8'h02: shift_table[argument[13:8]] = argument[7:0];
                8'h03: begin
                    burst_accept <= 1'b1;
                    burst_abort <= argument[0];
                    if (argument[1]) quiet_left = 20;
                    @(negedge clk);
                    burst_accept <= 1'b0;
                    burst_abort <= 1'b0;
                    @(negedge clk);
                end
                8'h04: begin
                    burst_abort <= 1'b1;
                    if (argument[1]) quiet_left = 20;
                    @(negedge clk);
                    burst_abort <= 1'b0;
                    @(negedge clk);
                end
                8'h05: play_burst();
                8'h06: wait_quiet();
                8'h07: begin
                    wr_delay <= (argument[17:16] == 2'd0);
                    wr_rate <= (argument[17:16] == 2'd1);
                    wr_gain <= (argument[17:16] == 2'd2);
                    wr_value <= argument[15:0];
                    @(negedge clk);
                    wr_delay <= 1'b0;
                    wr_rate <= 1'b0;
                    wr_gain <= 1'b0;
                    @(negedge clk);
                end
                8'h08: begin
                    case (argument[19:16])
                        4'd0: threshold <= argument[7:0];
                        4'd1: track_gate <= argument[6:0];
                        4'd2: alpha_shift <= argument[3:0];
                        4'd3: beta_shift <= argument[3:0];
                        default: target_exp <= argument[4:0];
                    endcase
                    @(negedge clk);
                end
                8'h09: repeat (argument) @(negedge clk);
                8'h0c: begin
                    // Cut the first frame of the burst, then wait out the clear
                    while (!wf_valid) @(negedge clk);
                    repeat (100) @(negedge clk);
                    // The port monitor may still take a byte at this edge,
                    // so the partial frame is dropped one edge later
                    rst_n <= 1'b0;
                    @(negedge clk);
                    frame_bytes = 0;
                    idle_launches = 2;
                    held_valid = 1'b0;
                    held_data = 8'd0;
                    retire_busy_before = 1'b0;
                    if (wf_valid || retire_busy || abort_stream_busy || abort_waiting || cmd_send) fail("outputs not at reset values in reset");
                    repeat (2) @(negedge clk);
                    rst_n <= 1'b1;
                    @(negedge clk);
                    while (stack_clearing) @(negedge clk);
                    repeat (5) @(negedge clk);
                end
                8'h0d: begin
                    // Second abort in the next cycle, with its own geometry
                    burst_abort <= 1'b1;
                    @(negedge clk);
                    retire_slot <= argument[5:0];
                    retire_count <= argument[7:6];
                    @(negedge clk);
                    burst_abort <= 1'b0;
                    @(negedge clk);
                end
                8'h0e: begin
                    if (retire_busy !== argument[2] || abort_stream_busy !== argument[1] || abort_waiting !== argument[0]) begin
                        fail($sformatf("retire_busy %0d, abort_stream_busy %0d, abort_waiting %0d, expected %0d, %0d, %0d",
                                       retire_busy, abort_stream_busy, abort_waiting, argument[2], argument[1], argument[0]));
                    end
                end
                8'h0f: begin
                    level_write_value = argument[7:0];
                    level_write_delay = argument[15:8];
                    level_write_armed = 1'b1;
                end
                8'h0a: begin
                    loop_write_register = argument[17:16];
                    loop_write_value = argument[15:0];
                    loop_write_armed = 1'b1;
                end
                default: begin
                    repeat (100) @(negedge clk);
                    if (commands_seen != counts[2]) fail($sformatf("%0d commands, expected %0d", commands_seen, counts[2]));
                    if (frames_seen != counts[3]) fail($sformatf("%0d frames, expected %0d", frames_seen, counts[3]));
                    if (hold_cycles > 0 && finish_waits == 0) fail("FINISH never waited for an open frame");
                    if (chose_expected && chose_other) fail("commands and frames follow both THRESHOLD values");
                    if (errors == 0) begin
                        $display("PASS tb_detect_stack: %0d commands, %0d frames, worst doppler_done to cmd_send %0d cycles, %0d FINISH cycles with a frame open",
                                 commands_seen, frames_seen, latency_worst, finish_waits);
                    end else begin
                        $display("FAIL tb_detect_stack: %0d errors", errors);
                    end
                    $finish;
                end
            endcase
        end
    end

    initial begin
        #50ms;
        $display("FAIL tb_detect_stack: timeout");
        $finish;
    end

endmodule
