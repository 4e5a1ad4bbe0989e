// Threshold retracker and window loop. The first pass over a location keeps its
// peak, the second finds the first gate at or above the threshold and hands the
// two gates around the crossing to the divider. Each location's result competes
// for the loop by peak power, and the winner's error drives the next update.
module retracker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [7:0]  threshold,
    input  logic [6:0]  track_gate,
    input  logic [3:0]  alpha_shift,
    input  logic [3:0]  beta_shift,
    input  logic [4:0]  target_exp,
    input  logic        wr_delay,
    input  logic        wr_rate,
    input  logic        wr_gain,
    input  logic [15:0] wr_value,

    input  logic        trk_valid,
    input  logic        trk_pass,
    input  logic [6:0]  trk_gate,
    input  logic [31:0] trk_power,
    input  logic [16:0] trk_delta,
    output logic        trk_done,
    output logic [14:0] trk_pos,
    input  logic        loop_start,
    input  logic        loop_coast,

    output logic [15:0] loop_delay,
    output logic [15:0] loop_rate,
    output logic [7:0]  loop_gain,
    output logic        cmd_send,
    output logic [15:0] cmd_delay,
    output logic [7:0]  cmd_gain,
    output logic [7:0]  cmd_seq
);

    logic [31:0] peak;
    logic [39:0] level_product;
    logic [7:0]  level_threshold;
    logic [2:0]  level_step;
    logic        level_busy;
    logic [31:0] level;
    logic [31:0] previous;
    logic        found;
    logic [6:0]  cross_gate;
    logic [31:0] cross_power;
    logic [31:0] cross_previous;
    logic        divide_start;
    logic        divide_done;
    logic [7:0]  fraction;
    logic [14:0] position;
    logic signed [27:0] current;
    logic signed [27:0] error;
    logic [4:0]  exponent;
    logic        best_valid;
    logic [31:0] best_peak;
    logic [27:0] best_error;
    logic [4:0]  best_exponent;
    logic        peak_gclk;
    logic        pass_gclk;
    logic        result_gclk;

    // Peak pass and threshold level, behind one gate
    clock_gate u_peak_gate (
        .clk         (clk),
        .enable      ((trk_valid & !trk_pass) | level_busy),
        .test_enable (scan_en),
        .gated_clk   (peak_gclk)
    );

    always_ff @(posedge peak_gclk) begin
        if (trk_valid & !trk_pass) begin
            if (trk_gate == 7'd0 || trk_power > peak) begin
                peak <= trk_power;
            end
        end
    end

    // Threshold level, one shift-and-add per threshold bit after the peak pass
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_busy <= 1'b0;
            level_step <= 3'd0;
        end else if (trk_valid & !trk_pass & (trk_gate == 7'd127)) begin
            level_busy <= 1'b1;
            level_step <= 3'd0;
        end else if (level_busy) begin
            level_step <= level_step + 3'd1;
            level_busy <= (level_step != 3'd7);
        end
    end

    // THRESHOLD is held when the level starts, so that one value forms it
    always_ff @(posedge peak_gclk) begin
        if (trk_valid & !trk_pass & (trk_gate == 7'd127)) begin
            level_product <= 40'd0;
            level_threshold <= threshold;
        end else if (level_busy) begin
            level_product <= {level_product[38:0], 1'b0} + (level_threshold[3'd7 - level_step] ? {8'd0, peak} : 40'd0);
        end
    end

    assign level = level_product[39:8];

    // Threshold pass
    clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (trk_valid & trk_pass),
        .test_enable (scan_en),
        .gated_clk   (pass_gclk)
    );

    always_ff @(posedge pass_gclk) begin
        if (trk_valid & trk_pass) begin
            previous <= trk_power;
            if (trk_gate == 7'd0) begin
                found <= (trk_power >= level);
                cross_gate <= 7'd0;
            end else if (!found && trk_power >= level) begin
                found <= 1'b1;
                cross_gate <= trk_gate;
                cross_power <= trk_power;
                cross_previous <= previous;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_start <= 1'b0;
        end else begin
            divide_start <= trk_valid & trk_pass & (trk_gate == 7'd127);
        end
    end

    retrack_divider u_divider (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (divide_start),
        .numerator   (level - cross_previous),
        .denominator (cross_power - cross_previous),
        .done        (divide_done),
        .quotient    (fraction)
    );

    // Position in the location's frame, then in the current window's frame
    assign position = (cross_gate == 7'd0) ? 15'd0 : {cross_gate - 7'd1, fraction};
    assign current = $signed({13'd0, position}) - $signed({{3{trk_delta[16]}}, trk_delta, 8'd0});
    assign error = current - $signed({13'd0, track_gate, 8'd0});

    always_comb begin
        exponent = 5'd0;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            if (peak[bit_index]) begin
                exponent = bit_index[4:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trk_done <= 1'b0;
            best_valid <= 1'b0;
        end else begin
            trk_done <= divide_done;
            if (loop_start) begin
                best_valid <= 1'b0;
            end else if (divide_done) begin
                if (!best_valid || peak > best_peak) begin
                    best_valid <= 1'b1;
                end
            end
        end
    end

    // Location result
    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (divide_done),
        .test_enable (scan_en),
        .gated_clk   (result_gclk)
    );

    always_ff @(posedge result_gclk) begin
        if (divide_done) begin
            trk_pos <= position;
            if (!best_valid || peak > best_peak) begin
                best_peak <= peak;
                best_error <= error;
                best_exponent <= exponent;
            end
        end
    end

    loop_filter u_loop (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .update      (loop_start),
        .track       (!loop_coast & best_valid),
        .error       (best_error),
        .exponent    (best_exponent),
        .alpha_shift (alpha_shift),
        .beta_shift  (beta_shift),
        .target_exp  (target_exp),
        .wr_delay    (wr_delay),
        .wr_rate     (wr_rate),
        .wr_gain     (wr_gain),
        .wr_value    (wr_value),
        .loop_delay  (loop_delay),
        .loop_rate   (loop_rate),
        .loop_gain   (loop_gain),
        .cmd_send    (cmd_send),
        .cmd_delay   (cmd_delay),
        .cmd_gain    (cmd_gain),
        .cmd_seq     (cmd_seq)
    );

endmodule
