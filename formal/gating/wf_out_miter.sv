// Gated waveform port against its release-1.0 version, from one state and on the same inputs
module wf_out_miter (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic        fwd_phase,
    input logic        word_valid,
    input logic [31:0] word_data,
    input logic        word_last
);

    logic       word_ready [2];
    logic [7:0] wf_data [2];
    logic       wf_valid [2];
    logic       waveform_done [2];

    wf_out u_gated (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .fwd_phase     (fwd_phase),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_last     (word_last),
        .word_ready    (word_ready[0]),
        .wf_data       (wf_data[0]),
        .wf_valid      (wf_valid[0]),
        .waveform_done (waveform_done[0])
    );

    wf_out_reference u_reference (
        .clk           (clk),
        .rst_n         (rst_n),
        .fwd_phase     (fwd_phase),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_last     (word_last),
        .word_ready    (word_ready[1]),
        .wf_data       (wf_data[1]),
        .wf_valid      (wf_valid[1]),
        .waveform_done (waveform_done[1])
    );

    logic same_state;

    assign same_state = u_gated.rest == u_reference.rest
                        && u_gated.remaining == u_reference.remaining
                        && u_gated.last == u_reference.last
                        && u_gated.gap == u_reference.gap
                        && u_gated.wf_data == u_reference.wf_data
                        && u_gated.wf_valid == u_reference.wf_valid
                        && u_gated.waveform_done == u_reference.waveform_done;

    // Both copies power up alike, until the first clock edge
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (same_state);
        end

        assert (same_state);
        assert (word_ready[0] == word_ready[1] && wf_data[0] == wf_data[1]);
        assert (wf_valid[0] == wf_valid[1] && waveform_done[0] == waveform_done[1]);
    end

endmodule
