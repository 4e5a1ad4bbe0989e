// Window offset and fine gain handed to the adc_clk domain on a toggle handshake
module capture_settings (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [5:0] window_offset,
    input  logic [3:0] fine_gain,
    input  logic       resend,
    output logic [5:0] setting_offset,
    output logic [3:0] setting_gain,
    output logic       setting_toggle,
    input  logic       setting_ack
);

    logic ack_sync;
    logic idle;
    logic changed;
    logic resend_pending;

    sync_2ff u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (setting_ack),
        .q     (ack_sync)
    );

    assign idle = ack_sync == setting_toggle;
    assign changed = {window_offset, fine_gain} != {setting_offset, setting_gain};

    // The values stay put until the ADC side has acknowledged them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setting_offset <= 6'd0;
            setting_gain <= 4'd0;
            setting_toggle <= 1'b0;
            resend_pending <= 1'b1;
        end else begin
            if (idle && (changed || resend_pending)) begin
                setting_offset <= window_offset;
                setting_gain <= fine_gain;
                setting_toggle <= ~setting_toggle;
            end

            if (resend) begin
                resend_pending <= 1'b1;
            end else if (idle) begin
                resend_pending <= 1'b0;
            end
        end
    end

endmodule
