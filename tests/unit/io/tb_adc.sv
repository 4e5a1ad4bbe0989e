// Unit testbench: ADC capture, settings handshake and FIFO on asynchronous clocks
`timescale 1ns / 1ps

module tb_adc;

    logic        clk = 1'b0;
    logic        adc_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        adc_reset = 1'b0;
    logic        core_rst_n;
    logic        adc_reset_in_n;
    logic        adc_rst_n;
    logic        adc_settings_rst_n;

    logic [7:0]  adc_i = 8'd0;
    logic [7:0]  adc_q = 8'd0;
    logic        adc_gate = 1'b1;
    logic        adc_burst = 1'b0;
    logic [5:0]  window_offset = 6'd0;
    logic [3:0]  fine_gain = 4'd0;

    logic [5:0]  setting_offset;
    logic [3:0]  setting_gain;
    logic        setting_toggle;
    logic        setting_ack;
    logic        gate_ignored_toggle;
    logic        capture_write;
    logic [65:0] capture_word;
    logic        fifo_valid;
    logic [65:0] fifo_data;
    logic        fifo_pop = 1'b0;
    logic        read_held;
    logic        reset_done;

    // Clocks drift against each other
    always #5 clk = ~clk;
    always #10.0065 adc_clk = ~adc_clk;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    assign adc_reset_in_n = rst_n & ~adc_reset;

    reset_sync u_adc_reset (
        .clk       (adc_clk),
        .rst_n_in  (adc_reset_in_n),
        .test_mode (1'b0),
        .rst_n_out (adc_rst_n)
    );

    reset_sync u_adc_settings_reset (
        .clk       (adc_clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (adc_settings_rst_n)
    );

    capture_settings u_settings (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .window_offset  (window_offset),
        .fine_gain      (fine_gain),
        .resend         (reset_done),
        .setting_offset (setting_offset),
        .setting_gain   (setting_gain),
        .setting_toggle (setting_toggle),
        .setting_ack    (setting_ack)
    );

    adc_capture u_capture (
        .adc_clk             (adc_clk),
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

    adc_fifo u_fifo (
        .wr_clk     (adc_clk),
        .wr_rst_n   (adc_rst_n),
        .wr_en      (capture_write),
        .wr_data    (capture_word),
        .rd_clk     (clk),
        .rd_rst_n   (core_rst_n),
        .adc_reset  (adc_reset),
        .scan_en    (1'b0),
        .fifo_valid (fifo_valid),
        .fifo_data  (fifo_data),
        .fifo_pop   (fifo_pop),
        .read_held  (read_held),
        .reset_done (reset_done)
    );

    int          errors = 0;
    int          checks = 0;
    int          break_case = 0;

    task automatic check(input string what, input logic [65:0] got, input logic [65:0] want);
        checks++;
        if (got !== want) begin
            $display("FAIL %0t: %s got %h want %h", $time, what, got, want);
            errors++;
        end
    endtask

    // Reference model of the capture, run on every adc_clk edge
    logic [65:0] expected [$];
    int          edge_count = 0;
    logic        model_run = 1'b0;
    logic        model_gate_seen = 1'b1;
    logic        model_active = 1'b0;
    int          model_start;
    int          model_end;
    int          model_offset = 0;
    int          model_gain = 0;
    logic        model_burst;
    logic [31:0] model_low;
    int          ignored_expected = 0;
    int          echoes_expected = 0;

    function automatic logic [15:0] scale(input logic [7:0] sample, input int gain);
        int value;
        value = int'($signed(sample)) * (16 + gain) * 8;
        return 16'(value);
    endfunction

    always @(posedge adc_clk) begin
        int position;
        edge_count++;
        if (model_run) begin
            if (adc_gate && !model_gate_seen) begin
                if (!model_active || edge_count > model_end) begin
                    model_active = 1'b1;
                    model_start = edge_count;
                    model_burst = adc_burst;
                    if (adc_burst) begin
                        model_offset = window_offset + ((break_case == 1 && echoes_expected == 0) ? 1 : 0);
                        model_gain = fine_gain;
                    end
                    model_end = model_start + model_offset + 127;
                    echoes_expected++;
                end else begin
                    ignored_expected++;
                end
            end
            model_gate_seen = adc_gate;

            if (model_active && edge_count >= model_start + model_offset) begin
                position = edge_count - model_start - model_offset;
                if (position % 2 == 0) begin
                    model_low = {scale(adc_i, model_gain), scale(adc_q, model_gain)};
                end else begin
                    expected.push_back({model_burst && position == 1, position == 1, scale(adc_i, model_gain), scale(adc_q, model_gain), model_low});
                end
                if (edge_count == model_end) begin
                    model_active = 1'b0;
                end
            end
        end
    end

    // ADC pads, driven 3 ns after the edge
    logic [7:0]  gate_length = 8'd4;

    always @(posedge adc_clk) begin
        #3;
        adc_i <= 8'($urandom);
        adc_q <= 8'($urandom);
    end

    task automatic adc_edges(input int count);
        repeat (count) @(posedge adc_clk);
        #3;
    endtask

    // One echo gate of gate_length cycles, then idle up to spacing cycles
    task automatic echo(input logic burst, input int spacing);
        @(posedge adc_clk);
        #3;
        adc_gate = 1'b1;
        adc_burst = burst;
        adc_edges(1);
        adc_burst = 1'b0;
        adc_edges(gate_length - 1);
        adc_gate = 1'b0;
        adc_edges(spacing - gate_length - 1);
    endtask

    // FIFO reader with random stalls
    int          pop_percent = 60;
    logic        reader_run = 1'b0;
    int          words_read = 0;

    always @(negedge clk) begin
        fifo_pop <= reader_run && fifo_valid && ($urandom_range(0, 99) < pop_percent);
    end

    always @(posedge clk) begin
        if (fifo_pop && fifo_valid) begin
            words_read++;
            if (expected.size() == 0) begin
                $display("FAIL %0t: unexpected word %h", $time, fifo_data);
                errors++;
            end else begin
                check("FIFO word", fifo_data, expected.pop_front());
            end
        end
    end

    // Ignored gates and reset releases seen in clk
    int          ignored_seen = 0;
    int          done_pulses = 0;

    always @(gate_ignored_toggle) begin
        if (adc_rst_n) begin
            ignored_seen++;
        end
    end

    always @(posedge clk) begin
        if (reset_done) begin
            done_pulses++;
        end
    end

    task automatic settle();
        adc_edges(20);
        wait (expected.size() == 0);
        #200;
    endtask

    task automatic set_adc_reset(input logic value);
        @(negedge clk);
        if (value) begin
            reader_run = 1'b0;
        end
        adc_reset = value;
        if (value) begin
            model_run = 1'b0;
            model_active = 1'b0;
            model_gate_seen = 1'b1;
            model_offset = 0;
            model_gain = 0;
            expected.delete();
        end
    endtask

    initial begin
        int start;
        void'($value$plusargs("break=%d", break_case));

        // A gate already high at release starts no echo
        #95;
        rst_n = 1'b1;
        @(posedge adc_rst_n);
        #1;
        model_run = 1'b1;
        reader_run = 1'b1;
        adc_edges(10);
        adc_gate = 1'b0;
        adc_edges(300);
        check("no echo from a gate high at release", echoes_expected, 0);

        // Offset 0, gain 0
        echo(1'b1, 256);
        echo(1'b0, 256);
        echo(1'b0, 256);
        settle();

        // Offset 63, gain 15, then new values mid-burst
        window_offset = 6'd63;
        fine_gain = 4'd15;
        #1000;
        echo(1'b1, 256);
        echo(1'b0, 256);
        window_offset = 6'd17;
        fine_gain = 4'd5;
        echo(1'b0, 256);
        echo(1'b0, 256);
        echo(1'b1, 256);
        echo(1'b0, 256);
        settle();

        // Ignored gates: mid-echo, at raw sample o + 127, and a burst start
        // that arrives during capture
        gate_length = 8'd1;
        echo(1'b1, 60);
        echo(1'b1, 196);
        echo(1'b0, 17 + 127);
        echo(1'b0, 300);
        echo(1'b0, 17 + 128);
        echo(1'b0, 17 + 128);
        echo(1'b0, 300);
        gate_length = 8'd4;
        settle();
        check("ignored gates", ignored_seen, ignored_expected);
        check("two ignored gates", ignored_expected, 2);

        // Reader stalls long enough to fill the FIFO
        pop_percent = 100;
        echo(1'b1, 40);
        reader_run = 1'b0;
        #600;
        reader_run = 1'b1;
        adc_edges(300);
        pop_percent = 25;
        echo(1'b0, 256);
        echo(1'b0, 256);
        pop_percent = 60;
        settle();

        // ADC reset in mid-echo, then a burst in the first cycle that can
        // see the gate low after the release
        window_offset = 6'd5;
        fine_gain = 4'd9;
        #1000;
        echo(1'b1, 256);
        echo(1'b0, 100);
        set_adc_reset(1'b1);
        #1000;
        check("FIFO empty while held", fifo_valid, 1'b0);
        check("read side held", read_held, 1'b1);
        set_adc_reset(1'b0);
        @(posedge adc_rst_n);
        #1;
        model_run = 1'b1;
        reader_run = 1'b1;
        adc_edges(1);
        echo(1'b1, 256);
        check("ADC_RESET_DONE", done_pulses, 1);
        echo(1'b0, 256);
        settle();
        check("one ADC_RESET_DONE pulse", done_pulses, 1);

        // ADC reset with no echo running, and a new burst after it
        set_adc_reset(1'b1);
        #300;
        set_adc_reset(1'b0);
        @(posedge adc_rst_n);
        #1;
        model_run = 1'b1;
        wait (done_pulses == 2);
        reader_run = 1'b1;
        echo(1'b0, 256);
        echo(1'b1, 256);
        settle();

        // Core reset in mid-echo; the loop values return to 0 with it
        echo(1'b1, 256);
        echo(1'b0, 90);
        @(negedge clk);
        rst_n = 1'b0;
        reader_run = 1'b0;
        model_run = 1'b0;
        model_active = 1'b0;
        model_gate_seen = 1'b1;
        model_offset = 0;
        model_gain = 0;
        window_offset = 6'd0;
        fine_gain = 4'd0;
        expected.delete();
        #100;
        rst_n = 1'b1;
        @(posedge adc_rst_n);
        #1;
        model_run = 1'b1;
        reader_run = 1'b1;
        adc_edges(1);
        echo(1'b1, 256);
        check("no ADC_RESET_DONE after rst_n", done_pulses, 2);
        window_offset = 6'd33;
        fine_gain = 4'd12;
        #1000;
        echo(1'b1, 256);
        echo(1'b0, 256);
        settle();

        check("echoes", echoes_expected, 28);
        check("words left", expected.size(), 0);
        if (errors == 0) begin
            $display("PASS tb_adc: %0d checks, %0d words", checks, words_read);
        end else begin
            $display("FAIL tb_adc: %0d of %0d checks failed", errors, checks);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL tb_adc: timeout");
        $finish;
    end

endmodule
