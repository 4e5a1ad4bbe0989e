// Unit testbench: command frame on the front-end port
`timescale 1ns / 1ps

module tb_fe_cmd;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        fe_clk;
    logic        fwd_phase;
    logic        cmd_send = 1'b0;
    logic [15:0] cmd_delay = 16'd0;
    logic [7:0]  cmd_gain = 8'd0;
    logic [7:0]  cmd_seq = 8'd0;
    logic [7:0]  fe_data;
    logic        fe_strobe;
    logic        frame_done;

    int          errors = 0;
    int          checks = 0;
    int          break_case = 0;

    always #5 clk = ~clk;

    // Forwarded clock and phase as the core makes them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_clk <= 1'b0;
            fwd_phase <= 1'b1;
        end else begin
            fe_clk <= ~fe_clk;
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

    task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
        checks++;
        if (got !== want) begin
            $display("FAIL %0t: %s got %h want %h", $time, what, got, want);
            errors++;
        end
    endtask

    // Front-end receiver: captures on each rising edge of fe_clk
    logic [7:0]  expected [$];
    logic [7:0]  frame [4];
    int          byte_count = 0;
    int          frames = 0;
    int          done_pulses = 0;
    logic        gap_due = 1'b0;
    logic        done_due = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            check("frame_done one cycle after the last byte", frame_done, done_due);
        end
        done_due = 1'b0;
        if (rst_n && fwd_phase) begin
            if (fe_strobe) begin
                if (gap_due) begin
                    $display("FAIL %0t: no idle fe_clk period before this frame", $time);
                    errors++;
                end
                frame[byte_count] = fe_data;
                byte_count++;
                if (byte_count == 4) begin
                    for (int index = 0; index < 4; index++) begin
                        check("frame byte", frame[index], expected.pop_front());
                    end
                    byte_count = 0;
                    frames++;
                    done_due = 1'b1;
                end
            end else begin
                check("idle data", fe_data, 8'd0);
                check("frame cut short", byte_count, 0);
            end
            gap_due = done_due;
        end
        if (rst_n && frame_done) begin
            done_pulses++;
        end
        if (!rst_n) begin
            gap_due = 1'b0;
        end
    end

    // The port changes only where fe_clk rises
    logic [8:0]  last_port = 9'd0;
    logic        last_fe_clk = 1'b0;

    always @(negedge clk) begin
        if ({fe_strobe, fe_data} != last_port && !(fe_clk && !last_fe_clk) && rst_n) begin
            $display("FAIL %0t: port changed away from an fe_clk rising edge", $time);
            errors++;
        end
        last_port = {fe_strobe, fe_data};
        last_fe_clk = fe_clk;
    end

    task automatic send(input logic [15:0] delay, input logic [7:0] gain, input logic [7:0] seq);
        cmd_delay = delay;
        cmd_gain = gain;
        cmd_seq = seq;
        cmd_send = 1'b1;
        expected.push_back(delay[15:8]);
        expected.push_back({delay[7:6], 6'd0} ^ ((break_case == 1 && seq == 8'd3) ? 8'h40 : 8'h00));
        expected.push_back({4'd0, gain[7:4]});
        expected.push_back(seq);
        @(negedge clk);
        cmd_send = 1'b0;
        cmd_delay = 16'($urandom);
        cmd_gain = 8'($urandom);
    endtask

    // Cases with two commands close together
    string       case_name;
    int          case_errors;
    int          case_frames;
    int          case_done_pulses;

    task automatic start_case(input string name);
        case_name = name;
        case_errors = errors;
        case_frames = frames;
        case_done_pulses = done_pulses;
        expected.delete();
    endtask

    task automatic end_case(input int want_frames);
        repeat (40) @(negedge clk);
        check("frames", frames - case_frames, want_frames);
        check("done pulses", done_pulses - case_done_pulses, want_frames);
        check("expected left", expected.size(), 0);
        check("frame left open", byte_count, 0);
        if (errors != case_errors) begin
            $display("FAIL case %s", case_name);
        end
    endtask

    task automatic wait_phase(input int phase);
        @(negedge clk);
        while (fwd_phase != phase[0]) begin
            @(negedge clk);
        end
    endtask

    // Watchdog
    initial begin
        #1ms;
        $display("FAIL tb_fe_cmd: timed out with %0d of %0d checks failed", errors, checks);
        $finish;
    end

    initial begin
        void'($value$plusargs("break=%d", break_case));

        #23;
        rst_n = 1'b1;
        check("idle after reset", {fe_strobe, fe_data}, 0);

        // A frame in the first cycle after reset
        @(negedge clk);
        send(16'hABCD, 8'h5E, 8'd0);
        repeat (20) @(negedge clk);

        // Both phases of the send pulse, and back to back after a frame
        for (int seq = 1; seq < 40; seq++) begin
            send(16'($urandom), 8'($urandom), 8'(seq));
            wait (frame_done);
            @(negedge clk);
            repeat ($urandom_range(0, 3)) @(negedge clk);
        end
        repeat (20) @(negedge clk);
        check("frames", frames, 40);
        check("done pulses", done_pulses, 40);

        // Reset in mid-frame clears the port at once
        send(16'h1234, 8'h56, 8'd77);
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        #1;
        check("port cleared by reset", {fe_strobe, fe_data}, 0);
        expected.delete();
        byte_count = 0;
        #30;
        @(negedge clk);
        rst_n = 1'b1;
        send(16'hFFC0, 8'hF0, 8'd78);
        repeat (20) @(negedge clk);
        check("frames after reset", frames, 41);
        check("expected left", expected.size(), 0);

        // Second command one and two cycles after the first, in both phases.
        // The two commands differ in every byte, so a mixed frame shows.
        for (int spacing = 1; spacing <= 2; spacing++) begin
            for (int phase = 0; phase < 2; phase++) begin
                start_case($sformatf("spacing %0d phase %0d", spacing, phase));
                wait_phase(phase);
                send(16'hABC0, 8'hA5, 8'd100);
                repeat (spacing - 1) @(negedge clk);
                send(16'h5400, 8'h5A, 8'd101);
                end_case(2);
            end
        end

        // Second command in each cycle of the first frame, and as it ends
        for (int offset = 1; offset <= 9; offset++) begin
            start_case(offset <= 8 ? $sformatf("during byte %0d, cycle %0d", (offset - 1) / 2, (offset - 1) % 2)
                                   : "in the cycle the frame ends");
            send(16'hABC0, 8'hA5, 8'd110);
            @(posedge fe_strobe);
            repeat (offset) @(negedge clk);
            if (offset <= 8) begin
                check("second command inside the frame", fe_strobe, 1'b1);
            end else begin
                check("second command as the frame ends", frame_done, 1'b1);
            end
            send(16'h5400, 8'h5A, 8'd111);
            end_case(2);
        end

        if (errors == 0) begin
            $display("PASS tb_fe_cmd: %0d checks", checks);
        end else begin
            $display("FAIL tb_fe_cmd: %0d of %0d checks failed", errors, checks);
        end
        $finish;
    end

endmodule
