VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO slink_rx
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN slink_rx 0 0 ;
  SIZE 1040 BY 720 ;
  PIN rx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 40.220 1040.000 40.420 ;
    END
  END rx_clk
  PIN rx_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 537.500 1040.000 537.700 ;
    END
  END rx_rst_n
  PIN rx_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 544.220 1040.000 544.420 ;
    END
  END rx_enable
  PIN rx_train
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 550.940 1040.000 551.140 ;
    END
  END rx_train
  PIN rx_cfg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 557.660 1040.000 557.860 ;
    END
  END rx_cfg[0]
  PIN rx_cfg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 564.380 1040.000 564.580 ;
    END
  END rx_cfg[1]
  PIN rx_cfg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 571.100 1040.000 571.300 ;
    END
  END rx_cfg[2]
  PIN rx_cfg[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 577.820 1040.000 578.020 ;
    END
  END rx_cfg[3]
  PIN rx_cfg[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 584.540 1040.000 584.740 ;
    END
  END rx_cfg[4]
  PIN rx_cfg[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 591.260 1040.000 591.460 ;
    END
  END rx_cfg[5]
  PIN rx_cfg[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 597.980 1040.000 598.180 ;
    END
  END rx_cfg[6]
  PIN rx_cfg[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 604.700 1040.000 604.900 ;
    END
  END rx_cfg[7]
  PIN rx_cfg[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 611.420 1040.000 611.620 ;
    END
  END rx_cfg[8]
  PIN rx_cfg[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 618.140 1040.000 618.340 ;
    END
  END rx_cfg[9]
  PIN rx_cfg[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 624.860 1040.000 625.060 ;
    END
  END rx_cfg[10]
  PIN rx_cfg[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 631.580 1040.000 631.780 ;
    END
  END rx_cfg[11]
  PIN rx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 67.100 1040.000 67.300 ;
    END
  END rx_valid
  PIN rx_sop
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 73.820 1040.000 74.020 ;
    END
  END rx_sop
  PIN rx_locked
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 80.540 1040.000 80.740 ;
    END
  END rx_locked
  PIN rx_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 87.260 1040.000 87.460 ;
    END
  END rx_error
  PIN rx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 93.980 1040.000 94.180 ;
    END
  END rx_data[0]
  PIN rx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 100.700 1040.000 100.900 ;
    END
  END rx_data[1]
  PIN rx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 107.420 1040.000 107.620 ;
    END
  END rx_data[2]
  PIN rx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 114.140 1040.000 114.340 ;
    END
  END rx_data[3]
  PIN rx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 120.860 1040.000 121.060 ;
    END
  END rx_data[4]
  PIN rx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 127.580 1040.000 127.780 ;
    END
  END rx_data[5]
  PIN rx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 134.300 1040.000 134.500 ;
    END
  END rx_data[6]
  PIN rx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 141.020 1040.000 141.220 ;
    END
  END rx_data[7]
  PIN rx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 147.740 1040.000 147.940 ;
    END
  END rx_data[8]
  PIN rx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 154.460 1040.000 154.660 ;
    END
  END rx_data[9]
  PIN rx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 161.180 1040.000 161.380 ;
    END
  END rx_data[10]
  PIN rx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 167.900 1040.000 168.100 ;
    END
  END rx_data[11]
  PIN rx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 174.620 1040.000 174.820 ;
    END
  END rx_data[12]
  PIN rx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 181.340 1040.000 181.540 ;
    END
  END rx_data[13]
  PIN rx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 188.060 1040.000 188.260 ;
    END
  END rx_data[14]
  PIN rx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 194.780 1040.000 194.980 ;
    END
  END rx_data[15]
  PIN rx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 201.500 1040.000 201.700 ;
    END
  END rx_data[16]
  PIN rx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 208.220 1040.000 208.420 ;
    END
  END rx_data[17]
  PIN rx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 214.940 1040.000 215.140 ;
    END
  END rx_data[18]
  PIN rx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 221.660 1040.000 221.860 ;
    END
  END rx_data[19]
  PIN rx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 228.380 1040.000 228.580 ;
    END
  END rx_data[20]
  PIN rx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 235.100 1040.000 235.300 ;
    END
  END rx_data[21]
  PIN rx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 241.820 1040.000 242.020 ;
    END
  END rx_data[22]
  PIN rx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 248.540 1040.000 248.740 ;
    END
  END rx_data[23]
  PIN rx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 255.260 1040.000 255.460 ;
    END
  END rx_data[24]
  PIN rx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 261.980 1040.000 262.180 ;
    END
  END rx_data[25]
  PIN rx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 268.700 1040.000 268.900 ;
    END
  END rx_data[26]
  PIN rx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 275.420 1040.000 275.620 ;
    END
  END rx_data[27]
  PIN rx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 282.140 1040.000 282.340 ;
    END
  END rx_data[28]
  PIN rx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 288.860 1040.000 289.060 ;
    END
  END rx_data[29]
  PIN rx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 295.580 1040.000 295.780 ;
    END
  END rx_data[30]
  PIN rx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 302.300 1040.000 302.500 ;
    END
  END rx_data[31]
  PIN rx_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 309.020 1040.000 309.220 ;
    END
  END rx_data[32]
  PIN rx_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 315.740 1040.000 315.940 ;
    END
  END rx_data[33]
  PIN rx_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 322.460 1040.000 322.660 ;
    END
  END rx_data[34]
  PIN rx_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 329.180 1040.000 329.380 ;
    END
  END rx_data[35]
  PIN rx_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 335.900 1040.000 336.100 ;
    END
  END rx_data[36]
  PIN rx_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 342.620 1040.000 342.820 ;
    END
  END rx_data[37]
  PIN rx_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 349.340 1040.000 349.540 ;
    END
  END rx_data[38]
  PIN rx_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 356.060 1040.000 356.260 ;
    END
  END rx_data[39]
  PIN rx_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 362.780 1040.000 362.980 ;
    END
  END rx_data[40]
  PIN rx_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 369.500 1040.000 369.700 ;
    END
  END rx_data[41]
  PIN rx_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 376.220 1040.000 376.420 ;
    END
  END rx_data[42]
  PIN rx_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 382.940 1040.000 383.140 ;
    END
  END rx_data[43]
  PIN rx_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 389.660 1040.000 389.860 ;
    END
  END rx_data[44]
  PIN rx_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 396.380 1040.000 396.580 ;
    END
  END rx_data[45]
  PIN rx_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 403.100 1040.000 403.300 ;
    END
  END rx_data[46]
  PIN rx_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 409.820 1040.000 410.020 ;
    END
  END rx_data[47]
  PIN rx_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 416.540 1040.000 416.740 ;
    END
  END rx_data[48]
  PIN rx_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 423.260 1040.000 423.460 ;
    END
  END rx_data[49]
  PIN rx_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 429.980 1040.000 430.180 ;
    END
  END rx_data[50]
  PIN rx_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 436.700 1040.000 436.900 ;
    END
  END rx_data[51]
  PIN rx_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 443.420 1040.000 443.620 ;
    END
  END rx_data[52]
  PIN rx_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 450.140 1040.000 450.340 ;
    END
  END rx_data[53]
  PIN rx_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 456.860 1040.000 457.060 ;
    END
  END rx_data[54]
  PIN rx_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 463.580 1040.000 463.780 ;
    END
  END rx_data[55]
  PIN rx_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 470.300 1040.000 470.500 ;
    END
  END rx_data[56]
  PIN rx_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 477.020 1040.000 477.220 ;
    END
  END rx_data[57]
  PIN rx_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 483.740 1040.000 483.940 ;
    END
  END rx_data[58]
  PIN rx_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 490.460 1040.000 490.660 ;
    END
  END rx_data[59]
  PIN rx_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 497.180 1040.000 497.380 ;
    END
  END rx_data[60]
  PIN rx_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 503.900 1040.000 504.100 ;
    END
  END rx_data[61]
  PIN rx_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 510.620 1040.000 510.820 ;
    END
  END rx_data[62]
  PIN rx_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 1039.000 517.340 1040.000 517.540 ;
    END
  END rx_data[63]
  PIN rx_lvds_p[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 119.000 0.000 121.000 2.000 ;
    END
  END rx_lvds_p[0]
  PIN rx_lvds_n[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 199.000 0.000 201.000 2.000 ;
    END
  END rx_lvds_n[0]
  PIN rx_lvds_p[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 279.000 0.000 281.000 2.000 ;
    END
  END rx_lvds_p[1]
  PIN rx_lvds_n[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 359.000 0.000 361.000 2.000 ;
    END
  END rx_lvds_n[1]
  PIN rx_lvds_p[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 439.000 0.000 441.000 2.000 ;
    END
  END rx_lvds_p[2]
  PIN rx_lvds_n[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 519.000 0.000 521.000 2.000 ;
    END
  END rx_lvds_n[2]
  PIN rx_lvds_p[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 599.000 0.000 601.000 2.000 ;
    END
  END rx_lvds_p[3]
  PIN rx_lvds_n[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 679.000 0.000 681.000 2.000 ;
    END
  END rx_lvds_n[3]
  PIN rx_lvds_p[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 759.000 0.000 761.000 2.000 ;
    END
  END rx_lvds_p[4]
  PIN rx_lvds_n[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 839.000 0.000 841.000 2.000 ;
    END
  END rx_lvds_n[4]
  PIN rx_lvds_p[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 119.000 2.000 121.000 ;
    END
  END rx_lvds_p[5]
  PIN rx_lvds_n[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 199.000 2.000 201.000 ;
    END
  END rx_lvds_n[5]
  PIN rx_lvds_p[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 279.000 2.000 281.000 ;
    END
  END rx_lvds_p[6]
  PIN rx_lvds_n[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 359.000 2.000 361.000 ;
    END
  END rx_lvds_n[6]
  PIN rx_lvds_p[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 439.000 2.000 441.000 ;
    END
  END rx_lvds_p[7]
  PIN rx_lvds_n[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 519.000 2.000 521.000 ;
    END
  END rx_lvds_n[7]
  PIN rx_lvds_p[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 599.000 2.000 601.000 ;
    END
  END rx_lvds_p[8]
  PIN rx_lvds_n[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 679.000 2.000 681.000 ;
    END
  END rx_lvds_n[8]
  PIN AVDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 905.000 0.000 935.000 5.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 0.000 25.000 5.000 55.000 ;
    END
  END AVDD
  PIN AVSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 25.000 0.000 55.000 5.000 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 985.000 0.000 1015.000 5.000 ;
    END
  END AVSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 1035.000 116.000 1040.000 124.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1035.000 267.200 1040.000 275.200 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1035.000 418.400 1040.000 426.400 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1035.000 569.600 1040.000 577.600 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 1035.000 128.000 1040.000 136.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1035.000 279.200 1040.000 287.200 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1035.000 430.400 1040.000 438.400 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1035.000 581.600 1040.000 589.600 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 1040.000 720.000 ;
    LAYER Via1 ;
      RECT 0.000 0.000 1040.000 720.000 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 118.400 2.600 ;
      RECT 121.600 0.000 198.400 2.600 ;
      RECT 201.600 0.000 278.400 2.600 ;
      RECT 281.600 0.000 358.400 2.600 ;
      RECT 361.600 0.000 438.400 2.600 ;
      RECT 441.600 0.000 518.400 2.600 ;
      RECT 521.600 0.000 598.400 2.600 ;
      RECT 601.600 0.000 678.400 2.600 ;
      RECT 681.600 0.000 758.400 2.600 ;
      RECT 761.600 0.000 838.400 2.600 ;
      RECT 841.600 0.000 1040.000 2.600 ;
      RECT 0.000 2.600 1040.000 720.000 ;
    LAYER Via2 ;
      RECT 0.000 0.000 1040.000 720.000 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 1040.000 39.620 ;
      RECT 0.000 39.620 1038.400 41.020 ;
      RECT 0.000 41.020 1040.000 66.500 ;
      RECT 0.000 66.500 1038.400 67.900 ;
      RECT 0.000 67.900 1040.000 73.220 ;
      RECT 0.000 73.220 1038.400 74.620 ;
      RECT 0.000 74.620 1040.000 79.940 ;
      RECT 0.000 79.940 1038.400 81.340 ;
      RECT 0.000 81.340 1040.000 86.660 ;
      RECT 0.000 86.660 1038.400 88.060 ;
      RECT 0.000 88.060 1040.000 93.380 ;
      RECT 0.000 93.380 1038.400 94.780 ;
      RECT 0.000 94.780 1040.000 100.100 ;
      RECT 0.000 100.100 1038.400 101.500 ;
      RECT 0.000 101.500 1040.000 106.820 ;
      RECT 0.000 106.820 1038.400 108.220 ;
      RECT 0.000 108.220 1040.000 113.540 ;
      RECT 0.000 113.540 1038.400 114.940 ;
      RECT 0.000 114.940 1040.000 118.400 ;
      RECT 2.600 118.400 1040.000 120.260 ;
      RECT 2.600 120.260 1038.400 121.600 ;
      RECT 0.000 121.600 1038.400 121.660 ;
      RECT 0.000 121.660 1040.000 126.980 ;
      RECT 0.000 126.980 1038.400 128.380 ;
      RECT 0.000 128.380 1040.000 133.700 ;
      RECT 0.000 133.700 1038.400 135.100 ;
      RECT 0.000 135.100 1040.000 140.420 ;
      RECT 0.000 140.420 1038.400 141.820 ;
      RECT 0.000 141.820 1040.000 147.140 ;
      RECT 0.000 147.140 1038.400 148.540 ;
      RECT 0.000 148.540 1040.000 153.860 ;
      RECT 0.000 153.860 1038.400 155.260 ;
      RECT 0.000 155.260 1040.000 160.580 ;
      RECT 0.000 160.580 1038.400 161.980 ;
      RECT 0.000 161.980 1040.000 167.300 ;
      RECT 0.000 167.300 1038.400 168.700 ;
      RECT 0.000 168.700 1040.000 174.020 ;
      RECT 0.000 174.020 1038.400 175.420 ;
      RECT 0.000 175.420 1040.000 180.740 ;
      RECT 0.000 180.740 1038.400 182.140 ;
      RECT 0.000 182.140 1040.000 187.460 ;
      RECT 0.000 187.460 1038.400 188.860 ;
      RECT 0.000 188.860 1040.000 194.180 ;
      RECT 0.000 194.180 1038.400 195.580 ;
      RECT 0.000 195.580 1040.000 198.400 ;
      RECT 2.600 198.400 1040.000 200.900 ;
      RECT 2.600 200.900 1038.400 201.600 ;
      RECT 0.000 201.600 1038.400 202.300 ;
      RECT 0.000 202.300 1040.000 207.620 ;
      RECT 0.000 207.620 1038.400 209.020 ;
      RECT 0.000 209.020 1040.000 214.340 ;
      RECT 0.000 214.340 1038.400 215.740 ;
      RECT 0.000 215.740 1040.000 221.060 ;
      RECT 0.000 221.060 1038.400 222.460 ;
      RECT 0.000 222.460 1040.000 227.780 ;
      RECT 0.000 227.780 1038.400 229.180 ;
      RECT 0.000 229.180 1040.000 234.500 ;
      RECT 0.000 234.500 1038.400 235.900 ;
      RECT 0.000 235.900 1040.000 241.220 ;
      RECT 0.000 241.220 1038.400 242.620 ;
      RECT 0.000 242.620 1040.000 247.940 ;
      RECT 0.000 247.940 1038.400 249.340 ;
      RECT 0.000 249.340 1040.000 254.660 ;
      RECT 0.000 254.660 1038.400 256.060 ;
      RECT 0.000 256.060 1040.000 261.380 ;
      RECT 0.000 261.380 1038.400 262.780 ;
      RECT 0.000 262.780 1040.000 268.100 ;
      RECT 0.000 268.100 1038.400 269.500 ;
      RECT 0.000 269.500 1040.000 274.820 ;
      RECT 0.000 274.820 1038.400 276.220 ;
      RECT 0.000 276.220 1040.000 278.400 ;
      RECT 2.600 278.400 1040.000 281.540 ;
      RECT 2.600 281.540 1038.400 281.600 ;
      RECT 0.000 281.600 1038.400 282.940 ;
      RECT 0.000 282.940 1040.000 288.260 ;
      RECT 0.000 288.260 1038.400 289.660 ;
      RECT 0.000 289.660 1040.000 294.980 ;
      RECT 0.000 294.980 1038.400 296.380 ;
      RECT 0.000 296.380 1040.000 301.700 ;
      RECT 0.000 301.700 1038.400 303.100 ;
      RECT 0.000 303.100 1040.000 308.420 ;
      RECT 0.000 308.420 1038.400 309.820 ;
      RECT 0.000 309.820 1040.000 315.140 ;
      RECT 0.000 315.140 1038.400 316.540 ;
      RECT 0.000 316.540 1040.000 321.860 ;
      RECT 0.000 321.860 1038.400 323.260 ;
      RECT 0.000 323.260 1040.000 328.580 ;
      RECT 0.000 328.580 1038.400 329.980 ;
      RECT 0.000 329.980 1040.000 335.300 ;
      RECT 0.000 335.300 1038.400 336.700 ;
      RECT 0.000 336.700 1040.000 342.020 ;
      RECT 0.000 342.020 1038.400 343.420 ;
      RECT 0.000 343.420 1040.000 348.740 ;
      RECT 0.000 348.740 1038.400 350.140 ;
      RECT 0.000 350.140 1040.000 355.460 ;
      RECT 0.000 355.460 1038.400 356.860 ;
      RECT 0.000 356.860 1040.000 358.400 ;
      RECT 2.600 358.400 1040.000 361.600 ;
      RECT 0.000 361.600 1040.000 362.180 ;
      RECT 0.000 362.180 1038.400 363.580 ;
      RECT 0.000 363.580 1040.000 368.900 ;
      RECT 0.000 368.900 1038.400 370.300 ;
      RECT 0.000 370.300 1040.000 375.620 ;
      RECT 0.000 375.620 1038.400 377.020 ;
      RECT 0.000 377.020 1040.000 382.340 ;
      RECT 0.000 382.340 1038.400 383.740 ;
      RECT 0.000 383.740 1040.000 389.060 ;
      RECT 0.000 389.060 1038.400 390.460 ;
      RECT 0.000 390.460 1040.000 395.780 ;
      RECT 0.000 395.780 1038.400 397.180 ;
      RECT 0.000 397.180 1040.000 402.500 ;
      RECT 0.000 402.500 1038.400 403.900 ;
      RECT 0.000 403.900 1040.000 409.220 ;
      RECT 0.000 409.220 1038.400 410.620 ;
      RECT 0.000 410.620 1040.000 415.940 ;
      RECT 0.000 415.940 1038.400 417.340 ;
      RECT 0.000 417.340 1040.000 422.660 ;
      RECT 0.000 422.660 1038.400 424.060 ;
      RECT 0.000 424.060 1040.000 429.380 ;
      RECT 0.000 429.380 1038.400 430.780 ;
      RECT 0.000 430.780 1040.000 436.100 ;
      RECT 0.000 436.100 1038.400 437.500 ;
      RECT 0.000 437.500 1040.000 438.400 ;
      RECT 2.600 438.400 1040.000 441.600 ;
      RECT 0.000 441.600 1040.000 442.820 ;
      RECT 0.000 442.820 1038.400 444.220 ;
      RECT 0.000 444.220 1040.000 449.540 ;
      RECT 0.000 449.540 1038.400 450.940 ;
      RECT 0.000 450.940 1040.000 456.260 ;
      RECT 0.000 456.260 1038.400 457.660 ;
      RECT 0.000 457.660 1040.000 462.980 ;
      RECT 0.000 462.980 1038.400 464.380 ;
      RECT 0.000 464.380 1040.000 469.700 ;
      RECT 0.000 469.700 1038.400 471.100 ;
      RECT 0.000 471.100 1040.000 476.420 ;
      RECT 0.000 476.420 1038.400 477.820 ;
      RECT 0.000 477.820 1040.000 483.140 ;
      RECT 0.000 483.140 1038.400 484.540 ;
      RECT 0.000 484.540 1040.000 489.860 ;
      RECT 0.000 489.860 1038.400 491.260 ;
      RECT 0.000 491.260 1040.000 496.580 ;
      RECT 0.000 496.580 1038.400 497.980 ;
      RECT 0.000 497.980 1040.000 503.300 ;
      RECT 0.000 503.300 1038.400 504.700 ;
      RECT 0.000 504.700 1040.000 510.020 ;
      RECT 0.000 510.020 1038.400 511.420 ;
      RECT 0.000 511.420 1040.000 516.740 ;
      RECT 0.000 516.740 1038.400 518.140 ;
      RECT 0.000 518.140 1040.000 518.400 ;
      RECT 2.600 518.400 1040.000 521.600 ;
      RECT 0.000 521.600 1040.000 536.900 ;
      RECT 0.000 536.900 1038.400 538.300 ;
      RECT 0.000 538.300 1040.000 543.620 ;
      RECT 0.000 543.620 1038.400 545.020 ;
      RECT 0.000 545.020 1040.000 550.340 ;
      RECT 0.000 550.340 1038.400 551.740 ;
      RECT 0.000 551.740 1040.000 557.060 ;
      RECT 0.000 557.060 1038.400 558.460 ;
      RECT 0.000 558.460 1040.000 563.780 ;
      RECT 0.000 563.780 1038.400 565.180 ;
      RECT 0.000 565.180 1040.000 570.500 ;
      RECT 0.000 570.500 1038.400 571.900 ;
      RECT 0.000 571.900 1040.000 577.220 ;
      RECT 0.000 577.220 1038.400 578.620 ;
      RECT 0.000 578.620 1040.000 583.940 ;
      RECT 0.000 583.940 1038.400 585.340 ;
      RECT 0.000 585.340 1040.000 590.660 ;
      RECT 0.000 590.660 1038.400 592.060 ;
      RECT 0.000 592.060 1040.000 597.380 ;
      RECT 0.000 597.380 1038.400 598.400 ;
      RECT 2.600 598.400 1038.400 598.780 ;
      RECT 2.600 598.780 1040.000 601.600 ;
      RECT 0.000 601.600 1040.000 604.100 ;
      RECT 0.000 604.100 1038.400 605.500 ;
      RECT 0.000 605.500 1040.000 610.820 ;
      RECT 0.000 610.820 1038.400 612.220 ;
      RECT 0.000 612.220 1040.000 617.540 ;
      RECT 0.000 617.540 1038.400 618.940 ;
      RECT 0.000 618.940 1040.000 624.260 ;
      RECT 0.000 624.260 1038.400 625.660 ;
      RECT 0.000 625.660 1040.000 630.980 ;
      RECT 0.000 630.980 1038.400 632.380 ;
      RECT 0.000 632.380 1040.000 678.400 ;
      RECT 2.600 678.400 1040.000 681.600 ;
      RECT 0.000 681.600 1040.000 720.000 ;
    LAYER Via3 ;
      RECT 0.000 0.000 1040.000 720.000 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 1040.000 720.000 ;
    LAYER Via4 ;
      RECT 0.000 0.000 1040.000 720.000 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 1040.000 720.000 ;
    LAYER TopVia1 ;
      RECT 0.000 0.000 1040.000 720.000 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 23.360 6.640 ;
      RECT 56.640 0.000 903.360 6.640 ;
      RECT 936.640 0.000 983.360 6.640 ;
      RECT 1016.640 0.000 1040.000 6.640 ;
      RECT 0.000 6.640 1040.000 720.000 ;
    LAYER TopVia2 ;
      RECT 0.000 0.000 1040.000 720.000 ;
    LAYER TopMetal2 ;
      RECT 0.000 0.000 1040.000 23.000 ;
      RECT 7.000 23.000 1040.000 57.000 ;
      RECT 0.000 57.000 1040.000 114.000 ;
      RECT 0.000 114.000 1033.000 126.000 ;
      RECT 0.000 126.000 1033.000 138.000 ;
      RECT 0.000 138.000 1040.000 265.200 ;
      RECT 0.000 265.200 1033.000 277.200 ;
      RECT 0.000 277.200 1033.000 289.200 ;
      RECT 0.000 289.200 1040.000 416.400 ;
      RECT 0.000 416.400 1033.000 428.400 ;
      RECT 0.000 428.400 1033.000 440.400 ;
      RECT 0.000 440.400 1040.000 567.600 ;
      RECT 0.000 567.600 1033.000 579.600 ;
      RECT 0.000 579.600 1033.000 591.600 ;
      RECT 0.000 591.600 1040.000 720.000 ;
  END
END slink_rx

END LIBRARY
