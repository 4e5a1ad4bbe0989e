// Echo capture in the adc_clk domain. We register the pad inputs, find the
// gate's rising edge one stage later, skip the window offset and take the
// next 128 samples, scaled by (16 + fine gain) x 8 and packed in pairs with
// the echo and burst-start tags. Offset and gain arrive from clk on a toggle
// handshake and are loaded at each burst start. The handshake and the staged
// values are reset by rst_n only (settings_rst_n), so an ADC reset keeps them.
module adc_capture (
    input  logic        adc_clk,
    input  logic        rst_n,
    input  logic        settings_rst_n,
    input  logic [7:0]  adc_i,
    input  logic [7:0]  adc_q,
    input  logic        adc_gate,
    input  logic        adc_burst,
    input  logic [5:0]  setting_offset,
    input  logic [3:0]  setting_gain,
    input  logic        setting_toggle,
    output logic        setting_ack,
    output logic        gate_ignored_toggle,
    output logic        fifo_write,
    output logic [65:0] fifo_word
);

    logic [7:0]  in_i;
    logic [7:0]  in_q;
    logic        in_gate;
    logic        in_burst;
    logic        gate_seen;
    logic [7:0]  hold_i;
    logic [7:0]  hold_q;

    logic        setting_toggle_sync;
    logic [5:0]  staged_offset;
    logic [3:0]  staged_gain;
    logic [5:0]  offset;
    logic [3:0]  gain;

    logic        gate_rise;
    logic        active;
    logic [5:0]  skip_left;
    logic [6:0]  sample_count;
    logic        echo_first;
    logic        echo_burst;
    logic        take;
    logic        last;
    logic        accept;

    logic signed [5:0]  gain_factor;
    logic signed [12:0] product_i;
    logic signed [12:0] product_q;
    logic [15:0] scaled_i;
    logic [15:0] scaled_q;
    logic        scaled_valid;
    logic        scaled_odd;
    logic        scaled_first;
    logic        scaled_burst;
    logic [31:0] low_half;
    logic        low_first;
    logic        low_burst;

    // Pad input registers
    always_ff @(posedge adc_clk) begin
        in_i <= adc_i;
        in_q <= adc_q;
        hold_i <= in_i;
        hold_q <= in_q;
    end

    // The gate resets high so that a gate already high at release is not an edge
    always_ff @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_gate <= 1'b1;
            in_burst <= 1'b0;
            gate_seen <= 1'b1;
        end else begin
            in_gate <= adc_gate;
            in_burst <= adc_burst;
            gate_seen <= in_gate;
        end
    end

    // Offset and gain from clk
    sync_2ff u_setting_sync (
        .clk   (adc_clk),
        .rst_n (settings_rst_n),
        .d     (setting_toggle),
        .q     (setting_toggle_sync)
    );

    always_ff @(posedge adc_clk or negedge settings_rst_n) begin
        if (!settings_rst_n) begin
            setting_ack <= 1'b0;
            staged_offset <= 6'd0;
            staged_gain <= 4'd0;
        end else if (setting_toggle_sync != setting_ack) begin
            setting_ack <= setting_toggle_sync;
            staged_offset <= setting_offset;
            staged_gain <= setting_gain;
        end
    end

    // Echo control
    // The rise seen in the last capture cycle belongs to the sample after raw
    // sample o + 127, so it may start the next echo at once.
    assign gate_rise = in_gate & ~gate_seen;
    assign take = active & (skip_left == 6'd0);
    assign last = take & (sample_count == 7'd127);
    assign accept = gate_rise & (~active | last);

    always_ff @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            skip_left <= 6'd0;
            sample_count <= 7'd0;
            echo_first <= 1'b0;
            echo_burst <= 1'b0;
            offset <= 6'd0;
            gain <= 4'd0;
            gate_ignored_toggle <= 1'b0;
        end else begin
            if (accept) begin
                active <= 1'b1;
                sample_count <= 7'd0;
                echo_first <= 1'b1;
                echo_burst <= in_burst;
                if (in_burst) begin
                    offset <= staged_offset;
                    gain <= staged_gain;
                    skip_left <= staged_offset;
                end else begin
                    skip_left <= offset;
                end
            end else begin
                if (last) begin
                    active <= 1'b0;
                end
                if (active && skip_left != 6'd0) begin
                    skip_left <= skip_left - 6'd1;
                end
                if (take) begin
                    sample_count <= sample_count + 7'd1;
                    echo_first <= 1'b0;
                end
            end

            if (gate_rise && !accept) begin
                gate_ignored_toggle <= ~gate_ignored_toggle;
            end
        end
    end

    // Fine gain
    assign gain_factor = {2'b01, gain};
    assign product_i = $signed(hold_i) * gain_factor;
    assign product_q = $signed(hold_q) * gain_factor;

    always_ff @(posedge adc_clk) begin
        scaled_i <= {product_i, 3'b000};
        scaled_q <= {product_q, 3'b000};
        scaled_odd <= sample_count[0];
        scaled_first <= echo_first;
        scaled_burst <= echo_burst;
    end

    always_ff @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= take;
        end
    end

    // Sample pairs
    always_ff @(posedge adc_clk) begin
        if (scaled_valid && !scaled_odd) begin
            low_half <= {scaled_i, scaled_q};
            low_first <= scaled_first;
            low_burst <= scaled_burst;
        end
    end

    assign fifo_write = scaled_valid & scaled_odd;
    assign fifo_word = {low_burst & low_first, low_first, scaled_i, scaled_q, low_half};

endmodule
