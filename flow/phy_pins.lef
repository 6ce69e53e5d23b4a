VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO deserializer_phy
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 276.00 BY 160.00 ;
  PIN lane_clk[0]
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER met2 ;
        RECT 10.970 159.510 11.110 160.000 ;
    END
  END lane_clk[0]
  PIN lane_rst_n[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 16.490 159.510 16.630 160.000 ;
    END
  END lane_rst_n[0]
  PIN lane_ctrl[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 22.010 159.510 22.150 160.000 ;
    END
  END lane_ctrl[0]
  PIN lane_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 27.530 159.510 27.670 160.000 ;
    END
  END lane_data[7]
  PIN lane_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 33.050 159.510 33.190 160.000 ;
    END
  END lane_data[6]
  PIN lane_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 38.570 159.510 38.710 160.000 ;
    END
  END lane_data[5]
  PIN lane_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 44.090 159.510 44.230 160.000 ;
    END
  END lane_data[4]
  PIN lane_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 49.610 159.510 49.750 160.000 ;
    END
  END lane_data[3]
  PIN lane_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 55.130 159.510 55.270 160.000 ;
    END
  END lane_data[2]
  PIN lane_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 60.650 159.510 60.790 160.000 ;
    END
  END lane_data[1]
  PIN lane_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 66.170 159.510 66.310 160.000 ;
    END
  END lane_data[0]
  PIN lane_clk[1]
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER met2 ;
        RECT 77.210 159.510 77.350 160.000 ;
    END
  END lane_clk[1]
  PIN lane_rst_n[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 82.730 159.510 82.870 160.000 ;
    END
  END lane_rst_n[1]
  PIN lane_ctrl[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 88.250 159.510 88.390 160.000 ;
    END
  END lane_ctrl[1]
  PIN lane_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 93.770 159.510 93.910 160.000 ;
    END
  END lane_data[15]
  PIN lane_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 99.290 159.510 99.430 160.000 ;
    END
  END lane_data[14]
  PIN lane_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 104.810 159.510 104.950 160.000 ;
    END
  END lane_data[13]
  PIN lane_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 110.330 159.510 110.470 160.000 ;
    END
  END lane_data[12]
  PIN lane_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 115.850 159.510 115.990 160.000 ;
    END
  END lane_data[11]
  PIN lane_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 121.370 159.510 121.510 160.000 ;
    END
  END lane_data[10]
  PIN lane_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 126.890 159.510 127.030 160.000 ;
    END
  END lane_data[9]
  PIN lane_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 132.410 159.510 132.550 160.000 ;
    END
  END lane_data[8]
  PIN lane_clk[2]
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER met2 ;
        RECT 143.450 159.510 143.590 160.000 ;
    END
  END lane_clk[2]
  PIN lane_rst_n[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 148.970 159.510 149.110 160.000 ;
    END
  END lane_rst_n[2]
  PIN lane_ctrl[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 154.490 159.510 154.630 160.000 ;
    END
  END lane_ctrl[2]
  PIN lane_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 160.010 159.510 160.150 160.000 ;
    END
  END lane_data[23]
  PIN lane_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 165.530 159.510 165.670 160.000 ;
    END
  END lane_data[22]
  PIN lane_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 171.050 159.510 171.190 160.000 ;
    END
  END lane_data[21]
  PIN lane_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 176.570 159.510 176.710 160.000 ;
    END
  END lane_data[20]
  PIN lane_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 182.090 159.510 182.230 160.000 ;
    END
  END lane_data[19]
  PIN lane_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 187.610 159.510 187.750 160.000 ;
    END
  END lane_data[18]
  PIN lane_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 193.130 159.510 193.270 160.000 ;
    END
  END lane_data[17]
  PIN lane_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 198.650 159.510 198.790 160.000 ;
    END
  END lane_data[16]
  PIN lane_clk[3]
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER met2 ;
        RECT 209.690 159.510 209.830 160.000 ;
    END
  END lane_clk[3]
  PIN lane_rst_n[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 215.210 159.510 215.350 160.000 ;
    END
  END lane_rst_n[3]
  PIN lane_ctrl[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 220.730 159.510 220.870 160.000 ;
    END
  END lane_ctrl[3]
  PIN lane_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 226.250 159.510 226.390 160.000 ;
    END
  END lane_data[31]
  PIN lane_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 231.770 159.510 231.910 160.000 ;
    END
  END lane_data[30]
  PIN lane_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 237.290 159.510 237.430 160.000 ;
    END
  END lane_data[29]
  PIN lane_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 242.810 159.510 242.950 160.000 ;
    END
  END lane_data[28]
  PIN lane_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 248.330 159.510 248.470 160.000 ;
    END
  END lane_data[27]
  PIN lane_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 253.850 159.510 253.990 160.000 ;
    END
  END lane_data[26]
  PIN lane_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 259.370 159.510 259.510 160.000 ;
    END
  END lane_data[25]
  PIN lane_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 264.890 159.510 265.030 160.000 ;
    END
  END lane_data[24]
END deserializer_phy

END LIBRARY
