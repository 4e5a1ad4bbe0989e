// Dutar-DDA chip top: pad ring around dda_core
module dda_chip (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       test_mode,
    input  logic [3:0] scan_in,
    output wire  [3:0] scan_out,
    input  logic       adc_clk,
    input  logic [7:0] adc_i,
    input  logic [7:0] adc_q,
    input  logic       adc_gate,
    input  logic       adc_burst,
    output wire        fe_clk,
    output wire  [7:0] fe_data,
    output wire        fe_strobe,
    output wire        wf_clk,
    output wire  [7:0] wf_data,
    output wire        wf_valid,
    input  logic       spi_sclk,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output wire        spi_miso,
    output wire        irq
);

    logic       core_clk;
    logic       core_rst_n;
    logic       core_scan_en;
    logic       core_test_mode;
    logic [3:0] core_scan_in;
    logic [3:0] core_scan_out;
    logic       core_adc_clk;
    logic [7:0] core_adc_i;
    logic [7:0] core_adc_q;
    logic       core_adc_gate;
    logic       core_adc_burst;
    logic       core_fe_clk;
    logic [7:0] core_fe_data;
    logic       core_fe_strobe;
    logic       core_wf_clk;
    logic [7:0] core_wf_data;
    logic       core_wf_valid;
    logic       core_spi_sclk;
    logic       core_spi_cs_n;
    logic       core_spi_mosi;
    logic       core_spi_miso;
    logic       core_irq;

    // North pads
    sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
    sg13g2_IOPadIn u_pad_scan_in0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
    sg13g2_IOPadIn u_pad_scan_in1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
    sg13g2_IOPadIn u_pad_scan_in2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
    sg13g2_IOPadIn u_pad_scan_in3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
    sg13g2_IOPadOut30mA u_pad_scan_out0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
    sg13g2_IOPadOut30mA u_pad_scan_out1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
    sg13g2_IOPadOut30mA u_pad_scan_out2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
    sg13g2_IOPadOut30mA u_pad_scan_out3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));

    // West pads
    sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk), .p2c(core_adc_clk));
    sg13g2_IOPadIn u_pad_adc_i0 (.pad(adc_i[0]), .p2c(core_adc_i[0]));
    sg13g2_IOPadIn u_pad_adc_i1 (.pad(adc_i[1]), .p2c(core_adc_i[1]));
    sg13g2_IOPadIn u_pad_adc_i2 (.pad(adc_i[2]), .p2c(core_adc_i[2]));
    sg13g2_IOPadIn u_pad_adc_i3 (.pad(adc_i[3]), .p2c(core_adc_i[3]));
    sg13g2_IOPadIn u_pad_adc_i4 (.pad(adc_i[4]), .p2c(core_adc_i[4]));
    sg13g2_IOPadIn u_pad_adc_i5 (.pad(adc_i[5]), .p2c(core_adc_i[5]));
    sg13g2_IOPadIn u_pad_adc_i6 (.pad(adc_i[6]), .p2c(core_adc_i[6]));
    sg13g2_IOPadIn u_pad_adc_i7 (.pad(adc_i[7]), .p2c(core_adc_i[7]));
    sg13g2_IOPadIn u_pad_adc_q0 (.pad(adc_q[0]), .p2c(core_adc_q[0]));
    sg13g2_IOPadIn u_pad_adc_q1 (.pad(adc_q[1]), .p2c(core_adc_q[1]));
    sg13g2_IOPadIn u_pad_adc_q2 (.pad(adc_q[2]), .p2c(core_adc_q[2]));
    sg13g2_IOPadIn u_pad_adc_q3 (.pad(adc_q[3]), .p2c(core_adc_q[3]));
    sg13g2_IOPadIn u_pad_adc_q4 (.pad(adc_q[4]), .p2c(core_adc_q[4]));
    sg13g2_IOPadIn u_pad_adc_q5 (.pad(adc_q[5]), .p2c(core_adc_q[5]));
    sg13g2_IOPadIn u_pad_adc_q6 (.pad(adc_q[6]), .p2c(core_adc_q[6]));
    sg13g2_IOPadIn u_pad_adc_q7 (.pad(adc_q[7]), .p2c(core_adc_q[7]));
    sg13g2_IOPadIn u_pad_adc_gate (.pad(adc_gate), .p2c(core_adc_gate));
    sg13g2_IOPadIn u_pad_adc_burst (.pad(adc_burst), .p2c(core_adc_burst));

    // South pads
    sg13g2_IOPadOut16mA u_pad_fe_clk (.pad(fe_clk), .c2p(core_fe_clk));
    sg13g2_IOPadOut16mA u_pad_fe_data0 (.pad(fe_data[0]), .c2p(core_fe_data[0]));
    sg13g2_IOPadOut16mA u_pad_fe_data1 (.pad(fe_data[1]), .c2p(core_fe_data[1]));
    sg13g2_IOPadOut16mA u_pad_fe_data2 (.pad(fe_data[2]), .c2p(core_fe_data[2]));
    sg13g2_IOPadOut16mA u_pad_fe_data3 (.pad(fe_data[3]), .c2p(core_fe_data[3]));
    sg13g2_IOPadOut16mA u_pad_fe_data4 (.pad(fe_data[4]), .c2p(core_fe_data[4]));
    sg13g2_IOPadOut16mA u_pad_fe_data5 (.pad(fe_data[5]), .c2p(core_fe_data[5]));
    sg13g2_IOPadOut16mA u_pad_fe_data6 (.pad(fe_data[6]), .c2p(core_fe_data[6]));
    sg13g2_IOPadOut16mA u_pad_fe_data7 (.pad(fe_data[7]), .c2p(core_fe_data[7]));
    sg13g2_IOPadOut16mA u_pad_fe_strobe (.pad(fe_strobe), .c2p(core_fe_strobe));

    // East pads
    sg13g2_IOPadOut16mA u_pad_wf_clk (.pad(wf_clk), .c2p(core_wf_clk));
    sg13g2_IOPadOut16mA u_pad_wf_data0 (.pad(wf_data[0]), .c2p(core_wf_data[0]));
    sg13g2_IOPadOut16mA u_pad_wf_data1 (.pad(wf_data[1]), .c2p(core_wf_data[1]));
    sg13g2_IOPadOut16mA u_pad_wf_data2 (.pad(wf_data[2]), .c2p(core_wf_data[2]));
    sg13g2_IOPadOut16mA u_pad_wf_data3 (.pad(wf_data[3]), .c2p(core_wf_data[3]));
    sg13g2_IOPadOut16mA u_pad_wf_data4 (.pad(wf_data[4]), .c2p(core_wf_data[4]));
    sg13g2_IOPadOut16mA u_pad_wf_data5 (.pad(wf_data[5]), .c2p(core_wf_data[5]));
    sg13g2_IOPadOut16mA u_pad_wf_data6 (.pad(wf_data[6]), .c2p(core_wf_data[6]));
    sg13g2_IOPadOut16mA u_pad_wf_data7 (.pad(wf_data[7]), .c2p(core_wf_data[7]));
    sg13g2_IOPadOut16mA u_pad_wf_valid (.pad(wf_valid), .c2p(core_wf_valid));
    sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
    sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
    sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
    sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
    sg13g2_IOPadOut30mA u_pad_irq (.pad(irq), .c2p(core_irq));

    // Supply pads, kept although they have no signal pins
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();

    dda_core u_core (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (core_scan_en),
        .test_mode   (core_test_mode),
        .scan_in     (core_scan_in),
        .scan_out    (core_scan_out),
        .adc_clk     (core_adc_clk),
        .adc_i       (core_adc_i),
        .adc_q       (core_adc_q),
        .adc_gate    (core_adc_gate),
        .adc_burst   (core_adc_burst),
        .fe_clk      (core_fe_clk),
        .fe_data     (core_fe_data),
        .fe_strobe   (core_fe_strobe),
        .wf_clk      (core_wf_clk),
        .wf_data     (core_wf_data),
        .wf_valid    (core_wf_valid),
        .spi_sclk    (core_spi_sclk),
        .spi_cs_n    (core_spi_cs_n),
        .spi_mosi    (core_spi_mosi),
        .spi_miso    (core_spi_miso),
        .irq         (core_irq)
    );

endmodule
