// Unit testbench: SPI slave and register file on asynchronous clocks
`timescale 1ns / 1ps

module tb_spi_reg;

    localparam real SPI_HALF = 50.0;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        core_rst_n;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        spi_miso;
    logic [7:0]  rx_byte;
    logic        rx_first;
    logic        rx_toggle;
    logic [15:0] tx_word;
    logic        tx_ready_toggle;

    logic        adc_reset;
    logic        adc_reset_done = 1'b0;
    logic        adc_held = 1'b0;
    logic        gate_ignored_toggle = 1'b0;
    logic        burst_accept = 1'b0;
    logic        burst_abort = 1'b0;
    logic        start_dropped = 1'b0;
    logic        start_refused = 1'b0;
    logic        capturing = 1'b0;
    logic        doppler_busy = 1'b0;
    logic        stack_clearing = 1'b0;
    logic        retire_busy = 1'b0;
    logic        abort_stream_busy = 1'b0;
    logic        burst_done = 1'b0;
    logic        waveform_done = 1'b0;
    logic        irq;

    logic [15:0] geo_step;
    logic [5:0]  loc_base;
    logic [5:0]  retire_slot;
    logic [1:0]  retire_count;
    logic [5:0]  shift_index_a = 6'd0;
    logic [5:0]  shift_index_b = 6'd0;
    logic [7:0]  shift_a;
    logic [7:0]  shift_b;
    logic [7:0]  threshold;
    logic [6:0]  track_gate;
    logic [3:0]  alpha_shift;
    logic [3:0]  beta_shift;
    logic [4:0]  target_exp;
    logic        wr_delay;
    logic        wr_rate;
    logic        wr_gain;
    logic [15:0] wr_value;
    logic [15:0] loop_delay;
    logic [15:0] loop_rate;
    logic [7:0]  loop_gain;

    logic [7:0]  tx_bytes [80];
    logic [7:0]  rx_bytes [80];
    logic [15:0] shadow_pairs [32];
    int          errors = 0;
    int          checks = 0;
    int          break_case = 0;

    always #5 clk = ~clk;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    spi_slave u_spi (
        .spi_sclk        (spi_sclk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .spi_miso        (spi_miso),
        .rx_byte         (rx_byte),
        .rx_first        (rx_first),
        .rx_toggle       (rx_toggle),
        .tx_word         (tx_word),
        .tx_ready_toggle (tx_ready_toggle)
    );

    reg_file u_reg (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (1'b0),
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

    // Loop state as the retracker keeps it
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            loop_delay <= 16'd0;
            loop_rate <= 16'd0;
            loop_gain <= 8'h40;
        end else begin
            if (wr_delay) begin
                loop_delay <= wr_value;
            end
            if (wr_rate) begin
                loop_rate <= wr_value;
            end
            if (wr_gain) begin
                loop_gain <= wr_value[7:0];
            end
        end
    end

    // The ADC side's toggle flop returns to 0 with rst_n
    always @(negedge rst_n) begin
        gate_ignored_toggle = 1'b0;
    end

    // MISO is held low while the select is high
    always @(spi_cs_n or spi_miso) begin
        #0.001;
        if (spi_cs_n === 1'b1 && spi_miso !== 1'b0) begin
            $display("FAIL %0t: spi_miso %b with spi_cs_n high", $time, spi_miso);
            errors++;
        end
    end

    task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
        checks++;
        if (got !== want) begin
            $display("FAIL %0t: %s got %h want %h", $time, what, got, want);
            errors++;
        end
    endtask

    // SPI master, mode 0
    // A cut of rst_n can be placed before bit cut_bit (counted from the
    // frame start) to hit a frame mid-word.
    task automatic spi_frame(input int count, input int cut_bit = -1);
        #($urandom_range(0, 9999) * 0.001);
        spi_cs_n = 1'b0;
        #60;
        for (int index = 0; index < count * 8; index++) begin
            if (index == cut_bit) begin
                rst_n = 1'b0;
                #37;
                rst_n = 1'b1;
                #13;
            end
            spi_mosi = tx_bytes[index / 8][7 - index % 8];
            #(SPI_HALF);
            spi_sclk = 1'b1;
            rx_bytes[index / 8][7 - index % 8] = spi_miso;
            #(SPI_HALF);
            spi_sclk = 1'b0;
        end
        #60;
        spi_cs_n = 1'b1;
        #120;
    endtask

    task automatic reg_write(input logic [6:0] addr, input logic [15:0] value);
        tx_bytes[0] = {1'b0, addr};
        tx_bytes[1] = value[15:8];
        tx_bytes[2] = value[7:0];
        spi_frame(3);
    endtask

    task automatic reg_read(input logic [6:0] addr, output logic [15:0] value);
        tx_bytes[0] = {1'b1, addr};
        tx_bytes[1] = 8'h5A;
        tx_bytes[2] = 8'hA5;
        tx_bytes[3] = 8'hFF;
        tx_bytes[4] = 8'h00;
        spi_frame(5);
        value = {rx_bytes[2], rx_bytes[3]};
        check("MISO in command and dummy bytes", {rx_bytes[0], rx_bytes[1]}, 0);
        check("MISO after the word", rx_bytes[4], 0);
    endtask

    task automatic expect_reg(input string name, input logic [6:0] addr, input logic [15:0] want);
        logic [15:0] value;
        reg_read(addr, value);
        check(name, value, want);
    endtask

    task automatic pulse(ref logic signal);
        @(negedge clk);
        signal = 1'b1;
        @(negedge clk);
        signal = 1'b0;
    endtask

    task automatic check_active_shifts();
        for (int index = 0; index < 64; index++) begin
            shift_index_a = 6'(index);
            shift_index_b = 6'(63 - index);
            #1;
            check("shift_a", shift_a, shadow_pairs[index / 2][8 * (index % 2) +: 8]);
            check("shift_b", shift_b, shadow_pairs[(63 - index) / 2][8 * ((63 - index) % 2) +: 8]);
        end
    endtask

    // Same-cycle helpers: raise a pulse in the cycle of the next register write
    logic collide_accept = 1'b0;
    logic collide_dropped = 1'b0;
    logic fired_accept = 1'b0;
    logic fired_dropped = 1'b0;

    always @(negedge clk) begin
        if (fired_accept) begin
            burst_accept = 1'b0;
            fired_accept = 1'b0;
        end
        if (fired_dropped) begin
            start_dropped = 1'b0;
            fired_dropped = 1'b0;
        end
        if (collide_accept && u_reg.write_strobe) begin
            burst_accept = 1'b1;
            collide_accept = 1'b0;
            fired_accept = 1'b1;
        end
        if (collide_dropped && u_reg.write_strobe) begin
            start_dropped = 1'b1;
            collide_dropped = 1'b0;
            fired_dropped = 1'b1;
        end
    end

    initial begin
        logic [15:0] value;
        logic [15:0] saved_step;
        logic [13:0] saved_loc;

        void'($value$plusargs("break=%d", break_case));

        // A frame right after rst_n, with the select already high
        #203;
        rst_n = 1'b1;
        #1;
        expect_reg("ID right after rst_n", 7'h00, 16'hDDA1);

        // Reset values
        expect_reg("CTRL reset", 7'h01, 16'h0000);
        expect_reg("STATUS reset", 7'h02, 16'h0000);
        expect_reg("IRQ_MASK reset", 7'h03, 16'h0000);
        expect_reg("GATE_IGNORED_COUNT reset", 7'h04, 16'h0000);
        expect_reg("BURST_COUNT reset", 7'h05, 16'h0000);
        expect_reg("WINDOW_DELAY reset", 7'h08, 16'h0000);
        expect_reg("GAIN reset", 7'h0A, 16'h0040);
        expect_reg("TRACK_GATE reset", 7'h0B, 16'd32);
        expect_reg("THRESHOLD reset", 7'h0C, 16'd128);
        expect_reg("LOOP_SHIFTS reset", 7'h0D, 16'h0031);
        expect_reg("TARGET_EXP reset", 7'h0E, 16'd24);
        expect_reg("unused address", 7'h07, 16'h0000);
        expect_reg("unused address 0x7F", 7'h7F, 16'h0000);

        // Single writes
        reg_write(7'h0B, break_case == 1 ? 16'h0015 : 16'h0055);
        expect_reg("TRACK_GATE", 7'h0B, 16'h0055);
        check("track_gate port", track_gate, 7'h55);
        reg_write(7'h0C, 16'h12C3);
        expect_reg("THRESHOLD", 7'h0C, 16'h00C3);
        check("threshold port", threshold, 8'hC3);
        reg_write(7'h0D, 16'hFF7A);
        expect_reg("LOOP_SHIFTS", 7'h0D, 16'h007A);
        check("alpha_shift port", alpha_shift, 4'hA);
        check("beta_shift port", beta_shift, 4'h7);
        reg_write(7'h0E, 16'hFFFF);
        expect_reg("TARGET_EXP", 7'h0E, 16'h001F);
        check("target_exp port", target_exp, 5'h1F);
        reg_write(7'h03, 16'hA5A5);
        expect_reg("IRQ_MASK", 7'h03, 16'h00A5);
        reg_write(7'h00, 16'h1234);
        expect_reg("ID is read only", 7'h00, 16'hDDA1);
        reg_write(7'h08, 16'hBEEF);
        expect_reg("WINDOW_DELAY", 7'h08, 16'hBEEF);
        reg_write(7'h09, 16'hFF80);
        expect_reg("WINDOW_RATE", 7'h09, 16'hFF80);
        reg_write(7'h0A, 16'h0093);
        expect_reg("GAIN", 7'h0A, 16'h0093);
        reg_write(7'h01, 16'h0001);
        check("adc_reset port", adc_reset, 1'b1);
        expect_reg("CTRL", 7'h01, 16'h0001);
        reg_write(7'h01, 16'h0000);
        check("adc_reset port cleared", adc_reset, 1'b0);

        // Even byte count: a burst of writes to consecutive addresses
        tx_bytes[0] = 8'h0B;
        tx_bytes[1] = 8'h00;
        tx_bytes[2] = 8'h11;
        tx_bytes[3] = 8'h00;
        tx_bytes[4] = 8'h22;
        tx_bytes[5] = 8'h00;
        tx_bytes[6] = 8'h33;
        spi_frame(7);
        expect_reg("burst write TRACK_GATE", 7'h0B, 16'h0011);
        expect_reg("burst write THRESHOLD", 7'h0C, 16'h0022);
        expect_reg("burst write LOOP_SHIFTS", 7'h0D, 16'h0033);

        // Odd byte count: the trailing byte is dropped
        tx_bytes[0] = 8'h0B;
        tx_bytes[1] = 8'h00;
        tx_bytes[2] = 8'h44;
        tx_bytes[3] = 8'h00;
        spi_frame(4);
        expect_reg("odd frame TRACK_GATE", 7'h0B, 16'h0044);
        expect_reg("odd frame THRESHOLD kept", 7'h0C, 16'h0022);
        tx_bytes[0] = 8'h0C;
        tx_bytes[1] = 8'h00;
        spi_frame(2);
        expect_reg("command and one byte", 7'h0C, 16'h0022);

        // Select rising mid-byte drops the partial byte
        tx_bytes[0] = 8'h0C;
        tx_bytes[1] = 8'h00;
        tx_bytes[2] = 8'h99;
        spi_cs_n = 1'b0;
        #60;
        for (int index = 0; index < 20; index++) begin
            spi_mosi = tx_bytes[index / 8][7 - index % 8];
            #(SPI_HALF);
            spi_sclk = 1'b1;
            #(SPI_HALF);
            spi_sclk = 1'b0;
        end
        #60;
        spi_cs_n = 1'b1;
        #200;
        expect_reg("cut byte not written", 7'h0C, 16'h0022);

        // Status: read-only bits snapshot when the command byte arrives
        @(negedge clk);
        capturing = 1'b1;
        stack_clearing = 1'b1;
        fork
            begin
                tx_bytes[0] = 8'h82;
                tx_bytes[1] = 8'h00;
                tx_bytes[2] = 8'h00;
                tx_bytes[3] = 8'h00;
                tx_bytes[4] = 8'h00;
                spi_frame(5);
            end
            begin
                // Change the bits in the dummy byte, after the snapshot
                #(60 + 10 * 2 * SPI_HALF);
                capturing = 1'b0;
                doppler_busy = 1'b1;
                #(8 * 2 * SPI_HALF);
                pulse(start_dropped);
            end
        join
        check("STATUS snapshot", {rx_bytes[2], rx_bytes[3]}, 16'h0300);
        expect_reg("STATUS after the change", 7'h02, 16'h0502);
        stack_clearing = 1'b0;
        doppler_busy = 1'b0;
        retire_busy = 1'b1;
        expect_reg("PROCESSING from retire", 7'h02, 16'h0402);
        retire_busy = 1'b0;
        abort_stream_busy = 1'b1;
        expect_reg("PROCESSING from abort stream", 7'h02, 16'h0402);
        abort_stream_busy = 1'b0;

        // Back-to-back reads
        for (int index = 0; index < 4; index++) begin
            expect_reg("back-to-back ID", 7'h00, 16'hDDA1);
        end

        // Sticky flags, write-1-to-clear and the interrupt
        pulse(burst_abort);
        pulse(start_refused);
        pulse(burst_done);
        pulse(waveform_done);
        pulse(adc_reset_done);
        expect_reg("STATUS sticky", 7'h02, 16'h00F3);
        check("irq with mask A5", irq, 1'b1);
        reg_write(7'h02, 16'h00A1);
        expect_reg("STATUS after clear", 7'h02, 16'h0052);
        check("irq after clear", irq, 1'b0);
        reg_write(7'h03, 16'h0040);
        check("irq on WAVEFORM_DONE", irq, 1'b1);
        expect_reg("BURST_COUNT", 7'h05, 16'h0001);

        // An event in the cycle of its clear wins
        collide_dropped = 1'b1;
        reg_write(7'h02, 16'h00FF);
        expect_reg("event beats clear", 7'h02, 16'h0002);
        reg_write(7'h02, 16'h00FF);
        expect_reg("STATUS clear", 7'h02, 16'h0000);

        // Ignored gates, counted and masked while the ADC side is held
        for (int index = 0; index < 5; index++) begin
            #40;
            gate_ignored_toggle = ~gate_ignored_toggle;
        end
        #100;
        expect_reg("GATE_IGNORED_COUNT", 7'h04, 16'd5);
        expect_reg("GATE_IGNORED flag", 7'h02, 16'h0004);
        adc_held = 1'b1;
        #40;
        gate_ignored_toggle = ~gate_ignored_toggle;
        #100;
        adc_held = 1'b0;
        expect_reg("count held", 7'h04, 16'd5);
        reg_write(7'h04, 16'h1234);
        expect_reg("count cleared by write", 7'h04, 16'd0);
        for (int index = 0; index < 65537; index++) begin
            #40;
            gate_ignored_toggle = ~gate_ignored_toggle;
        end
        #100;
        expect_reg("count saturates", 7'h04, 16'hFFFF);
        reg_write(7'h02, 16'h00FF);

        // Geometry: load, commit, accept
        expect_reg("not armed", 7'h02, 16'h0000);
        reg_write(7'h10, 16'h1357);
        reg_write(7'h11, 16'h2ABC);
        tx_bytes[0] = 8'h20;
        for (int pair = 0; pair < 32; pair++) begin
            shadow_pairs[pair] = 16'($urandom);
            tx_bytes[1 + 2 * pair] = shadow_pairs[pair][15:8];
            tx_bytes[2 + 2 * pair] = shadow_pairs[pair][7:0];
        end
        spi_frame(64);
        expect_reg("GEO_SHIFT 0x3E", 7'h3E, shadow_pairs[30]);
        expect_reg("GEO_SHIFT 0x3F not written by the odd tail", 7'h3F, 16'h0000);
        reg_write(7'h3F, 16'h8001);
        shadow_pairs[31] = 16'h8001;
        expect_reg("GEO_STEP", 7'h10, 16'h1357);
        expect_reg("GEO_LOC", 7'h11, 16'h2ABC);
        for (int pair = 0; pair < 32; pair += 7) begin
            expect_reg("GEO_SHIFT", 7'(8'h20 + pair), shadow_pairs[pair]);
        end
        reg_write(7'h12, 16'h0000);
        expect_reg("ARMED", 7'h02, 16'h0800);
        expect_reg("GEO_COMMIT reads 0", 7'h12, 16'h0000);
        check("active step before accept", geo_step, 16'h0000);
        pulse(burst_accept);
        check("geo_step", geo_step, 16'h1357);
        check("loc_base", loc_base, 6'h3C);
        check("retire_slot", retire_slot, 6'h2A);
        check("retire_count", retire_count, 2'd2);
        check_active_shifts();
        expect_reg("disarmed by the copy", 7'h02, 16'h0000);

        // A start with the set not armed reuses it
        reg_write(7'h10, 16'h2468);
        pulse(burst_accept);
        check("geo_step kept", geo_step, 16'h1357);
        expect_reg("GEOMETRY_REUSED", 7'h02, 16'h0008);
        reg_write(7'h02, 16'h0008);

        // A shadow write after the commit disarms
        reg_write(7'h12, 16'h0001);
        reg_write(7'h25, 16'h7F80);
        expect_reg("disarmed by a shadow write", 7'h02, 16'h0000);
        pulse(burst_accept);
        check("geo_step kept after disarm", geo_step, 16'h1357);
        expect_reg("GEOMETRY_REUSED after disarm", 7'h02, 16'h0008);
        reg_write(7'h02, 16'h0008);
        shadow_pairs[5] = 16'h7F80;

        // Shadow write in the cycle of an accepted start
        reg_write(7'h12, 16'h0000);
        saved_step = 16'h2468;
        collide_accept = 1'b1;
        reg_write(7'h10, 16'h9999);
        check("copy takes the shadow before the write", geo_step, saved_step);
        check_active_shifts();
        expect_reg("left disarmed", 7'h02, 16'h0000);
        expect_reg("write landed in the shadow", 7'h10, 16'h9999);

        // Shift write in the cycle of an accepted start
        reg_write(7'h25, 16'h2222);
        shadow_pairs[5] = 16'h2222;
        reg_write(7'h12, 16'h0000);
        collide_accept = 1'b1;
        reg_write(7'h25, 16'h1111);
        check_active_shifts();
        expect_reg("shift write landed in the shadow", 7'h25, 16'h1111);
        expect_reg("left disarmed after the shift write", 7'h02, 16'h0000);
        check("step copied with the shifts", geo_step, 16'h9999);
        shadow_pairs[5] = 16'h1111;
        saved_step = 16'h9999;

        // Commit in the cycle of an accepted start
        reg_write(7'h10, 16'h4444);
        collide_accept = 1'b1;
        reg_write(7'h12, 16'h0000);
        check("start saw the set disarmed", geo_step, saved_step);
        expect_reg("GEOMETRY_REUSED and armed", 7'h02, 16'h0808);
        reg_write(7'h11, 16'h0155);
        reg_write(7'h12, 16'h0000);
        saved_loc = 14'h0155;
        collide_accept = 1'b1;
        reg_write(7'h12, 16'h0000);
        check("armed start copied", geo_step, 16'h4444);
        check("armed start copied loc", {retire_count, retire_slot, loc_base}, saved_loc);
        expect_reg("armed again by the commit", 7'h02, 16'h0808);

        // A frame cut by rst_n mid-word is dropped up to its end
        tx_bytes[0] = 8'h0B;
        tx_bytes[1] = 8'h00;
        tx_bytes[2] = 8'h05;
        tx_bytes[3] = 8'h00;
        tx_bytes[4] = 8'h07;
        spi_frame(5, 12);
        expect_reg("TRACK_GATE after the cut", 7'h0B, 16'd32);
        expect_reg("THRESHOLD after the cut", 7'h0C, 16'd128);
        expect_reg("STATUS after the cut", 7'h02, 16'h0000);
        check("geo_step after reset", geo_step, 16'h0000);
        reg_write(7'h0B, 16'h0009);
        expect_reg("frame after the cut", 7'h0B, 16'h0009);

        // rst_n during an idle select: held until the select rises
        spi_cs_n = 1'b0;
        #100;
        rst_n = 1'b0;
        #50;
        rst_n = 1'b1;
        tx_bytes[0] = 8'h0B;
        tx_bytes[1] = 8'h00;
        tx_bytes[2] = 8'h01;
        for (int index = 0; index < 24; index++) begin
            spi_mosi = tx_bytes[index / 8][7 - index % 8];
            #(SPI_HALF);
            spi_sclk = 1'b1;
            #(SPI_HALF);
            spi_sclk = 1'b0;
        end
        #60;
        spi_cs_n = 1'b1;
        #1;
        expect_reg("frame after an idle-select reset", 7'h00, 16'hDDA1);
        expect_reg("no stray write", 7'h0B, 16'd32);

        if (errors == 0) begin
            $display("PASS tb_spi_reg: %0d checks", checks);
        end else begin
            $display("FAIL tb_spi_reg: %0d of %0d checks failed", errors, checks);
        end
        $finish;
    end

endmodule
