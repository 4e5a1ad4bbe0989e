// Directed testbench: an echo gate right after CTRL.ADC_RESET is released
`timescale 1ns / 1ps

module tb_adc_reset;

    localparam real SPI_HALF = 50.0;
    localparam logic [6:0] CTRL = 7'h01;
    localparam logic [6:0] WINDOW_DELAY = 7'h08;
    localparam logic [6:0] GAIN = 7'h0A;

    logic       clk = 1'b0;
    logic       rst_n = 1'b1;
    logic [3:0] scan_out;
    logic       adc_clk = 1'b0;
    logic [7:0] adc_i = 8'd0;
    logic [7:0] adc_q = 8'd0;
    logic       adc_gate = 1'b0;
    logic       adc_burst = 1'b0;
    logic       fe_clk;
    logic [7:0] fe_data;
    logic       fe_strobe;
    logic       wf_clk;
    logic [7:0] wf_data;
    logic       wf_valid;
    logic       spi_sclk = 1'b0;
    logic       spi_cs_n;
    logic       spi_mosi = 1'b0;
    logic       spi_miso;
    logic       irq;

    // Clocks drift against each other
    always #5 clk = ~clk;
    always #10.0037 adc_clk = ~adc_clk;

    dda_core dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (4'b0000),
        .scan_out    (scan_out),
        .adc_clk     (adc_clk),
        .adc_i       (adc_i),
        .adc_q       (adc_q),
        .adc_gate    (adc_gate),
        .adc_burst   (adc_burst),
        .fe_clk      (fe_clk),
        .fe_data     (fe_data),
        .fe_strobe   (fe_strobe),
        .wf_clk      (wf_clk),
        .wf_data     (wf_data),
        .wf_valid    (wf_valid),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .irq         (irq)
    );

    // Negative control: the staged settings take the ADC reset as well, so
    // an echo that starts right after the release must miscompare
    initial begin
        if ($test$plusargs("tie_settings_reset")) begin
            $display("NOTE settings reset tied to the ADC reset");
            force dut.adc_settings_rst_n = dut.adc_rst_n;
        end
    end

    // SPI write frame
    logic [7:0] tx_bytes [3];

    task automatic reg_write(input logic [6:0] addr, input logic [15:0] value);
        tx_bytes[0] = {1'b0, addr};
        tx_bytes[1] = value[15:8];
        tx_bytes[2] = value[7:0];
        spi_cs_n = 1'b0;
        #60;
        for (int index = 0; index < 24; index++) begin
            spi_mosi = tx_bytes[index / 8][7 - index % 8];
            #(SPI_HALF);
            spi_sclk = 1'b1;
            #(SPI_HALF);
            spi_sclk = 1'b0;
        end
        #60;
        spi_cs_n = 1'b1;
        #120;
    endtask

    // ADC pads, driven 3 ns after the edge, and what each edge samples
    int         edge_count = 0;
    logic [7:0] sampled_i [65536];
    logic [7:0] sampled_q [65536];

    always @(posedge adc_clk) begin
        edge_count++;
        sampled_i[edge_count] = adc_i;
        sampled_q[edge_count] = adc_q;
        #3;
        adc_i <= $urandom;
        adc_q <= $urandom;
    end

    // Echo under check
    string echo_name;
    int    echo_start;
    int    echo_offset;
    int    echo_gain;
    logic  echo_burst;
    int    words_left = 0;
    int    echo_errors;

    function automatic logic [15:0] scale(input logic [7:0] sample, input int gain);
        logic signed [31:0] value;
        value = $signed(sample) * (16 + gain) * 8;
        return value[15:0];
    endfunction

    // Word k holds echo samples 2k and 2k + 1, taken o edges after raw sample 0
    function automatic logic [65:0] expected_word(input int k);
        int edge_even;
        edge_even = echo_start + echo_offset + 2 * k;
        return {echo_burst && k == 0, k == 0,
                scale(sampled_i[edge_even + 1], echo_gain), scale(sampled_q[edge_even + 1], echo_gain),
                scale(sampled_i[edge_even], echo_gain), scale(sampled_q[edge_even], echo_gain)};
    endfunction

    // Offset and gain that explain a wrong word, or -1
    int found_offset;
    int found_gain;

    task automatic explain(input int k, input logic [65:0] word);
        int edge_even;
        found_offset = -1;
        found_gain = -1;
        for (int offset = 0; offset < 64; offset++) begin
            for (int gain = 0; gain < 16; gain++) begin
                edge_even = echo_start + offset + 2 * k;
                if (found_offset < 0 && edge_even + 1 <= edge_count
                        && word[63:0] === {scale(sampled_i[edge_even + 1], gain), scale(sampled_q[edge_even + 1], gain),
                                           scale(sampled_i[edge_even], gain), scale(sampled_q[edge_even], gain)}) begin
                    found_offset = offset;
                    found_gain = gain;
                end
            end
        end
    endtask

    // Words leaving the FIFO, whatever the engine does with them
    int          errors = 0;
    int          checks = 0;
    logic [65:0] want;

    always @(posedge clk) begin
        if (dut.fifo_valid && dut.fifo_pop) begin
            checks++;
            if (words_left == 0) begin
                $display("FAIL %0t: unexpected FIFO word %h", $time, dut.fifo_data);
                errors++;
            end else begin
                want = expected_word(64 - words_left);
                if (dut.fifo_data !== want) begin
                    if (echo_errors == 0) begin
                        explain(64 - words_left, dut.fifo_data);
                        $display("FAIL %0t: %s word %0d got %h want %h (got matches offset %0d, gain %0d)",
                                 $time, echo_name, 64 - words_left, dut.fifo_data, want, found_offset, found_gain);
                    end
                    echo_errors++;
                    errors++;
                end
                words_left--;
            end
        end
    end

    // Echo gate of four cycles, raised after the edge now in progress, so
    // that the next edge takes raw sample 0
    task automatic echo(input string name, input logic burst, input int offset, input int gain);
        #3;
        echo_name = name;
        echo_start = edge_count + 1;
        echo_offset = offset;
        echo_gain = gain;
        echo_burst = burst;
        echo_errors = 0;
        words_left = 64;
        adc_gate = 1'b1;
        adc_burst = burst;
        @(posedge adc_clk);
        #3;
        adc_burst = 1'b0;
        repeat (3) @(posedge adc_clk);
        #3;
        adc_gate = 1'b0;

        for (int cycle = 0; cycle < 2000 && words_left != 0; cycle++) begin
            @(posedge clk);
        end
        if (words_left != 0) begin
            $display("FAIL %0t: %s missing %0d words", $time, name, words_left);
            errors++;
            words_left = 0;
        end
    endtask

    // Program offset and gain and let their handshake complete, pulse the
    // ADC reset, and raise a burst gate delay edges after the ADC side has
    // left reset
    task automatic reset_round(input int round, input int delay, input int offset, input int gain);
        int release_edge;

        reg_write(WINDOW_DELAY, 16'h0500 | 16'(offset));
        reg_write(GAIN, 16'h0040 | 16'(gain));
        #2us;

        reg_write(CTRL, 16'h0001);
        #1us;
        if (dut.adc_rst_n !== 1'b0) begin
            $display("FAIL %0t: round %0d ADC side not in reset", $time, round);
            errors++;
        end

        fork
            reg_write(CTRL, 16'h0000);
            begin
                @(posedge dut.adc_rst_n);
                #1;
                release_edge = edge_count;
                repeat (delay) @(posedge adc_clk);
                echo($sformatf("round %0d burst echo", round), 1'b1, offset, gain);
            end
        join
        $display("round %0d: offset %0d, gain %0d, gate seen high at edge %0d after the release: %0d words wrong",
                 round, offset, gain, echo_start - release_edge, echo_errors);

        // The next echo keeps what the burst start loaded
        repeat (150) @(posedge adc_clk);
        echo($sformatf("round %0d echo 1", round), 1'b0, offset, gain);
        $display("round %0d: echo 1: %0d words wrong", round, echo_errors);
    endtask

    initial begin
        // Reset edges after time 0, which the four-state simulation needs to
        // reset the flip-flops at all
        #1;
        spi_cs_n = 1'b1;
        #1;
        rst_n = 1'b0;
        #101;
        rst_n = 1'b1;

        // Let the stack clear end so that burst starts are accepted
        #12us;

        // A burst without an ADC reset
        reg_write(WINDOW_DELAY, 16'h0500 | 16'd12);
        reg_write(GAIN, 16'h0040 | 16'd6);
        #2us;
        @(posedge adc_clk);
        echo("reference burst echo", 1'b1, 12, 6);
        $display("reference: offset 12, gain 6, no ADC reset: %0d words wrong", echo_errors);

        // Gate seen high 2 to 5 edges after the release. A round makes three
        // handshakes (two writes and the resend), so the resets alternate
        // between an odd and an even count of them, and each delay comes
        // once with each.
        reset_round(1, 1, 37, 11);
        reset_round(2, 2, 63, 15);
        reset_round(3, 3, 1, 4);
        reset_round(4, 4, 20, 1);
        reset_round(5, 2, 37, 11);
        reset_round(6, 1, 45, 9);
        reset_round(7, 4, 62, 14);
        reset_round(8, 3, 7, 3);

        if (errors == 0) begin
            $display("PASS tb_adc_reset: %0d words checked", checks);
        end else begin
            $display("FAIL tb_adc_reset: %0d errors in %0d words", errors, checks);
        end
        $finish;
    end

    initial begin
        #1ms;
        $display("FAIL tb_adc_reset: timeout");
        $finish;
    end

endmodule
