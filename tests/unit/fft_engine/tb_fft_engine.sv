// Unit testbench of fft_engine: plays FIFO words and control changes from files and logs every output
module tb_fft_engine;

    localparam int MAX_WORDS = 16384;
    localparam int MAX_CONTROLS = 256;
    localparam int FIFO_WORDS = 16;

    logic         clk;
    logic         rst_n;
    logic         fifo_valid;
    logic [65:0]  fifo_data;
    logic         fifo_pop;
    logic         capture_abort;
    logic [15:0]  geo_step;
    logic         stack_clearing;
    logic         retire_busy;
    logic         abort_stream_busy;
    logic         abort_waiting;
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
    logic         gates_open = 1'b0;

    fft_engine u_dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (gates_open),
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

    // Stimulus
    logic [65:0] words [MAX_WORDS];
    logic [31:0] arrivals [MAX_WORDS];
    logic [63:0] controls [MAX_CONTROLS];
    logic [31:0] counts [4];
    int          word_total;
    int          control_total;
    int          done_target;
    int          retire_tail;
    string       folder;

    initial begin
        if (!$value$plusargs("case=%s", folder)) begin
            $fatal(1, "no +case folder");
        end
        gates_open = $test$plusargs("gates_open");
        $readmemh({folder, "/counts.hex"}, counts);
        $readmemh({folder, "/words.hex"}, words);
        $readmemh({folder, "/arrivals.hex"}, arrivals);
        $readmemh({folder, "/controls.hex"}, controls);
        word_total = counts[0];
        control_total = counts[1];
        done_target = counts[2];
        retire_tail = counts[3];
    end

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // FIFO read side, first word falls through
    logic [65:0] queue [$];
    int          cycle;
    int          next_word;
    int          next_control;
    int          peak;
    int          dones;
    int          retire_left;
    int          errors;
    int          out_file;
    int          trace_file;
    int          event_file;

    assign fifo_valid = queue.size() > 0;
    assign fifo_data = queue.size() > 0 ? queue[0] : 66'd0;

    initial begin
        rst_n = 1'b0;
        capture_abort = 1'b0;
        stack_clearing = 1'b0;
        abort_stream_busy = 1'b0;
        abort_waiting = 1'b0;
        retire_busy = 1'b0;
        geo_step = 16'd0;
        cycle = 0;
        next_word = 0;
        next_control = 0;
        peak = 0;
        dones = 0;
        retire_left = 0;
        errors = 0;
        out_file = $fopen({folder, "/dop_out.txt"}, "w");
        trace_file = $fopen({folder, "/trace_out.txt"}, "w");
        event_file = $fopen({folder, "/events_out.txt"}, "w");
        started = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        started = 1'b1;
        apply_controls();
        push_words();
    end

    // Control file lines are {cycle[31:0], signal[7:0], value[23:0]}
    task automatic apply_controls();
        while (next_control < control_total && controls[next_control][63:32] == 32'(cycle)) begin
            case (controls[next_control][31:24])
                8'd1: geo_step = controls[next_control][15:0];
                8'd2: capture_abort = controls[next_control][0];
                8'd3: stack_clearing = controls[next_control][0];
                8'd4: abort_stream_busy = controls[next_control][0];
                8'd5: rst_n = controls[next_control][0];
                8'd6: abort_waiting = controls[next_control][0];
                default: $fatal(1, "bad control line %0d", next_control);
            endcase
            next_control++;
        end
    endtask

    // The FIFO is held empty while the engine is in reset, and words that
    // arrive then are lost, as in the chip
    task automatic push_words();
        if (!rst_n) begin
            queue.delete();
        end
        while (next_word < word_total && arrivals[next_word] == 32'(cycle)) begin
            if (rst_n) begin
                queue.push_back(words[next_word]);
            end
            next_word++;
        end
        if (queue.size() > peak) begin
            peak = queue.size();
        end
        if (queue.size() > FIFO_WORDS) begin
            $error("FIFO overflow at cycle %0d", cycle);
            errors++;
        end
    endtask

    // Log the cycle at the falling edge, act on it after the rising edge
    logic pop_seen;
    logic started;

    always @(negedge clk) begin
        if (started) begin
            pop_seen = fifo_pop;
            $fwrite(trace_file, "%0d %0d %0d %0d\n", fifo_pop, u_dut.read_go, u_dut.u_burst_mem.capture_valid, capturing);
            if (dop_valid) begin
                $fwrite(out_file, "%0d %0d %0d %032x\n", cycle, dop_beam, dop_bin, dop_data);
            end
            if (burst_accept) $fwrite(event_file, "%0d accept\n", cycle);
            if (burst_abort) $fwrite(event_file, "%0d abort\n", cycle);
            if (start_dropped) $fwrite(event_file, "%0d dropped\n", cycle);
            if (start_refused) $fwrite(event_file, "%0d refused\n", cycle);
            if (doppler_start) $fwrite(event_file, "%0d doppler_start\n", cycle);
            if (doppler_done) $fwrite(event_file, "%0d doppler_done\n", cycle);

            // Retire model: busy from doppler_start until a tail after doppler_done
            if (doppler_start) begin
                retire_busy = 1'b1;
                retire_left = -1;
            end
            if (doppler_done) begin
                retire_left = retire_tail;
                dones++;
            end
            if (retire_left > 0) begin
                retire_left--;
                if (retire_left == 0) begin
                    retire_busy = 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (started) begin
            #1;
            if (pop_seen) begin
                if (queue.size() == 0) begin
                    $error("pop from an empty FIFO at cycle %0d", cycle);
                    errors++;
                end else begin
                    void'(queue.pop_front());
                end
            end
            cycle++;
            apply_controls();
            push_words();
            if (dones == done_target && retire_left == 0 && next_word == word_total && queue.size() == 0) begin
                finish();
            end
            if (cycle > 2_000_000) begin
                $error("timeout");
                errors++;
                finish();
            end
        end
    end

    task automatic finish();
        $fwrite(event_file, "%0d end peak %0d errors %0d\n", cycle, peak, errors);
        $fclose(out_file);
        $fclose(trace_file);
        $fclose(event_file);
        $display("tb_fft_engine: %0d cycles, peak FIFO %0d, %0d errors", cycle, peak, errors);
        $finish;
    endtask

endmodule
