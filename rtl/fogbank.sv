module fogbank #(
  parameter int NUM_HYP = 2
) (
  input  wire        clk_core,
  input  wire        host_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        spi_sclk,
  input  wire        spi_csn,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        trigger,
  output wire        irq,
  inout  wire [15:0] host_data,
  output wire        host_frame,
  output wire        host_valid,
  output wire        host_fclk,
  inout  wire [8:0]  rx_lvds_p,
  inout  wire [8:0]  rx_lvds_n
);

  // pad core side
  wire        clk_core_in;
  wire        host_clk_in;
  wire        rst_n_in;
  wire        test_mode_in;
  wire        scan_en_in;
  wire        spi_sclk_in;
  wire        spi_csn_in;
  wire        spi_mosi_in;
  wire        trigger_in;
  wire        spi_miso_out;
  wire        irq_out;
  wire [15:0] host_data_out;
  wire        host_frame_out;
  wire        host_valid_out;
  wire        host_fclk_out;
  wire [3:0]  scan_in;
  wire        host_data_low_enable;
  wire [8:0]  rx_lvds_p_analog;
  wire [8:0]  rx_lvds_n_analog;

  // receiver interface
  wire [63:0] rx_data;
  wire        rx_valid;
  wire        rx_sop;
  wire        rx_locked;
  wire        rx_error;
  wire        rx_rst_n;
  wire        rx_enable;
  wire        rx_train;
  wire [11:0] rx_cfg;

  // host_data[3:0] turn into scan inputs in test mode
  assign host_data_low_enable = ~test_mode_in;

  // south, west to east
  (* keep *) sg13g2_IOPadVss u_pad_avss_0 ();
  sg13g2_IOPadAnalog u_pad_rx_lvds_p_0 (.pad(rx_lvds_p[0]), .padres(rx_lvds_p_analog[0]));
  sg13g2_IOPadAnalog u_pad_rx_lvds_n_0 (.pad(rx_lvds_n[0]), .padres(rx_lvds_n_analog[0]));
  sg13g2_IOPadAnalog u_pad_rx_lvds_p_1 (.pad(rx_lvds_p[1]), .padres(rx_lvds_p_analog[1]));
  sg13g2_IOPadAnalog u_pad_rx_lvds_n_1 (.pad(rx_lvds_n[1]), .padres(rx_lvds_n_analog[1]));
  sg13g2_IOPadAnalog u_pad_rx_lvds_p_2 (.pad(rx_lvds_p[2]), .padres(rx_lvds_p_analog[2]));
  sg13g2_IOPadAnalog u_pad_rx_lvds_n_2 (.pad(rx_lvds_n[2]), .padres(rx_lvds_n_analog[2]));
  sg13g2_IOPadAnalog u_pad_rx_lvds_p_3 (.pad(rx_lvds_p[3]), .padres(rx_lvds_p_analog[3]));
  sg13g2_IOPadAnalog u_pad_rx_lvds_n_3 (.pad(rx_lvds_n[3]), .padres(rx_lvds_n_analog[3]));
  sg13g2_IOPadAnalog u_pad_rx_lvds_p_4 (.pad(rx_lvds_p[4]), .padres(rx_lvds_p_analog[4]));
  sg13g2_IOPadAnalog u_pad_rx_lvds_n_4 (.pad(rx_lvds_n[4]), .padres(rx_lvds_n_analog[4]));
  (* keep *) sg13g2_IOPadVdd u_pad_avdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_avss_1 ();
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_in));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();

  // west, south to north
  (* keep *) sg13g2_IOPadVdd u_pad_avdd_1 ();
  sg13g2_IOPadAnalog u_pad_rx_lvds_p_5 (.pad(rx_lvds_p[5]), .padres(rx_lvds_p_analog[5]));
  sg13g2_IOPadAnalog u_pad_rx_lvds_n_5 (.pad(rx_lvds_n[5]), .padres(rx_lvds_n_analog[5]));
  sg13g2_IOPadAnalog u_pad_rx_lvds_p_6 (.pad(rx_lvds_p[6]), .padres(rx_lvds_p_analog[6]));
  sg13g2_IOPadAnalog u_pad_rx_lvds_n_6 (.pad(rx_lvds_n[6]), .padres(rx_lvds_n_analog[6]));
  sg13g2_IOPadAnalog u_pad_rx_lvds_p_7 (.pad(rx_lvds_p[7]), .padres(rx_lvds_p_analog[7]));
  sg13g2_IOPadAnalog u_pad_rx_lvds_n_7 (.pad(rx_lvds_n[7]), .padres(rx_lvds_n_analog[7]));
  sg13g2_IOPadAnalog u_pad_rx_lvds_p_8 (.pad(rx_lvds_p[8]), .padres(rx_lvds_p_analog[8]));
  sg13g2_IOPadAnalog u_pad_rx_lvds_n_8 (.pad(rx_lvds_n[8]), .padres(rx_lvds_n_analog[8]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();

  // north, west to east
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_in));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_in));
  sg13g2_IOPadIn u_pad_spi_csn (.pad(spi_csn), .p2c(spi_csn_in));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_in));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_out));
  sg13g2_IOPadIn u_pad_trigger (.pad(trigger), .p2c(trigger_in));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_out));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();
  sg13g2_IOPadIn u_pad_host_clk (.pad(host_clk), .p2c(host_clk_in));

  // east, north to south
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
  sg13g2_IOPadInOut16mA u_pad_host_data_15 (.pad(host_data[15]), .c2p(host_data_out[15]), .c2p_en(1'b1), .p2c());
  sg13g2_IOPadInOut16mA u_pad_host_data_14 (.pad(host_data[14]), .c2p(host_data_out[14]), .c2p_en(1'b1), .p2c());
  sg13g2_IOPadInOut16mA u_pad_host_data_13 (.pad(host_data[13]), .c2p(host_data_out[13]), .c2p_en(1'b1), .p2c());
  sg13g2_IOPadInOut16mA u_pad_host_data_12 (.pad(host_data[12]), .c2p(host_data_out[12]), .c2p_en(1'b1), .p2c());
  sg13g2_IOPadInOut16mA u_pad_host_data_11 (.pad(host_data[11]), .c2p(host_data_out[11]), .c2p_en(1'b1), .p2c());
  sg13g2_IOPadInOut16mA u_pad_host_data_10 (.pad(host_data[10]), .c2p(host_data_out[10]), .c2p_en(1'b1), .p2c());
  sg13g2_IOPadInOut16mA u_pad_host_data_9 (.pad(host_data[9]), .c2p(host_data_out[9]), .c2p_en(1'b1), .p2c());
  sg13g2_IOPadInOut16mA u_pad_host_data_8 (.pad(host_data[8]), .c2p(host_data_out[8]), .c2p_en(1'b1), .p2c());
  sg13g2_IOPadInOut16mA u_pad_host_frame (.pad(host_frame), .c2p(host_frame_out), .c2p_en(1'b1), .p2c());
  sg13g2_IOPadInOut16mA u_pad_host_fclk (.pad(host_fclk), .c2p(host_fclk_out), .c2p_en(1'b1), .p2c());
  sg13g2_IOPadInOut16mA u_pad_host_valid (.pad(host_valid), .c2p(host_valid_out), .c2p_en(1'b1), .p2c());
  sg13g2_IOPadInOut16mA u_pad_host_data_7 (.pad(host_data[7]), .c2p(host_data_out[7]), .c2p_en(1'b1), .p2c());
  sg13g2_IOPadInOut16mA u_pad_host_data_6 (.pad(host_data[6]), .c2p(host_data_out[6]), .c2p_en(1'b1), .p2c());
  sg13g2_IOPadInOut16mA u_pad_host_data_5 (.pad(host_data[5]), .c2p(host_data_out[5]), .c2p_en(1'b1), .p2c());
  sg13g2_IOPadInOut16mA u_pad_host_data_4 (.pad(host_data[4]), .c2p(host_data_out[4]), .c2p_en(1'b1), .p2c());
  sg13g2_IOPadInOut16mA u_pad_host_data_3 (.pad(host_data[3]), .c2p(host_data_out[3]), .c2p_en(host_data_low_enable), .p2c(scan_in[3]));
  sg13g2_IOPadInOut16mA u_pad_host_data_2 (.pad(host_data[2]), .c2p(host_data_out[2]), .c2p_en(host_data_low_enable), .p2c(scan_in[2]));
  sg13g2_IOPadInOut16mA u_pad_host_data_1 (.pad(host_data[1]), .c2p(host_data_out[1]), .c2p_en(host_data_low_enable), .p2c(scan_in[1]));
  sg13g2_IOPadInOut16mA u_pad_host_data_0 (.pad(host_data[0]), .c2p(host_data_out[0]), .c2p_en(host_data_low_enable), .p2c(scan_in[0]));

  // receiver
  slink_rx u_rx (
    .rx_clk   (clk_core_in),
    .rx_rst_n (rx_rst_n),
    .rx_enable(rx_enable),
    .rx_train (rx_train),
    .rx_cfg   (rx_cfg),
    .rx_data  (rx_data),
    .rx_valid (rx_valid),
    .rx_sop   (rx_sop),
    .rx_locked(rx_locked),
    .rx_error (rx_error),
    .rx_lvds_p(rx_lvds_p_analog),
    .rx_lvds_n(rx_lvds_n_analog)
  );

  // core
  fb_core #(
    .NUM_HYP(NUM_HYP)
  ) u_core (
    .clk_core  (clk_core_in),
    .host_clk  (host_clk_in),
    .rst_n     (rst_n_in),
    .test_mode (test_mode_in),
    .scan_en   (scan_en_in),
    .spi_sclk  (spi_sclk_in),
    .spi_csn   (spi_csn_in),
    .spi_mosi  (spi_mosi_in),
    .trigger   (trigger_in),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_sop    (rx_sop),
    .rx_locked (rx_locked),
    .rx_error  (rx_error),
    .scan_in   (scan_in),
    .spi_miso  (spi_miso_out),
    .irq       (irq_out),
    .host_data (host_data_out),
    .host_frame(host_frame_out),
    .host_valid(host_valid_out),
    .host_fclk (host_fclk_out),
    .rx_rst_n  (rx_rst_n),
    .rx_enable (rx_enable),
    .rx_train  (rx_train),
    .rx_cfg    (rx_cfg)
  );

endmodule
