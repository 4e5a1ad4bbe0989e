// Register file in clk. We pick up each SPI byte on its synchronized toggle,
// decode frames into 16-bit register writes or a read snapshot, and keep the
// configuration, sticky status, counters and the two geometry sets. The
// shadow set is written over SPI and armed by GEO_COMMIT, and an accepted
// burst start copies an armed set into the active set.
module reg_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // SPI side
    input  logic [7:0]  rx_byte,
    input  logic        rx_first,
    input  logic        rx_toggle,
    output logic [15:0] tx_word,
    output logic        tx_ready_toggle,

    // ADC side
    output logic        adc_reset,
    input  logic        adc_reset_done,
    input  logic        adc_held,
    input  logic        gate_ignored_toggle,

    // Engine and stack status
    input  logic        burst_accept,
    input  logic        burst_abort,
    input  logic        start_dropped,
    input  logic        start_refused,
    input  logic        capturing,
    input  logic        doppler_busy,
    input  logic        stack_clearing,
    input  logic        retire_busy,
    input  logic        abort_stream_busy,
    input  logic        burst_done,
    input  logic        waveform_done,
    output logic        irq,

    // Active geometry
    output logic [15:0] geo_step,
    output logic [5:0]  loc_base,
    output logic [5:0]  retire_slot,
    output logic [1:0]  retire_count,
    input  logic [5:0]  shift_index_a,
    input  logic [5:0]  shift_index_b,
    output logic [7:0]  shift_a,
    output logic [7:0]  shift_b,

    // Loop configuration and state
    output logic [7:0]  threshold,
    output logic [6:0]  track_gate,
    output logic [3:0]  alpha_shift,
    output logic [3:0]  beta_shift,
    output logic [4:0]  target_exp,
    output logic        wr_delay,
    output logic        wr_rate,
    output logic        wr_gain,
    output logic [15:0] wr_value,
    input  logic [15:0] loop_delay,
    input  logic [15:0] loop_rate,
    input  logic [7:0]  loop_gain
);

    localparam logic [15:0] CHIP_ID = 16'hDDA1;

    localparam logic [6:0] ADDR_ID = 7'h00;
    localparam logic [6:0] ADDR_CTRL = 7'h01;
    localparam logic [6:0] ADDR_STATUS = 7'h02;
    localparam logic [6:0] ADDR_IRQ_MASK = 7'h03;
    localparam logic [6:0] ADDR_GATE_IGNORED_COUNT = 7'h04;
    localparam logic [6:0] ADDR_BURST_COUNT = 7'h05;
    localparam logic [6:0] ADDR_WINDOW_DELAY = 7'h08;
    localparam logic [6:0] ADDR_WINDOW_RATE = 7'h09;
    localparam logic [6:0] ADDR_GAIN = 7'h0A;
    localparam logic [6:0] ADDR_TRACK_GATE = 7'h0B;
    localparam logic [6:0] ADDR_THRESHOLD = 7'h0C;
    localparam logic [6:0] ADDR_LOOP_SHIFTS = 7'h0D;
    localparam logic [6:0] ADDR_TARGET_EXP = 7'h0E;
    localparam logic [6:0] ADDR_GEO_STEP = 7'h10;
    localparam logic [6:0] ADDR_GEO_LOC = 7'h11;
    localparam logic [6:0] ADDR_GEO_COMMIT = 7'h12;

    logic        rx_toggle_sync;
    logic        rx_toggle_seen;
    logic        byte_strobe;
    logic [7:0]  byte_data;
    logic        byte_first;

    logic        frame_open;
    logic        frame_read;
    logic [6:0]  frame_addr;
    logic        half_full;
    logic [7:0]  high_byte;
    logic        read_request;

    logic        write_strobe;
    logic [6:0]  write_addr;
    logic [15:0] write_data;
    logic        write_shift;
    logic        write_shadow;
    logic        write_commit;

    logic [7:0]  status;
    logic [7:0]  status_events;
    logic [7:0]  status_clear;
    logic [7:0]  irq_mask;
    logic [15:0] gate_ignored_count;
    logic [15:0] burst_count;
    logic        gate_ignored_sync;
    logic        gate_ignored_seen;
    logic        gate_ignored;
    logic        processing;
    logic        geometry_reused;

    logic [15:0] shadow_step;
    logic [13:0] shadow_loc;
    logic [15:0] shadow_shift_pair [32];
    logic [15:0] active_step;
    logic [13:0] active_loc;
    logic [7:0]  active_shift [64];
    logic        armed;
    logic        copy_set;
    logic        active_clk;

    logic [15:0] chip_id;
    logic [15:0] read_value;

    // Byte pickup
    sync_2ff u_rx_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_toggle),
        .q     (rx_toggle_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_toggle_seen <= 1'b0;
            byte_strobe <= 1'b0;
            byte_first <= 1'b0;
        end else begin
            rx_toggle_seen <= rx_toggle_sync;
            byte_strobe <= rx_toggle_sync != rx_toggle_seen;
            if (rx_toggle_sync != rx_toggle_seen) begin
                byte_first <= rx_first;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rx_toggle_sync != rx_toggle_seen) begin
            byte_data <= rx_byte;
        end
    end

    // Frame decoding
    // A byte without an open frame is the tail of a frame that rst_n cut, and
    // it is dropped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
            frame_read <= 1'b0;
            frame_addr <= 7'd0;
            half_full <= 1'b0;
            read_request <= 1'b0;
            write_strobe <= 1'b0;
            write_addr <= 7'd0;
        end else begin
            read_request <= 1'b0;
            write_strobe <= 1'b0;
            if (byte_strobe) begin
                if (byte_first) begin
                    frame_open <= 1'b1;
                    frame_read <= byte_data[7];
                    frame_addr <= byte_data[6:0];
                    half_full <= 1'b0;
                    read_request <= byte_data[7];
                end else if (frame_open && !frame_read) begin
                    half_full <= ~half_full;
                    if (half_full) begin
                        write_strobe <= 1'b1;
                        write_addr <= frame_addr;
                        frame_addr <= frame_addr + 7'd1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (byte_strobe && !half_full) begin
            high_byte <= byte_data;
        end
        if (byte_strobe && half_full) begin
            write_data <= {high_byte, byte_data};
        end
    end

    assign write_shift = write_strobe & (write_addr[6:5] == 2'b01);
    assign write_shadow = write_shift | (write_strobe & (write_addr == ADDR_GEO_STEP || write_addr == ADDR_GEO_LOC));
    assign write_commit = write_strobe & (write_addr == ADDR_GEO_COMMIT);

    // Chip ID from its tie cells
    id_cells #(
        .VALUE (CHIP_ID)
    ) u_id_cells (
        .value (chip_id)
    );

    // Read snapshot
    always_comb begin
        read_value = 16'd0;
        if (frame_addr[6:5] == 2'b01) begin
            read_value = shadow_shift_pair[frame_addr[4:0]];
        end else begin
            case (frame_addr)
                ADDR_ID: read_value = chip_id;
                ADDR_CTRL: read_value = {15'd0, adc_reset};
                ADDR_STATUS: read_value = {4'd0, armed, processing, capturing, stack_clearing, status};
                ADDR_IRQ_MASK: read_value = {8'd0, irq_mask};
                ADDR_GATE_IGNORED_COUNT: read_value = gate_ignored_count;
                ADDR_BURST_COUNT: read_value = burst_count;
                ADDR_WINDOW_DELAY: read_value = loop_delay;
                ADDR_WINDOW_RATE: read_value = loop_rate;
                ADDR_GAIN: read_value = {8'd0, loop_gain};
                ADDR_TRACK_GATE: read_value = {9'd0, track_gate};
                ADDR_THRESHOLD: read_value = {8'd0, threshold};
                ADDR_LOOP_SHIFTS: read_value = {8'd0, beta_shift, alpha_shift};
                ADDR_TARGET_EXP: read_value = {11'd0, target_exp};
                ADDR_GEO_STEP: read_value = shadow_step;
                ADDR_GEO_LOC: read_value = {2'd0, shadow_loc};
                default: read_value = 16'd0;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (read_request) begin
            tx_word <= read_value;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_ready_toggle <= 1'b0;
        end else if (read_request) begin
            tx_ready_toggle <= ~tx_ready_toggle;
        end
    end

    // Configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_reset <= 1'b0;
            irq_mask <= 8'd0;
            track_gate <= 7'd32;
            threshold <= 8'd128;
            alpha_shift <= 4'd1;
            beta_shift <= 4'd3;
            target_exp <= 5'd24;
        end else if (write_strobe) begin
            case (write_addr)
                ADDR_CTRL: adc_reset <= write_data[0];
                ADDR_IRQ_MASK: irq_mask <= write_data[7:0];
                ADDR_TRACK_GATE: track_gate <= write_data[6:0];
                ADDR_THRESHOLD: threshold <= write_data[7:0];
                ADDR_LOOP_SHIFTS: begin
                    alpha_shift <= write_data[3:0];
                    beta_shift <= write_data[7:4];
                end
                ADDR_TARGET_EXP: target_exp <= write_data[4:0];
                default: ;
            endcase
        end
    end

    // Loop state writes
    assign wr_delay = write_strobe & (write_addr == ADDR_WINDOW_DELAY);
    assign wr_rate = write_strobe & (write_addr == ADDR_WINDOW_RATE);
    assign wr_gain = write_strobe & (write_addr == ADDR_GAIN);
    assign wr_value = write_data;

    // Status and counters
    // Ignored-gate toggles are dropped while the ADC side is held, because its
    // reset returns the toggle to 0 and that is no event.
    sync_2ff u_gate_ignored_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (gate_ignored_toggle),
        .q     (gate_ignored_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_ignored_seen <= 1'b0;
            gate_ignored <= 1'b0;
        end else begin
            gate_ignored_seen <= gate_ignored_sync;
            gate_ignored <= (gate_ignored_sync != gate_ignored_seen) & ~adc_held;
        end
    end

    assign geometry_reused = burst_accept & ~armed;
    assign processing = doppler_busy | retire_busy | abort_stream_busy;

    assign status_events = {adc_reset_done, waveform_done, burst_done, start_refused, geometry_reused, gate_ignored, start_dropped, burst_abort};
    assign status_clear = (write_strobe && write_addr == ADDR_STATUS) ? write_data[7:0] : 8'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 8'd0;
            irq <= 1'b0;
            gate_ignored_count <= 16'd0;
            burst_count <= 16'd0;
        end else begin
            status <= (status & ~status_clear) | status_events;
            irq <= |(status & irq_mask);

            if (write_strobe && write_addr == ADDR_GATE_IGNORED_COUNT) begin
                gate_ignored_count <= {15'd0, gate_ignored};
            end else if (gate_ignored && gate_ignored_count != 16'hFFFF) begin
                gate_ignored_count <= gate_ignored_count + 16'd1;
            end

            if (burst_done) begin
                burst_count <= burst_count + 16'd1;
            end
        end
    end

    // Shadow geometry
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_step <= 16'd0;
            shadow_loc <= 14'd0;
        end else if (write_strobe) begin
            if (write_addr == ADDR_GEO_STEP) begin
                shadow_step <= write_data;
            end
            if (write_addr == ADDR_GEO_LOC) begin
                shadow_loc <= write_data[13:0];
            end
        end
    end

    for (genvar pair = 0; pair < 32; pair++) begin : g_shadow
        logic        pair_enable;
        logic        pair_clk;
        logic [15:0] pair_data;

        assign pair_enable = write_shift && write_addr[4:0] == pair;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (pair_enable),
            .test_enable (scan_en),
            .gated_clk   (pair_clk)
        );

        always_ff @(posedge pair_clk or negedge rst_n) begin
            if (!rst_n) begin
                pair_data <= 16'd0;
            end else begin
                pair_data <= write_data;
            end
        end

        assign shadow_shift_pair[pair] = pair_data;
    end

    // Arm and copy
    // The copy reads the shadow and the armed flag as they were before a write
    // in the same cycle, and the write then lands on top.
    assign copy_set = burst_accept & armed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (write_commit) begin
            armed <= 1'b1;
        end else if (write_shadow || copy_set) begin
            armed <= 1'b0;
        end
    end

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      (copy_set),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_step <= 16'd0;
            active_loc <= 14'd0;
        end else begin
            active_step <= shadow_step;
            active_loc <= shadow_loc;
        end
    end

    for (genvar index = 0; index < 64; index++) begin : g_active
        logic [7:0] shift_data;

        always_ff @(posedge active_clk or negedge rst_n) begin
            if (!rst_n) begin
                shift_data <= 8'd0;
            end else begin
                shift_data <= shadow_shift_pair[index / 2][8 * (index % 2) +: 8];
            end
        end

        assign active_shift[index] = shift_data;
    end

    assign geo_step = active_step;
    assign loc_base = active_loc[5:0];
    assign retire_slot = active_loc[11:6];
    assign retire_count = active_loc[13:12];
    assign shift_a = active_shift[shift_index_a];
    assign shift_b = active_shift[shift_index_b];

endmodule
