// An abort that takes a queue entry always finds its entry free
module abort_queue_check (
    input logic       pending_put,
    input logic       pending_head,
    input logic       pending_tail,
    input logic [1:0] pending_valid,
    input logic       burst_active,
    input logic       burst_abort
);

    logic queue_full;

    assign queue_full = &pending_valid;

    always_comb begin
        assert (!pending_put || !pending_valid[pending_tail]);

        // Entries fill from the head
        assert (!pending_valid[!pending_head] || pending_valid[pending_head]);

        // A start is accepted only with the queue empty and no abort on its
        // way in, so a capture finds one entry at most
        assert (!burst_abort || !queue_full);
        assert (!burst_active || !queue_full);
        assert (!(burst_active && burst_abort) || pending_valid == 2'b00);
    end

endmodule

bind core_control abort_queue_check u_abort_queue_check (
    .pending_put   (u_detect_stack.pending_put),
    .pending_head  (u_detect_stack.pending_head),
    .pending_tail  (u_detect_stack.pending_tail),
    .pending_valid (u_detect_stack.pending_valid),
    .burst_active  (u_fft_engine.burst_active),
    .burst_abort   (burst_abort)
);
