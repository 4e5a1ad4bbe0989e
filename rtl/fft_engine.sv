// Transform engine: burst sequencer, read scheduler and two butterfly lanes on burst memory.
// Every echo is captured from the FIFO into burst memory and range-transformed in
// place, stage by stage. After the 64th echo the bins are Doppler-transformed in
// pairs of columns, and the last stage streams its beams to the stack. Reads
// alternate between the two bank classes by cycle parity, so the writes that come
// back seven cycles later always land in the other class.
module fft_engine #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         fifo_valid,
    input  logic [65:0]  fifo_data,
    output logic         fifo_pop,

    input  logic         capture_abort,
    input  logic [15:0]  geo_step,
    input  logic         stack_clearing,
    input  logic         retire_busy,
    input  logic         abort_stream_busy,
    input  logic         abort_waiting,

    output logic         burst_accept,
    output logic         burst_abort,
    output logic         start_dropped,
    output logic         start_refused,
    output logic         capturing,
    output logic         doppler_busy,
    output logic         doppler_start,
    output logic         doppler_done,

    output logic         dop_valid,
    output logic [4:0]   dop_beam,
    output logic [5:0]   dop_bin,
    output logic [127:0] dop_data
);

    // Four single-port banks give two reads and two writes a cycle, which is
    // what two lanes use. A third lane could not be fed.
    if (LANES != 2) begin : g_lanes_check
        $error("fft_engine: LANES must be 2");
    end

    localparam logic [1:0] PASS_IDLE = 2'd0;
    localparam logic [1:0] PASS_RANGE = 2'd1;
    localparam logic [1:0] PASS_DOPPLER = 2'd2;
    localparam logic [1:0] PASS_DONE = 2'd3;

    // The write of a pair read in cycle t is registered for its bank at edge
    // t + 9, and a final-stage output is registered at the same edge
    localparam int DEPTH = 8;
    localparam logic [2:0] DRAIN = 3'd7;

    // Sequencer and scheduler state
    logic        slot_parity;
    logic        start_taken;
    logic        burst_active;
    logic        drop_hold;
    logic        echo_open;
    logic [6:0]  echo_count;
    logic [5:0]  word_count;
    logic        doppler_running;
    logic [1:0]  pass_mode;
    logic [2:0]  stage;
    logic        column;
    logic [4:0]  pair;
    logic [4:0]  class_count [2];
    logic [2:0]  drain_count;
    logic [6:0]  range_echo;

    // Operations in flight, index 1 is the read request and DEPTH the write
    logic [DEPTH:1]   line_write;
    logic [DEPTH+1:1] line_output;
    logic [DEPTH+1:1] line_last;
    logic [1:0]       line_bank_a [1:DEPTH];
    logic [9:0]       line_addr_a [1:DEPTH];
    logic [1:0]       line_bank_b [1:DEPTH];
    logic [9:0]       line_addr_b [1:DEPTH];
    logic             line_word_mode [1:DEPTH];
    logic [DEPTH:1]   line_column_high;
    logic [15:0]      read_phase;

    // Head word of the FIFO
    logic       head_start;
    logic       head_first;
    logic [5:0] capture_word;
    logic [5:0] capture_m;
    logic [5:0] capture_q;
    logic [1:0] capture_bank;
    logic [9:0] capture_addr;
    logic       capture_class;
    logic       write_hits_capture;

    assign head_start = fifo_valid && fifo_data[65] && !start_taken;
    assign head_first = fifo_data[64];
    assign capture_word = head_first ? 6'd0 : word_count;
    assign capture_m = bitrev6(capture_word);
    assign capture_q = bitrev6(echo_count[5:0]);
    assign capture_bank = bank_of(capture_q, capture_m);
    assign capture_addr = {capture_q[4:0], capture_m[4:0]};
    assign capture_class = (pass_mode == PASS_RANGE && stage == 3'd0) ? ^capture_bank : capture_bank[1];
    assign write_hits_capture = line_write[DEPTH-1] && (line_bank_a[DEPTH-1] == capture_bank || line_bank_b[DEPTH-1] == capture_bank);

    // Burst start decisions
    logic decide_start;
    logic start_refuse;
    logic start_drop;
    logic start_accept;
    logic accept_abort;
    logic take_abort;
    logic flush;

    assign decide_start = head_start && !capture_abort;
    assign start_refuse = decide_start && stack_clearing;
    // A start is dropped while an abort could find no place for the burst
    // that it would end: while an aborted burst's retirements wait, and
    // during a capture while an aborted burst streams
    assign start_drop = decide_start && !stack_clearing
                        && (doppler_running || retire_busy || abort_waiting || (burst_active && abort_stream_busy));
    assign start_accept = decide_start && !stack_clearing && !start_drop;
    assign accept_abort = start_accept && burst_active;
    assign take_abort = capture_abort && burst_active;
    assign flush = start_accept || take_abort;

    // Capture and discard
    logic word_wanted;
    logic capture_ready;
    logic capture_go;
    logic discard;

    // After a dropped start the partial burst takes no further echo
    assign word_wanted = burst_active && !drop_hold && (head_first || echo_open);
    assign capture_ready = fifo_valid && !head_start && word_wanted && !capture_abort;
    assign capture_go = capture_ready && !write_hits_capture;
    assign discard = fifo_valid && (head_start ? (start_refuse || start_drop) : !word_wanted);
    assign fifo_pop = capture_go || discard;

    // Read slot of this cycle. A capture write that falls in the slot's class
    // takes the slot, and the pair waits for the next cycle of its parity.
    logic [4:0] slot_count;
    logic [4:0] other_count;
    logic       slot_open;
    logic       skip;
    logic       read_go;
    logic       last_read;

    assign slot_count = class_count[slot_parity];
    assign other_count = class_count[!slot_parity];
    assign slot_open = (pass_mode == PASS_RANGE || pass_mode == PASS_DOPPLER) && drain_count == 3'd0 && !slot_count[4];
    assign skip = capture_go && pass_mode == PASS_RANGE && capture_class == slot_parity;
    assign read_go = slot_open && !skip && !flush;
    assign last_read = read_go && slot_count == 5'd15 && other_count == 5'd16;

    // Range pair: word m and its partner within echo q
    logic [3:0]  index;
    logic [5:0]  range_q;
    logic        range_low;
    logic [5:0]  range_m;
    logic [5:0]  range_partner;
    logic [15:0] range_phase;

    assign index = slot_count[3:0];
    assign range_q = bitrev6(range_echo[5:0]);
    assign range_low = slot_parity ^ range_q[5];

    always_comb begin
        case (stage)
            3'd0: range_m = {index, ^index ^ slot_parity ^ range_q[5] ^ ^range_q, 1'b0};
            3'd1: range_m = {index, 1'b0, range_low};
            3'd2: range_m = {index[3:1], 1'b0, index[0], range_low};
            3'd3: range_m = {index[3:2], 1'b0, index[1:0], range_low};
            3'd4: range_m = {index[3], 1'b0, index[2:0], range_low};
            default: range_m = {1'b0, index, range_low};
        endcase
    end

    always_comb begin
        case (stage)
            3'd0: range_phase = 16'd0;
            3'd1: range_phase = {1'b0, range_m[0], 14'd0};
            3'd2: range_phase = {1'b0, range_m[1:0], 13'd0};
            3'd3: range_phase = {1'b0, range_m[2:0], 12'd0};
            3'd4: range_phase = {1'b0, range_m[3:0], 11'd0};
            3'd5: range_phase = {1'b0, range_m[4:0], 10'd0};
            default: range_phase = {2'd0, range_m[4:0], 9'd0};
        endcase
    end

    assign range_partner = range_m | ((stage == 3'd6) ? 6'd32 : 6'(1 << stage));

    // Doppler pair: positions r and its partner in column m
    logic [5:0]  doppler_m;
    logic [5:0]  doppler_r;
    logic [5:0]  doppler_partner;
    logic        doppler_high;
    logic [15:0] steer;
    logic [5:0]  doppler_k;
    logic [15:0] doppler_phase;

    assign doppler_m = {pair, column};
    assign doppler_high = slot_parity ^ column;

    always_comb begin
        case (stage)
            3'd0: doppler_r = {doppler_high, index, 1'b0};
            3'd1: doppler_r = {doppler_high, index[3:1], 1'b0, index[0]};
            3'd2: doppler_r = {doppler_high, index[3:2], 1'b0, index[1:0]};
            3'd3: doppler_r = {doppler_high, index[3], 1'b0, index[2:0]};
            3'd4: doppler_r = {doppler_high, 1'b0, index};
            default: doppler_r = {1'b0, index, slot_parity};
        endcase
    end

    // The phase is (k << (15 - s)) + (GEO_STEP << (5 - s)). The first term
    // lies in bits 14:10, so only a six-bit add is needed.
    always_comb begin
        case (stage)
            3'd0: doppler_k = 6'd0;
            3'd1: doppler_k = {1'b0, doppler_r[0], 4'd0};
            3'd2: doppler_k = {1'b0, doppler_r[1:0], 3'd0};
            3'd3: doppler_k = {1'b0, doppler_r[2:0], 2'd0};
            3'd4: doppler_k = {1'b0, doppler_r[3:0], 1'd0};
            default: doppler_k = {1'b0, doppler_r[4:0]};
        endcase
    end

    assign steer = geo_step << (3'd5 - stage);
    assign doppler_phase = {steer[15:10] + doppler_k, steer[9:0]};
    assign doppler_partner = doppler_r | 6'(1 << stage);

    // Request of the slot
    logic        doppler_pass;
    logic [5:0]  word_a_q;
    logic [5:0]  word_a_m;
    logic [5:0]  word_b_q;
    logic [5:0]  word_b_m;
    logic        final_stage;

    assign doppler_pass = pass_mode == PASS_DOPPLER;
    assign word_a_q = doppler_pass ? doppler_r : range_q;
    assign word_a_m = doppler_pass ? doppler_m : range_m;
    assign word_b_q = doppler_pass ? doppler_partner : range_q;
    assign word_b_m = doppler_pass ? doppler_m : range_partner;
    assign final_stage = doppler_pass && stage == 3'd5;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_write <= '0;
            line_output <= '0;
            line_last <= '0;
        end else if (flush) begin
            line_write <= '0;
            line_output <= '0;
            line_last <= '0;
        end else begin
            line_write <= {line_write[DEPTH-1:1], read_go && !final_stage};
            line_output <= {line_output[DEPTH:1], read_go && final_stage};
            line_last <= {line_last[DEPTH:1], last_read && final_stage && column && pair == 5'd31};
        end
    end

    always_ff @(posedge clk) begin
        line_bank_a[1] <= bank_of(word_a_q, word_a_m);
        line_addr_a[1] <= {word_a_q[4:0], word_a_m[4:0]};
        line_bank_b[1] <= bank_of(word_b_q, word_b_m);
        line_addr_b[1] <= {word_b_q[4:0], word_b_m[4:0]};
        line_word_mode[1] <= !doppler_pass && stage == 3'd6;
        line_column_high <= {line_column_high[DEPTH-1:1], doppler_m[5]};
        read_phase <= doppler_pass ? doppler_phase : range_phase;
        for (int step = 2; step <= DEPTH; step++) begin
            line_bank_a[step] <= line_bank_a[step-1];
            line_addr_a[step] <= line_addr_a[step-1];
            line_bank_b[step] <= line_bank_b[step-1];
            line_addr_b[step] <= line_addr_b[step-1];
            line_word_mode[step] <= line_word_mode[step-1];
        end
    end

    // Sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_taken <= 1'b0;
            burst_active <= 1'b0;
            drop_hold <= 1'b0;
            echo_open <= 1'b0;
            echo_count <= '0;
            word_count <= '0;
            doppler_running <= 1'b0;
        end else begin
            if (fifo_pop || capture_abort) begin
                start_taken <= 1'b0;
            end
            // A dropped start holds the partial burst until the next
            // accepted start or an ADC reset ends it
            if (start_accept || capture_abort) begin
                drop_hold <= 1'b0;
            end else if (start_drop) begin
                drop_hold <= 1'b1;
            end
            if (start_accept) begin
                start_taken <= 1'b1;
                burst_active <= 1'b1;
                echo_open <= 1'b0;
                echo_count <= '0;
                word_count <= '0;
            end else if (take_abort) begin
                burst_active <= 1'b0;
                echo_open <= 1'b0;
            end else if (capture_go) begin
                word_count <= capture_word + 6'd1;
                echo_open <= capture_word != 6'd63;
                if (capture_word == 6'd63) begin
                    echo_count <= echo_count + 7'd1;
                    if (echo_count == 7'd63) begin
                        burst_active <= 1'b0;
                        doppler_running <= 1'b1;
                    end
                end
            end else if (discard && head_first) begin
                echo_open <= 1'b0;
            end
            if (line_last[DEPTH+1]) begin
                doppler_running <= 1'b0;
            end
        end
    end

    // Scheduler
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_parity <= 1'b0;
            pass_mode <= PASS_IDLE;
            stage <= '0;
            column <= 1'b0;
            pair <= '0;
            class_count[0] <= '0;
            class_count[1] <= '0;
            drain_count <= '0;
            range_echo <= '0;
        end else begin
            slot_parity <= !slot_parity;
            if (flush) begin
                pass_mode <= PASS_IDLE;
                stage <= '0;
                class_count[0] <= '0;
                class_count[1] <= '0;
                drain_count <= '0;
                range_echo <= '0;
            end else begin
                if (drain_count != 3'd0) begin
                    drain_count <= drain_count - 3'd1;
                end
                if (read_go) begin
                    class_count[slot_parity] <= slot_count + 5'd1;
                end
                if (last_read) begin
                    class_count[0] <= '0;
                    class_count[1] <= '0;
                end
                case (pass_mode)
                    PASS_IDLE: begin
                        if (range_echo == 7'd64) begin
                            pass_mode <= PASS_DOPPLER;
                            stage <= '0;
                            column <= 1'b0;
                            pair <= '0;
                        end else if (range_echo < echo_count) begin
                            pass_mode <= PASS_RANGE;
                            stage <= '0;
                        end
                    end
                    PASS_RANGE: begin
                        if (last_read) begin
                            drain_count <= DRAIN;
                            if (stage == 3'd6) begin
                                stage <= '0;
                                range_echo <= range_echo + 7'd1;
                                pass_mode <= PASS_IDLE;
                            end else begin
                                stage <= stage + 3'd1;
                            end
                        end
                    end
                    PASS_DOPPLER: begin
                        // The last stage writes nothing back and touches both
                        // halves of the banks, so it waits for the writes of
                        // the stage before it.
                        if (last_read) begin
                            column <= !column;
                            if (column) begin
                                if (stage == 3'd5) begin
                                    stage <= '0;
                                    pair <= pair + 5'd1;
                                    if (pair == 5'd31) begin
                                        pass_mode <= PASS_DONE;
                                    end
                                end else begin
                                    stage <= stage + 3'd1;
                                    if (stage == 3'd4) begin
                                        drain_count <= DRAIN;
                                    end
                                end
                            end
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // Status pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_accept <= 1'b0;
            burst_abort <= 1'b0;
            start_dropped <= 1'b0;
            start_refused <= 1'b0;
            doppler_start <= 1'b0;
            doppler_done <= 1'b0;
        end else begin
            burst_accept <= start_accept;
            burst_abort <= accept_abort || take_abort;
            start_dropped <= start_drop;
            start_refused <= start_refuse;
            doppler_start <= !flush && pass_mode == PASS_IDLE && range_echo == 7'd64;
            doppler_done <= line_last[DEPTH+1];
        end
    end

    assign capturing = burst_active;
    assign doppler_busy = doppler_running;

    // Capture write request
    logic        capture_valid;
    logic [1:0]  capture_bank_1;
    logic [9:0]  capture_addr_1;
    logic [63:0] capture_data_1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= capture_go;
        end
    end

    always_ff @(posedge clk) begin
        capture_bank_1 <= capture_bank;
        capture_addr_1 <= capture_addr;
        capture_data_1 <= fifo_data[63:0];
    end

    // Memory, twiddles and lanes
    logic [31:0] lane_a [LANES];
    logic [31:0] lane_b [LANES];
    logic [15:0] lane_cosine [LANES];
    logic [16:0] lane_difference [LANES];
    logic [16:0] lane_total [LANES];
    logic [31:0] lane_top [LANES];
    logic [31:0] lane_bottom [LANES];

    burst_mem u_burst_mem (
        .clk                (clk),
        .rst_n              (rst_n),
        .read_valid         (line_write[1] || line_output[1]),
        .read_bank_a        (line_bank_a[1]),
        .read_addr_a        (line_addr_a[1]),
        .read_bank_b        (line_bank_b[1]),
        .read_addr_b        (line_addr_b[1]),
        .read_word_mode     (line_word_mode[1]),
        .write_valid        (line_write[DEPTH]),
        .write_bank_a       (line_bank_a[DEPTH]),
        .write_addr_a       (line_addr_a[DEPTH]),
        .write_bank_b       (line_bank_b[DEPTH]),
        .write_addr_b       (line_addr_b[DEPTH]),
        .write_word_mode    (line_word_mode[DEPTH]),
        .write_lane0_top    (lane_top[0]),
        .write_lane0_bottom (lane_bottom[0]),
        .write_lane1_top    (lane_top[1]),
        .write_lane1_bottom (lane_bottom[1]),
        .capture_valid      (capture_valid),
        .capture_bank       (capture_bank_1),
        .capture_addr       (capture_addr_1),
        .capture_data       (capture_data_1),
        .lane0_a            (lane_a[0]),
        .lane0_b            (lane_b[0]),
        .lane1_a            (lane_a[1]),
        .lane1_b            (lane_b[1])
    );

    twiddle_gen u_twiddle_gen (
        .clk              (clk),
        .phase            (read_phase),
        .rotate           (line_word_mode[1]),
        .lane0_cosine     (lane_cosine[0]),
        .lane0_difference (lane_difference[0]),
        .lane0_total      (lane_total[0]),
        .lane1_cosine     (lane_cosine[1]),
        .lane1_difference (lane_difference[1]),
        .lane1_total      (lane_total[1])
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        butterfly_lane u_lane (
            .clk           (clk),
            .a             (lane_a[lane]),
            .b             (lane_b[lane]),
            .cosine        (lane_cosine[lane]),
            .cos_minus_sin (lane_difference[lane]),
            .cos_plus_sin  (lane_total[lane]),
            .top           (lane_top[lane]),
            .bottom        (lane_bottom[lane])
        );
    end

    // Doppler output
    logic output_gclk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (line_output[DEPTH]),
        .test_enable (scan_en),
        .gated_clk   (output_gclk)
    );

    always_ff @(posedge output_gclk) begin
        if (line_output[DEPTH]) begin
            dop_beam <= line_addr_a[DEPTH][9:5];
            dop_bin <= {line_column_high[DEPTH], line_addr_a[DEPTH][4:0]};
            dop_data <= {lane_bottom[1], lane_bottom[0], lane_top[1], lane_top[0]};
        end
    end

    assign dop_valid = line_output[DEPTH+1];

    function automatic logic [5:0] bitrev6(input logic [5:0] value);
        return {value[0], value[1], value[2], value[3], value[4], value[5]};
    endfunction

    // Word (q, m) lies in bank {q[5] ^ m[0], parity(q) ^ parity(m)}
    function automatic logic [1:0] bank_of(input logic [5:0] q, input logic [5:0] m);
        return {q[5] ^ m[0], ^q ^ ^m};
    endfunction

endmodule
