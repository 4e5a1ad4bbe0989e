// Command frame on the front-end port, one byte per fe_clk period
module fe_cmd (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fwd_phase,
    input  logic        cmd_send,
    input  logic [15:0] cmd_delay,
    input  logic [7:0]  cmd_gain,
    input  logic [7:0]  cmd_seq,
    output logic [7:0]  fe_data,
    output logic        fe_strobe,
    output logic        frame_done
);

    logic       pending;
    logic [1:0] byte_index;
    logic [9:0] frame_delay;
    logic [3:0] frame_gain;
    logic [7:0] frame_seq;
    logic       queued_valid;
    logic [9:0] queued_delay;
    logic [3:0] queued_gain;
    logic [7:0] queued_seq;
    logic       frame_busy;
    logic       load_direct;
    logic       load_queue;
    logic       promote;

    // A command that comes while a frame waits or is sent is queued behind
    // it, so the frame's bytes never mix two commands. An abort of a burst
    // just accepted after an abort can give two commands a cycle apart.
    assign frame_busy = pending | fe_strobe;
    assign promote = queued_valid & !frame_busy;
    assign load_direct = cmd_send & !frame_busy & !queued_valid;
    assign load_queue = cmd_send & !load_direct;

    always_ff @(posedge clk) begin
        if (load_direct) begin
            frame_delay <= cmd_delay[15:6];
            frame_gain <= cmd_gain[7:4];
            frame_seq <= cmd_seq;
        end else if (promote) begin
            frame_delay <= queued_delay;
            frame_gain <= queued_gain;
            frame_seq <= queued_seq;
        end
        if (load_queue) begin
            queued_delay <= cmd_delay[15:6];
            queued_gain <= cmd_gain[7:4];
            queued_seq <= cmd_seq;
        end
    end

    // Bytes change only at the clk edge where fe_clk rises
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            queued_valid <= 1'b0;
            byte_index <= 2'd0;
            fe_data <= 8'd0;
            fe_strobe <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            frame_done <= 1'b0;
            if (load_direct | promote) begin
                pending <= 1'b1;
            end
            if (load_queue) begin
                queued_valid <= 1'b1;
            end else if (promote) begin
                queued_valid <= 1'b0;
            end

            if (fwd_phase) begin
                if (fe_strobe) begin
                    byte_index <= byte_index + 2'd1;
                    case (byte_index)
                        2'd0: fe_data <= {frame_delay[1:0], 6'd0};
                        2'd1: fe_data <= {4'd0, frame_gain};
                        2'd2: fe_data <= frame_seq;
                        default: fe_data <= 8'd0;
                    endcase
                    if (byte_index == 2'd3) begin
                        fe_strobe <= 1'b0;
                        frame_done <= 1'b1;
                    end
                end else if (pending) begin
                    pending <= 1'b0;
                    byte_index <= 2'd0;
                    fe_data <= frame_delay[9:2];
                    fe_strobe <= 1'b1;
                end
            end
        end
    end

endmodule
