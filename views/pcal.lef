VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pcal
  CLASS BLOCK ;
  FOREIGN pcal 0 0 ;
  ORIGIN 0 0 ;
  SIZE 2890.64 BY 1806.08 ;
  PIN adc_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 870.59 0.8 870.89 ;
    END
  END adc_clk
  PIN adc_data_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 868.55 0.8 868.85 ;
    END
  END adc_data_i[0]
  PIN adc_data_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 866.51 0.8 866.81 ;
    END
  END adc_data_i[1]
  PIN adc_data_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 864.47 0.8 864.77 ;
    END
  END adc_data_i[2]
  PIN adc_data_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 862.43 0.8 862.73 ;
    END
  END adc_data_i[3]
  PIN adc_data_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 860.39 0.8 860.69 ;
    END
  END adc_data_i[4]
  PIN adc_data_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 858.35 0.8 858.65 ;
    END
  END adc_data_i[5]
  PIN adc_data_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 856.31 0.8 856.61 ;
    END
  END adc_data_i[6]
  PIN adc_data_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 854.27 0.8 854.57 ;
    END
  END adc_data_i[7]
  PIN adc_data_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 888.95 0.8 889.25 ;
    END
  END adc_data_q[0]
  PIN adc_data_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 886.91 0.8 887.21 ;
    END
  END adc_data_q[1]
  PIN adc_data_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 884.87 0.8 885.17 ;
    END
  END adc_data_q[2]
  PIN adc_data_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 882.83 0.8 883.13 ;
    END
  END adc_data_q[3]
  PIN adc_data_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 880.79 0.8 881.09 ;
    END
  END adc_data_q[4]
  PIN adc_data_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 878.75 0.8 879.05 ;
    END
  END adc_data_q[5]
  PIN adc_data_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 876.71 0.8 877.01 ;
    END
  END adc_data_q[6]
  PIN adc_data_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 874.67 0.8 874.97 ;
    END
  END adc_data_q[7]
  PIN adc_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 872.63 0.8 872.93 ;
    END
  END adc_rst_n
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  65.94 0 66.08 0.485 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  68.24 0 68.38 0.485 ;
    END
  END core_rst_n
  PIN fmt_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 972.59 2890.64 972.89 ;
    END
  END fmt_clk
  PIN fmt_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 974.63 2890.64 974.93 ;
    END
  END fmt_rst_n
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 982.79 2890.64 983.09 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1003.19 2890.64 1003.49 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1005.23 2890.64 1005.53 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1007.27 2890.64 1007.57 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1009.31 2890.64 1009.61 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1011.35 2890.64 1011.65 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1013.39 2890.64 1013.69 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1015.43 2890.64 1015.73 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1017.47 2890.64 1017.77 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1019.51 2890.64 1019.81 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1021.55 2890.64 1021.85 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 984.83 2890.64 985.13 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1023.59 2890.64 1023.89 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1025.63 2890.64 1025.93 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1027.67 2890.64 1027.97 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1029.71 2890.64 1030.01 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1031.75 2890.64 1032.05 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1033.79 2890.64 1034.09 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1035.83 2890.64 1036.13 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1037.87 2890.64 1038.17 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1039.91 2890.64 1040.21 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1041.95 2890.64 1042.25 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 986.87 2890.64 987.17 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1043.99 2890.64 1044.29 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1046.03 2890.64 1046.33 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 988.91 2890.64 989.21 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 990.95 2890.64 991.25 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 992.99 2890.64 993.29 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 995.03 2890.64 995.33 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 997.07 2890.64 997.37 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 999.11 2890.64 999.41 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 1001.15 2890.64 1001.45 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 978.71 2890.64 979.01 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 976.67 2890.64 976.97 ;
    END
  END m_axis_tready
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 980.75 2890.64 981.05 ;
    END
  END m_axis_tvalid
  PIN pps_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 821.63 0.8 821.93 ;
    END
  END pps_in
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 964.43 2890.64 964.73 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 944.03 2890.64 944.33 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 941.99 2890.64 942.29 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 939.95 2890.64 940.25 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 937.91 2890.64 938.21 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 935.87 2890.64 936.17 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 933.83 2890.64 934.13 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 931.79 2890.64 932.09 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 929.75 2890.64 930.05 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 927.71 2890.64 928.01 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 925.67 2890.64 925.97 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 962.39 2890.64 962.69 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 923.63 2890.64 923.93 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 921.59 2890.64 921.89 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 919.55 2890.64 919.85 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 917.51 2890.64 917.81 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 915.47 2890.64 915.77 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 913.43 2890.64 913.73 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 911.39 2890.64 911.69 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 909.35 2890.64 909.65 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 907.31 2890.64 907.61 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 905.27 2890.64 905.57 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 960.35 2890.64 960.65 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 903.23 2890.64 903.53 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 901.19 2890.64 901.49 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 958.31 2890.64 958.61 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 956.27 2890.64 956.57 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 954.23 2890.64 954.53 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 952.19 2890.64 952.49 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 950.15 2890.64 950.45 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 948.11 2890.64 948.41 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 946.07 2890.64 946.37 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 968.51 2890.64 968.81 ;
    END
  END s_axis_tlast
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 970.55 2890.64 970.85 ;
    END
  END s_axis_tready
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2889.84 966.47 2890.64 966.77 ;
    END
  END s_axis_tvalid
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1429.84 0 1429.98 0.485 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1434.44 0 1434.58 0.485 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1436.74 0 1436.88 0.485 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1441.34 0 1441.48 0.485 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1445.94 0 1446.08 0.485 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1450.54 0 1450.68 0.485 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1455.14 0 1455.28 0.485 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1459.74 0 1459.88 0.485 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1464.34 0 1464.48 0.485 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1468.94 0 1469.08 0.485 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1432.14 0 1432.28 0.485 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1439.04 0 1439.18 0.485 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1443.64 0 1443.78 0.485 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1448.24 0 1448.38 0.485 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1452.84 0 1452.98 0.485 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1457.44 0 1457.58 0.485 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1462.04 0 1462.18 0.485 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1466.64 0 1466.78 0.485 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1471.24 0 1471.38 0.485 ;
    END
  END scan_out[7]
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  0 23.68 2890.64 25.28 ;
        RECT  0 50.88 2890.64 52.48 ;
        RECT  0 78.08 2890.64 79.68 ;
        RECT  0 105.28 2890.64 106.88 ;
        RECT  0 132.48 2890.64 134.08 ;
        RECT  0 159.68 2890.64 161.28 ;
        RECT  0 186.88 2890.64 188.48 ;
        RECT  0 214.08 2890.64 215.68 ;
        RECT  0 241.28 2890.64 242.88 ;
        RECT  0 268.48 2890.64 270.08 ;
        RECT  0 295.68 2890.64 297.28 ;
        RECT  0 322.88 2890.64 324.48 ;
        RECT  0 350.08 2890.64 351.68 ;
        RECT  0 377.28 2890.64 378.88 ;
        RECT  0 404.48 2890.64 406.08 ;
        RECT  0 431.68 2890.64 433.28 ;
        RECT  0 458.88 2890.64 460.48 ;
        RECT  0 486.08 2890.64 487.68 ;
        RECT  0 513.28 2890.64 514.88 ;
        RECT  0 540.48 2890.64 542.08 ;
        RECT  0 567.68 2890.64 569.28 ;
        RECT  0 594.88 2890.64 596.48 ;
        RECT  0 622.08 2890.64 623.68 ;
        RECT  0 649.28 2890.64 650.88 ;
        RECT  0 676.48 2890.64 678.08 ;
        RECT  0 703.68 2890.64 705.28 ;
        RECT  0 730.88 2890.64 732.48 ;
        RECT  0 758.08 2890.64 759.68 ;
        RECT  0 785.28 2890.64 786.88 ;
        RECT  0 812.48 2890.64 814.08 ;
        RECT  0 839.68 2890.64 841.28 ;
        RECT  0 866.88 2890.64 868.48 ;
        RECT  0 894.08 2890.64 895.68 ;
        RECT  0 921.28 2890.64 922.88 ;
        RECT  0 948.48 2890.64 950.08 ;
        RECT  0 975.68 2890.64 977.28 ;
        RECT  0 1002.88 2890.64 1004.48 ;
        RECT  0 1030.08 2890.64 1031.68 ;
        RECT  0 1057.28 2890.64 1058.88 ;
        RECT  0 1084.48 2890.64 1086.08 ;
        RECT  0 1111.68 2890.64 1113.28 ;
        RECT  0 1138.88 2890.64 1140.48 ;
        RECT  0 1166.08 2890.64 1167.68 ;
        RECT  0 1193.28 2890.64 1194.88 ;
        RECT  0 1220.48 2890.64 1222.08 ;
        RECT  0 1247.68 2890.64 1249.28 ;
        RECT  0 1274.88 2890.64 1276.48 ;
        RECT  0 1302.08 2890.64 1303.68 ;
        RECT  0 1329.28 2890.64 1330.88 ;
        RECT  0 1356.48 2890.64 1358.08 ;
        RECT  0 1383.68 2890.64 1385.28 ;
        RECT  0 1410.88 2890.64 1412.48 ;
        RECT  0 1438.08 2890.64 1439.68 ;
        RECT  0 1465.28 2890.64 1466.88 ;
        RECT  0 1492.48 2890.64 1494.08 ;
        RECT  0 1519.68 2890.64 1521.28 ;
        RECT  0 1546.88 2890.64 1548.48 ;
        RECT  0 1574.08 2890.64 1575.68 ;
        RECT  0 1601.28 2890.64 1602.88 ;
        RECT  0 1628.48 2890.64 1630.08 ;
        RECT  0 1655.68 2890.64 1657.28 ;
        RECT  0 1682.88 2890.64 1684.48 ;
        RECT  0 1710.08 2890.64 1711.68 ;
        RECT  0 1737.28 2890.64 1738.88 ;
        RECT  0 1764.48 2890.64 1766.08 ;
        RECT  0 1791.68 2890.64 1793.28 ;
    END
  END VGND
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  0 37.28 2890.64 38.88 ;
        RECT  0 64.48 2890.64 66.08 ;
        RECT  0 91.68 2890.64 93.28 ;
        RECT  0 118.88 2890.64 120.48 ;
        RECT  0 146.08 2890.64 147.68 ;
        RECT  0 173.28 2890.64 174.88 ;
        RECT  0 200.48 2890.64 202.08 ;
        RECT  0 227.68 2890.64 229.28 ;
        RECT  0 254.88 2890.64 256.48 ;
        RECT  0 282.08 2890.64 283.68 ;
        RECT  0 309.28 2890.64 310.88 ;
        RECT  0 336.48 2890.64 338.08 ;
        RECT  0 363.68 2890.64 365.28 ;
        RECT  0 390.88 2890.64 392.48 ;
        RECT  0 418.08 2890.64 419.68 ;
        RECT  0 445.28 2890.64 446.88 ;
        RECT  0 472.48 2890.64 474.08 ;
        RECT  0 499.68 2890.64 501.28 ;
        RECT  0 526.88 2890.64 528.48 ;
        RECT  0 554.08 2890.64 555.68 ;
        RECT  0 581.28 2890.64 582.88 ;
        RECT  0 608.48 2890.64 610.08 ;
        RECT  0 635.68 2890.64 637.28 ;
        RECT  0 662.88 2890.64 664.48 ;
        RECT  0 690.08 2890.64 691.68 ;
        RECT  0 717.28 2890.64 718.88 ;
        RECT  0 744.48 2890.64 746.08 ;
        RECT  0 771.68 2890.64 773.28 ;
        RECT  0 798.88 2890.64 800.48 ;
        RECT  0 826.08 2890.64 827.68 ;
        RECT  0 853.28 2890.64 854.88 ;
        RECT  0 880.48 2890.64 882.08 ;
        RECT  0 907.68 2890.64 909.28 ;
        RECT  0 934.88 2890.64 936.48 ;
        RECT  0 962.08 2890.64 963.68 ;
        RECT  0 989.28 2890.64 990.88 ;
        RECT  0 1016.48 2890.64 1018.08 ;
        RECT  0 1043.68 2890.64 1045.28 ;
        RECT  0 1070.88 2890.64 1072.48 ;
        RECT  0 1098.08 2890.64 1099.68 ;
        RECT  0 1125.28 2890.64 1126.88 ;
        RECT  0 1152.48 2890.64 1154.08 ;
        RECT  0 1179.68 2890.64 1181.28 ;
        RECT  0 1206.88 2890.64 1208.48 ;
        RECT  0 1234.08 2890.64 1235.68 ;
        RECT  0 1261.28 2890.64 1262.88 ;
        RECT  0 1288.48 2890.64 1290.08 ;
        RECT  0 1315.68 2890.64 1317.28 ;
        RECT  0 1342.88 2890.64 1344.48 ;
        RECT  0 1370.08 2890.64 1371.68 ;
        RECT  0 1397.28 2890.64 1398.88 ;
        RECT  0 1424.48 2890.64 1426.08 ;
        RECT  0 1451.68 2890.64 1453.28 ;
        RECT  0 1478.88 2890.64 1480.48 ;
        RECT  0 1506.08 2890.64 1507.68 ;
        RECT  0 1533.28 2890.64 1534.88 ;
        RECT  0 1560.48 2890.64 1562.08 ;
        RECT  0 1587.68 2890.64 1589.28 ;
        RECT  0 1614.88 2890.64 1616.48 ;
        RECT  0 1642.08 2890.64 1643.68 ;
        RECT  0 1669.28 2890.64 1670.88 ;
        RECT  0 1696.48 2890.64 1698.08 ;
        RECT  0 1723.68 2890.64 1725.28 ;
        RECT  0 1750.88 2890.64 1752.48 ;
        RECT  0 1778.08 2890.64 1779.68 ;
    END
  END VPWR
  OBS
    LAYER li1 ;
      RECT  0 0 2890.64 1806.08 ;
    LAYER met1 ;
      RECT  0 0 2890.64 1806.08 ;
    LAYER met2 ;
      RECT  0 0 65.48 1806.08 ;
      RECT  65.48 0.945 66.54 1806.08 ;
      RECT  66.54 0 67.78 1806.08 ;
      RECT  67.78 0.945 68.84 1806.08 ;
      RECT  68.84 0 1429.38 1806.08 ;
      RECT  1429.38 0.945 1430.44 1806.08 ;
      RECT  1430.44 0 1431.68 1806.08 ;
      RECT  1431.68 0.945 1432.74 1806.08 ;
      RECT  1432.74 0 1433.98 1806.08 ;
      RECT  1433.98 0.945 1435.04 1806.08 ;
      RECT  1435.04 0 1436.28 1806.08 ;
      RECT  1436.28 0.945 1437.34 1806.08 ;
      RECT  1437.34 0 1438.58 1806.08 ;
      RECT  1438.58 0.945 1439.64 1806.08 ;
      RECT  1439.64 0 1440.88 1806.08 ;
      RECT  1440.88 0.945 1441.94 1806.08 ;
      RECT  1441.94 0 1443.18 1806.08 ;
      RECT  1443.18 0.945 1444.24 1806.08 ;
      RECT  1444.24 0 1445.48 1806.08 ;
      RECT  1445.48 0.945 1446.54 1806.08 ;
      RECT  1446.54 0 1447.78 1806.08 ;
      RECT  1447.78 0.945 1448.84 1806.08 ;
      RECT  1448.84 0 1450.08 1806.08 ;
      RECT  1450.08 0.945 1451.14 1806.08 ;
      RECT  1451.14 0 1452.38 1806.08 ;
      RECT  1452.38 0.945 1453.44 1806.08 ;
      RECT  1453.44 0 1454.68 1806.08 ;
      RECT  1454.68 0.945 1455.74 1806.08 ;
      RECT  1455.74 0 1456.98 1806.08 ;
      RECT  1456.98 0.945 1458.04 1806.08 ;
      RECT  1458.04 0 1459.28 1806.08 ;
      RECT  1459.28 0.945 1460.34 1806.08 ;
      RECT  1460.34 0 1461.58 1806.08 ;
      RECT  1461.58 0.945 1462.64 1806.08 ;
      RECT  1462.64 0 1463.88 1806.08 ;
      RECT  1463.88 0.945 1464.94 1806.08 ;
      RECT  1464.94 0 1466.18 1806.08 ;
      RECT  1466.18 0.945 1467.24 1806.08 ;
      RECT  1467.24 0 1468.48 1806.08 ;
      RECT  1468.48 0.945 1469.54 1806.08 ;
      RECT  1469.54 0 1470.78 1806.08 ;
      RECT  1470.78 0.945 1471.84 1806.08 ;
      RECT  1471.84 0 2890.64 1806.08 ;
    LAYER met3 ;
      RECT  0 0 1.48 820.95 ;
      RECT  0 822.61 1.48 853.59 ;
      RECT  0 855.25 1.48 855.63 ;
      RECT  0 857.29 1.48 857.67 ;
      RECT  0 859.33 1.48 859.71 ;
      RECT  0 861.37 1.48 861.75 ;
      RECT  0 863.41 1.48 863.79 ;
      RECT  0 865.45 1.48 865.83 ;
      RECT  0 867.49 1.48 867.87 ;
      RECT  0 869.53 1.48 869.91 ;
      RECT  0 871.57 1.48 871.95 ;
      RECT  0 873.61 1.48 873.99 ;
      RECT  0 875.65 1.48 876.03 ;
      RECT  0 877.69 1.48 878.07 ;
      RECT  0 879.73 1.48 880.11 ;
      RECT  0 881.77 1.48 882.15 ;
      RECT  0 883.81 1.48 884.19 ;
      RECT  0 885.85 1.48 886.23 ;
      RECT  0 887.89 1.48 888.27 ;
      RECT  0 889.93 1.48 1806.08 ;
      RECT  1.48 0 2889.16 1806.08 ;
      RECT  2889.16 0 2890.64 900.51 ;
      RECT  2889.16 902.17 2890.64 902.55 ;
      RECT  2889.16 904.21 2890.64 904.59 ;
      RECT  2889.16 906.25 2890.64 906.63 ;
      RECT  2889.16 908.29 2890.64 908.67 ;
      RECT  2889.16 910.33 2890.64 910.71 ;
      RECT  2889.16 912.37 2890.64 912.75 ;
      RECT  2889.16 914.41 2890.64 914.79 ;
      RECT  2889.16 916.45 2890.64 916.83 ;
      RECT  2889.16 918.49 2890.64 918.87 ;
      RECT  2889.16 920.53 2890.64 920.91 ;
      RECT  2889.16 922.57 2890.64 922.95 ;
      RECT  2889.16 924.61 2890.64 924.99 ;
      RECT  2889.16 926.65 2890.64 927.03 ;
      RECT  2889.16 928.69 2890.64 929.07 ;
      RECT  2889.16 930.73 2890.64 931.11 ;
      RECT  2889.16 932.77 2890.64 933.15 ;
      RECT  2889.16 934.81 2890.64 935.19 ;
      RECT  2889.16 936.85 2890.64 937.23 ;
      RECT  2889.16 938.89 2890.64 939.27 ;
      RECT  2889.16 940.93 2890.64 941.31 ;
      RECT  2889.16 942.97 2890.64 943.35 ;
      RECT  2889.16 945.01 2890.64 945.39 ;
      RECT  2889.16 947.05 2890.64 947.43 ;
      RECT  2889.16 949.09 2890.64 949.47 ;
      RECT  2889.16 951.13 2890.64 951.51 ;
      RECT  2889.16 953.17 2890.64 953.55 ;
      RECT  2889.16 955.21 2890.64 955.59 ;
      RECT  2889.16 957.25 2890.64 957.63 ;
      RECT  2889.16 959.29 2890.64 959.67 ;
      RECT  2889.16 961.33 2890.64 961.71 ;
      RECT  2889.16 963.37 2890.64 963.75 ;
      RECT  2889.16 965.41 2890.64 965.79 ;
      RECT  2889.16 967.45 2890.64 967.83 ;
      RECT  2889.16 969.49 2890.64 969.87 ;
      RECT  2889.16 971.53 2890.64 971.91 ;
      RECT  2889.16 973.57 2890.64 973.95 ;
      RECT  2889.16 975.61 2890.64 975.99 ;
      RECT  2889.16 977.65 2890.64 978.03 ;
      RECT  2889.16 979.69 2890.64 980.07 ;
      RECT  2889.16 981.73 2890.64 982.11 ;
      RECT  2889.16 983.77 2890.64 984.15 ;
      RECT  2889.16 985.81 2890.64 986.19 ;
      RECT  2889.16 987.85 2890.64 988.23 ;
      RECT  2889.16 989.89 2890.64 990.27 ;
      RECT  2889.16 991.93 2890.64 992.31 ;
      RECT  2889.16 993.97 2890.64 994.35 ;
      RECT  2889.16 996.01 2890.64 996.39 ;
      RECT  2889.16 998.05 2890.64 998.43 ;
      RECT  2889.16 1000.09 2890.64 1000.47 ;
      RECT  2889.16 1002.13 2890.64 1002.51 ;
      RECT  2889.16 1004.17 2890.64 1004.55 ;
      RECT  2889.16 1006.21 2890.64 1006.59 ;
      RECT  2889.16 1008.25 2890.64 1008.63 ;
      RECT  2889.16 1010.29 2890.64 1010.67 ;
      RECT  2889.16 1012.33 2890.64 1012.71 ;
      RECT  2889.16 1014.37 2890.64 1014.75 ;
      RECT  2889.16 1016.41 2890.64 1016.79 ;
      RECT  2889.16 1018.45 2890.64 1018.83 ;
      RECT  2889.16 1020.49 2890.64 1020.87 ;
      RECT  2889.16 1022.53 2890.64 1022.91 ;
      RECT  2889.16 1024.57 2890.64 1024.95 ;
      RECT  2889.16 1026.61 2890.64 1026.99 ;
      RECT  2889.16 1028.65 2890.64 1029.03 ;
      RECT  2889.16 1030.69 2890.64 1031.07 ;
      RECT  2889.16 1032.73 2890.64 1033.11 ;
      RECT  2889.16 1034.77 2890.64 1035.15 ;
      RECT  2889.16 1036.81 2890.64 1037.19 ;
      RECT  2889.16 1038.85 2890.64 1039.23 ;
      RECT  2889.16 1040.89 2890.64 1041.27 ;
      RECT  2889.16 1042.93 2890.64 1043.31 ;
      RECT  2889.16 1044.97 2890.64 1045.35 ;
      RECT  2889.16 1047.01 2890.64 1806.08 ;
    LAYER met4 ;
      RECT  0 0 2890.64 1806.08 ;
  END
END pcal
END LIBRARY
