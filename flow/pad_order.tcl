# south from west to east
set south_pads {
  u_pad_avss_0
  u_pad_rx_lvds_p_0 u_pad_rx_lvds_n_0 u_pad_rx_lvds_p_1 u_pad_rx_lvds_n_1
  u_pad_rx_lvds_p_2 u_pad_rx_lvds_n_2 u_pad_rx_lvds_p_3 u_pad_rx_lvds_n_3
  u_pad_rx_lvds_p_4 u_pad_rx_lvds_n_4
  u_pad_avdd_0 u_pad_avss_1
  u_pad_clk_core u_pad_vdd_0 u_pad_vss_0 u_pad_iovdd_0 u_pad_iovss_0
}
# west from south to north
set west_pads {
  u_pad_avdd_1
  u_pad_rx_lvds_p_5 u_pad_rx_lvds_n_5 u_pad_rx_lvds_p_6 u_pad_rx_lvds_n_6
  u_pad_rx_lvds_p_7 u_pad_rx_lvds_n_7 u_pad_rx_lvds_p_8 u_pad_rx_lvds_n_8
  u_pad_vdd_1 u_pad_vss_1 u_pad_vdd_2 u_pad_vss_2 u_pad_vdd_3 u_pad_vss_3
  u_pad_iovdd_1 u_pad_iovss_1
}
# north from west to east
set north_pads {
  u_pad_vdd_4 u_pad_vss_4 u_pad_rst_n u_pad_test_mode u_pad_scan_en
  u_pad_spi_sclk u_pad_spi_csn u_pad_spi_mosi u_pad_spi_miso u_pad_trigger u_pad_irq
  u_pad_iovdd_2 u_pad_iovss_2 u_pad_vdd_5 u_pad_vss_5 u_pad_host_clk
}
# east from north to south
set east_pads {
  u_pad_iovdd_3 u_pad_iovss_3
  u_pad_host_data_15 u_pad_host_data_14 u_pad_host_data_13 u_pad_host_data_12
  u_pad_host_data_11 u_pad_host_data_10 u_pad_host_data_9 u_pad_host_data_8
  u_pad_host_frame u_pad_host_fclk u_pad_host_valid
  u_pad_host_data_7 u_pad_host_data_6 u_pad_host_data_5 u_pad_host_data_4
  u_pad_host_data_3 u_pad_host_data_2 u_pad_host_data_1 u_pad_host_data_0
}
set receiver_south 13
set receiver_west 9
