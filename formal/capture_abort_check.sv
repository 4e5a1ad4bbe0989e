// The mutant's extra capture word is written again before any pass reads it
module capture_abort_check (
    input logic        clk,
    input logic [11:0] watch_word,
    input logic        capture_abort,
    input logic        fifo_valid,
    input logic        head_start,
    input logic        word_wanted,
    input logic        write_hits_capture,
    input logic        take_abort,
    input logic [1:0]  capture_bank,
    input logic [9:0]  capture_addr,
    input logic        read_valid,
    input logic        write_valid,
    input logic        capture_valid,
    input logic [6:0]  echo_count,
    input logic [5:0]  word_count,
    input logic        echo_open,
    input logic [1:0]  capture_bank_1,
    input logic [9:0]  capture_addr_1,
    input logic [3:0]  bank_enable,
    input logic [3:0]  bank_write,
    input logic [3:0]  bank_read,
    input logic [9:0]  bank_addr [4]
);

    logic        started = 1'b0;
    logic [11:0] watch_held;
    logic        extra;
    logic        extra_1 = 1'b0;
    logic        extra_2 = 1'b0;
    logic [11:0] extra_word_1;
    logic [11:0] extra_word_2;
    logic        watch_write;
    logic        watch_read;
    logic        stale = 1'b0;
    logic [5:0]  watch_q;
    logic [5:0]  watch_m;
    logic [5:0]  watch_echo;
    logic [5:0]  watch_index;
    logic        watch_pending;

    // Capture of the mutant in a cycle where the design makes none
    assign extra = capture_abort && fifo_valid && !head_start && word_wanted && !write_hits_capture;

    // Its write reaches the macro pins two edges later, as a capture does.
    // A reset does not cancel it here, which only adds cases to check.
    always_ff @(posedge clk) begin
        started <= 1'b1;
        watch_held <= watch_word;
        extra_1 <= extra;
        extra_word_1 <= {capture_bank, capture_addr};
        extra_2 <= extra_1;
        extra_word_2 <= extra_word_1;
    end

    assign watch_write = bank_enable[watch_word[11:10]] && bank_write[watch_word[11:10]]
                      && bank_addr[watch_word[11:10]] == watch_word[9:0];
    assign watch_read = bank_enable[watch_word[11:10]] && bank_read[watch_word[11:10]]
                     && bank_addr[watch_word[11:10]] == watch_word[9:0];

    // Echo and word of the watched word, from bank {q[5] ^ m[0], parity(q) ^ parity(m)}
    // and address {q[4:0], m[4:0]}
    assign watch_q = {watch_word[11] ^ watch_word[0], watch_word[9:5]};
    assign watch_m = {watch_word[10] ^ ^watch_q ^ ^watch_word[4:0], watch_word[4:0]};
    assign watch_echo = {watch_q[0], watch_q[1], watch_q[2], watch_q[3], watch_q[4], watch_q[5]};
    assign watch_index = {watch_m[0], watch_m[1], watch_m[2], watch_m[3], watch_m[4], watch_m[5]};
    assign watch_pending = (capture_valid && {capture_bank_1, capture_addr_1} == watch_word) || watch_write;

    // Watched word holds the mutant's data until it is written again
    always_ff @(posedge clk) begin
        if (extra_2 && extra_word_2 == watch_word) begin
            stale <= 1'b1;
        end else if (watch_write) begin
            stale <= 1'b0;
        end
    end

    always_comb begin
        if (started) begin
            assume (watch_word == watch_held);
        end
        if (extra) begin
            assert (take_abort);
        end
        if (extra_1) begin
            assert (!read_valid && !write_valid && !capture_valid);
        end
        if (watch_read) begin
            assert (!stale);
        end

        // A stale word lies in an echo that the burst has not captured yet
        if (stale && !watch_pending) begin
            assert ({1'b0, watch_echo} > echo_count
                    || ({1'b0, watch_echo} == echo_count && (!echo_open || watch_index >= word_count)));
        end
    end

endmodule

bind core_control capture_abort_check u_capture_abort_check (
    .clk                (clk),
    .watch_word         (watch_word),
    .capture_abort      (capture_abort),
    .fifo_valid         (fifo_valid),
    .head_start         (u_fft_engine.head_start),
    .word_wanted        (u_fft_engine.word_wanted),
    .write_hits_capture (u_fft_engine.write_hits_capture),
    .take_abort         (u_fft_engine.take_abort),
    .capture_bank       (u_fft_engine.capture_bank),
    .capture_addr       (u_fft_engine.capture_addr),
    .read_valid         (u_fft_engine.u_burst_mem.read_valid),
    .write_valid        (u_fft_engine.u_burst_mem.write_valid),
    .capture_valid      (u_fft_engine.u_burst_mem.capture_valid),
    .echo_count         (u_fft_engine.echo_count),
    .word_count         (u_fft_engine.word_count),
    .echo_open          (u_fft_engine.echo_open),
    .capture_bank_1     (u_fft_engine.capture_bank_1),
    .capture_addr_1     (u_fft_engine.capture_addr_1),
    .bank_enable        (u_fft_engine.u_burst_mem.bank_enable),
    .bank_write         (u_fft_engine.u_burst_mem.bank_write),
    .bank_read          (u_fft_engine.u_burst_mem.bank_read),
    .bank_addr          (u_fft_engine.u_burst_mem.bank_addr)
);
