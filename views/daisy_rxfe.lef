# Written by flow/views.tcl from the routed block; do not edit.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO daisy_rxfe
  FOREIGN daisy_rxfe 0 0 ;
  CLASS BLOCK ;
  SIZE 2099.55 BY 1399.7 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1254.62 0 1254.82 1 ;
    END
  END core_clk
  PIN ctrl_in_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1251.74 1398.7 1251.94 1399.7 ;
    END
  END ctrl_in_tdata[0]
  PIN ctrl_in_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1244.54 1398.7 1244.74 1399.7 ;
    END
  END ctrl_in_tdata[10]
  PIN ctrl_in_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1244.06 1398.7 1244.26 1399.7 ;
    END
  END ctrl_in_tdata[11]
  PIN ctrl_in_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1243.1 1398.7 1243.3 1399.7 ;
    END
  END ctrl_in_tdata[12]
  PIN ctrl_in_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1242.62 1398.7 1242.82 1399.7 ;
    END
  END ctrl_in_tdata[13]
  PIN ctrl_in_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1241.66 1398.7 1241.86 1399.7 ;
    END
  END ctrl_in_tdata[14]
  PIN ctrl_in_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1241.18 1398.7 1241.38 1399.7 ;
    END
  END ctrl_in_tdata[15]
  PIN ctrl_in_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1240.22 1398.7 1240.42 1399.7 ;
    END
  END ctrl_in_tdata[16]
  PIN ctrl_in_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1239.74 1398.7 1239.94 1399.7 ;
    END
  END ctrl_in_tdata[17]
  PIN ctrl_in_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1238.78 1398.7 1238.98 1399.7 ;
    END
  END ctrl_in_tdata[18]
  PIN ctrl_in_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1238.3 1398.7 1238.5 1399.7 ;
    END
  END ctrl_in_tdata[19]
  PIN ctrl_in_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1251.26 1398.7 1251.46 1399.7 ;
    END
  END ctrl_in_tdata[1]
  PIN ctrl_in_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1237.34 1398.7 1237.54 1399.7 ;
    END
  END ctrl_in_tdata[20]
  PIN ctrl_in_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1236.86 1398.7 1237.06 1399.7 ;
    END
  END ctrl_in_tdata[21]
  PIN ctrl_in_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1235.9 1398.7 1236.1 1399.7 ;
    END
  END ctrl_in_tdata[22]
  PIN ctrl_in_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1235.42 1398.7 1235.62 1399.7 ;
    END
  END ctrl_in_tdata[23]
  PIN ctrl_in_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1234.46 1398.7 1234.66 1399.7 ;
    END
  END ctrl_in_tdata[24]
  PIN ctrl_in_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1233.98 1398.7 1234.18 1399.7 ;
    END
  END ctrl_in_tdata[25]
  PIN ctrl_in_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1233.02 1398.7 1233.22 1399.7 ;
    END
  END ctrl_in_tdata[26]
  PIN ctrl_in_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1232.54 1398.7 1232.74 1399.7 ;
    END
  END ctrl_in_tdata[27]
  PIN ctrl_in_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1231.58 1398.7 1231.78 1399.7 ;
    END
  END ctrl_in_tdata[28]
  PIN ctrl_in_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1231.1 1398.7 1231.3 1399.7 ;
    END
  END ctrl_in_tdata[29]
  PIN ctrl_in_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1250.3 1398.7 1250.5 1399.7 ;
    END
  END ctrl_in_tdata[2]
  PIN ctrl_in_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1230.14 1398.7 1230.34 1399.7 ;
    END
  END ctrl_in_tdata[30]
  PIN ctrl_in_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1229.66 1398.7 1229.86 1399.7 ;
    END
  END ctrl_in_tdata[31]
  PIN ctrl_in_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1249.82 1398.7 1250.02 1399.7 ;
    END
  END ctrl_in_tdata[3]
  PIN ctrl_in_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1248.86 1398.7 1249.06 1399.7 ;
    END
  END ctrl_in_tdata[4]
  PIN ctrl_in_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1248.38 1398.7 1248.58 1399.7 ;
    END
  END ctrl_in_tdata[5]
  PIN ctrl_in_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1247.42 1398.7 1247.62 1399.7 ;
    END
  END ctrl_in_tdata[6]
  PIN ctrl_in_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1246.94 1398.7 1247.14 1399.7 ;
    END
  END ctrl_in_tdata[7]
  PIN ctrl_in_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1245.98 1398.7 1246.18 1399.7 ;
    END
  END ctrl_in_tdata[8]
  PIN ctrl_in_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1245.5 1398.7 1245.7 1399.7 ;
    END
  END ctrl_in_tdata[9]
  PIN ctrl_in_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1253.18 1398.7 1253.38 1399.7 ;
    END
  END ctrl_in_tlast
  PIN ctrl_in_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1254.14 1398.7 1254.34 1399.7 ;
    END
  END ctrl_in_tready
  PIN ctrl_in_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1252.7 1398.7 1252.9 1399.7 ;
    END
  END ctrl_in_tvalid
  PIN ctrl_out_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1257.02 1398.7 1257.22 1399.7 ;
    END
  END ctrl_out_tdata[0]
  PIN ctrl_out_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1264.22 1398.7 1264.42 1399.7 ;
    END
  END ctrl_out_tdata[10]
  PIN ctrl_out_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1264.7 1398.7 1264.9 1399.7 ;
    END
  END ctrl_out_tdata[11]
  PIN ctrl_out_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1265.66 1398.7 1265.86 1399.7 ;
    END
  END ctrl_out_tdata[12]
  PIN ctrl_out_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1266.14 1398.7 1266.34 1399.7 ;
    END
  END ctrl_out_tdata[13]
  PIN ctrl_out_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1267.1 1398.7 1267.3 1399.7 ;
    END
  END ctrl_out_tdata[14]
  PIN ctrl_out_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1267.58 1398.7 1267.78 1399.7 ;
    END
  END ctrl_out_tdata[15]
  PIN ctrl_out_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1268.54 1398.7 1268.74 1399.7 ;
    END
  END ctrl_out_tdata[16]
  PIN ctrl_out_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1269.02 1398.7 1269.22 1399.7 ;
    END
  END ctrl_out_tdata[17]
  PIN ctrl_out_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1269.98 1398.7 1270.18 1399.7 ;
    END
  END ctrl_out_tdata[18]
  PIN ctrl_out_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1270.46 1398.7 1270.66 1399.7 ;
    END
  END ctrl_out_tdata[19]
  PIN ctrl_out_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1257.5 1398.7 1257.7 1399.7 ;
    END
  END ctrl_out_tdata[1]
  PIN ctrl_out_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1271.42 1398.7 1271.62 1399.7 ;
    END
  END ctrl_out_tdata[20]
  PIN ctrl_out_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1271.9 1398.7 1272.1 1399.7 ;
    END
  END ctrl_out_tdata[21]
  PIN ctrl_out_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1272.86 1398.7 1273.06 1399.7 ;
    END
  END ctrl_out_tdata[22]
  PIN ctrl_out_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1273.34 1398.7 1273.54 1399.7 ;
    END
  END ctrl_out_tdata[23]
  PIN ctrl_out_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1274.3 1398.7 1274.5 1399.7 ;
    END
  END ctrl_out_tdata[24]
  PIN ctrl_out_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1274.78 1398.7 1274.98 1399.7 ;
    END
  END ctrl_out_tdata[25]
  PIN ctrl_out_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1275.74 1398.7 1275.94 1399.7 ;
    END
  END ctrl_out_tdata[26]
  PIN ctrl_out_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1276.22 1398.7 1276.42 1399.7 ;
    END
  END ctrl_out_tdata[27]
  PIN ctrl_out_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1277.18 1398.7 1277.38 1399.7 ;
    END
  END ctrl_out_tdata[28]
  PIN ctrl_out_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1277.66 1398.7 1277.86 1399.7 ;
    END
  END ctrl_out_tdata[29]
  PIN ctrl_out_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1258.46 1398.7 1258.66 1399.7 ;
    END
  END ctrl_out_tdata[2]
  PIN ctrl_out_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1278.62 1398.7 1278.82 1399.7 ;
    END
  END ctrl_out_tdata[30]
  PIN ctrl_out_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1279.1 1398.7 1279.3 1399.7 ;
    END
  END ctrl_out_tdata[31]
  PIN ctrl_out_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1258.94 1398.7 1259.14 1399.7 ;
    END
  END ctrl_out_tdata[3]
  PIN ctrl_out_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1259.9 1398.7 1260.1 1399.7 ;
    END
  END ctrl_out_tdata[4]
  PIN ctrl_out_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1260.38 1398.7 1260.58 1399.7 ;
    END
  END ctrl_out_tdata[5]
  PIN ctrl_out_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1261.34 1398.7 1261.54 1399.7 ;
    END
  END ctrl_out_tdata[6]
  PIN ctrl_out_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1261.82 1398.7 1262.02 1399.7 ;
    END
  END ctrl_out_tdata[7]
  PIN ctrl_out_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1262.78 1398.7 1262.98 1399.7 ;
    END
  END ctrl_out_tdata[8]
  PIN ctrl_out_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1263.26 1398.7 1263.46 1399.7 ;
    END
  END ctrl_out_tdata[9]
  PIN ctrl_out_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1255.58 1398.7 1255.78 1399.7 ;
    END
  END ctrl_out_tlast
  PIN ctrl_out_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1254.62 1398.7 1254.82 1399.7 ;
    END
  END ctrl_out_tready
  PIN ctrl_out_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1256.06 1398.7 1256.26 1399.7 ;
    END
  END ctrl_out_tvalid
  PIN lane_clk0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1213.7 1 1213.9 ;
    END
  END lane_clk0
  PIN lane_clk1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 874.34 1 874.54 ;
    END
  END lane_clk1
  PIN lane_clk2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 535.4 1 535.6 ;
    END
  END lane_clk2
  PIN lane_clk3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 196.04 1 196.24 ;
    END
  END lane_clk3
  PIN lane_data0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1201.1 1 1201.3 ;
    END
  END lane_data0[0]
  PIN lane_data0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1203.62 1 1203.82 ;
    END
  END lane_data0[1]
  PIN lane_data0[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1206.14 1 1206.34 ;
    END
  END lane_data0[2]
  PIN lane_data0[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1208.66 1 1208.86 ;
    END
  END lane_data0[3]
  PIN lane_data0[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1211.18 1 1211.38 ;
    END
  END lane_data0[4]
  PIN lane_data0[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1216.22 1 1216.42 ;
    END
  END lane_data0[5]
  PIN lane_data0[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1218.74 1 1218.94 ;
    END
  END lane_data0[6]
  PIN lane_data0[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1221.26 1 1221.46 ;
    END
  END lane_data0[7]
  PIN lane_data0[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1223.78 1 1223.98 ;
    END
  END lane_data0[8]
  PIN lane_data0[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1226.3 1 1226.5 ;
    END
  END lane_data0[9]
  PIN lane_data1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 861.74 1 861.94 ;
    END
  END lane_data1[0]
  PIN lane_data1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 864.26 1 864.46 ;
    END
  END lane_data1[1]
  PIN lane_data1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 866.78 1 866.98 ;
    END
  END lane_data1[2]
  PIN lane_data1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 869.3 1 869.5 ;
    END
  END lane_data1[3]
  PIN lane_data1[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 871.82 1 872.02 ;
    END
  END lane_data1[4]
  PIN lane_data1[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 876.86 1 877.06 ;
    END
  END lane_data1[5]
  PIN lane_data1[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 879.38 1 879.58 ;
    END
  END lane_data1[6]
  PIN lane_data1[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 881.9 1 882.1 ;
    END
  END lane_data1[7]
  PIN lane_data1[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 884.42 1 884.62 ;
    END
  END lane_data1[8]
  PIN lane_data1[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 886.94 1 887.14 ;
    END
  END lane_data1[9]
  PIN lane_data2[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 522.8 1 523 ;
    END
  END lane_data2[0]
  PIN lane_data2[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 525.32 1 525.52 ;
    END
  END lane_data2[1]
  PIN lane_data2[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 527.84 1 528.04 ;
    END
  END lane_data2[2]
  PIN lane_data2[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 530.36 1 530.56 ;
    END
  END lane_data2[3]
  PIN lane_data2[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 532.88 1 533.08 ;
    END
  END lane_data2[4]
  PIN lane_data2[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 537.92 1 538.12 ;
    END
  END lane_data2[5]
  PIN lane_data2[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 540.44 1 540.64 ;
    END
  END lane_data2[6]
  PIN lane_data2[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 542.96 1 543.16 ;
    END
  END lane_data2[7]
  PIN lane_data2[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 545.48 1 545.68 ;
    END
  END lane_data2[8]
  PIN lane_data2[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 548 1 548.2 ;
    END
  END lane_data2[9]
  PIN lane_data3[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 183.44 1 183.64 ;
    END
  END lane_data3[0]
  PIN lane_data3[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 185.96 1 186.16 ;
    END
  END lane_data3[1]
  PIN lane_data3[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 188.48 1 188.68 ;
    END
  END lane_data3[2]
  PIN lane_data3[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 191 1 191.2 ;
    END
  END lane_data3[3]
  PIN lane_data3[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 193.52 1 193.72 ;
    END
  END lane_data3[4]
  PIN lane_data3[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 198.56 1 198.76 ;
    END
  END lane_data3[5]
  PIN lane_data3[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 201.08 1 201.28 ;
    END
  END lane_data3[6]
  PIN lane_data3[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 203.6 1 203.8 ;
    END
  END lane_data3[7]
  PIN lane_data3[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 206.12 1 206.32 ;
    END
  END lane_data3[8]
  PIN lane_data3[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 208.64 1 208.84 ;
    END
  END lane_data3[9]
  PIN lane_rst_n0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1198.58 1 1198.78 ;
    END
  END lane_rst_n0
  PIN lane_rst_n1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 859.22 1 859.42 ;
    END
  END lane_rst_n1
  PIN lane_rst_n2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 520.28 1 520.48 ;
    END
  END lane_rst_n2
  PIN lane_rst_n3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 180.92 1 181.12 ;
    END
  END lane_rst_n3
  PIN out_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 545.9 2099.55 546.1 ;
    END
  END out_tdata[0]
  PIN out_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 587.9 2099.55 588.1 ;
    END
  END out_tdata[10]
  PIN out_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 592.1 2099.55 592.3 ;
    END
  END out_tdata[11]
  PIN out_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 596.3 2099.55 596.5 ;
    END
  END out_tdata[12]
  PIN out_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 600.5 2099.55 600.7 ;
    END
  END out_tdata[13]
  PIN out_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 604.7 2099.55 604.9 ;
    END
  END out_tdata[14]
  PIN out_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 608.9 2099.55 609.1 ;
    END
  END out_tdata[15]
  PIN out_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 613.1 2099.55 613.3 ;
    END
  END out_tdata[16]
  PIN out_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 617.3 2099.55 617.5 ;
    END
  END out_tdata[17]
  PIN out_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 621.5 2099.55 621.7 ;
    END
  END out_tdata[18]
  PIN out_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 625.7 2099.55 625.9 ;
    END
  END out_tdata[19]
  PIN out_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 550.1 2099.55 550.3 ;
    END
  END out_tdata[1]
  PIN out_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 629.9 2099.55 630.1 ;
    END
  END out_tdata[20]
  PIN out_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 634.1 2099.55 634.3 ;
    END
  END out_tdata[21]
  PIN out_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 638.3 2099.55 638.5 ;
    END
  END out_tdata[22]
  PIN out_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 642.5 2099.55 642.7 ;
    END
  END out_tdata[23]
  PIN out_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 646.7 2099.55 646.9 ;
    END
  END out_tdata[24]
  PIN out_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 650.9 2099.55 651.1 ;
    END
  END out_tdata[25]
  PIN out_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 655.1 2099.55 655.3 ;
    END
  END out_tdata[26]
  PIN out_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 659.3 2099.55 659.5 ;
    END
  END out_tdata[27]
  PIN out_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 663.5 2099.55 663.7 ;
    END
  END out_tdata[28]
  PIN out_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 667.7 2099.55 667.9 ;
    END
  END out_tdata[29]
  PIN out_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 554.3 2099.55 554.5 ;
    END
  END out_tdata[2]
  PIN out_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 671.9 2099.55 672.1 ;
    END
  END out_tdata[30]
  PIN out_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 676.1 2099.55 676.3 ;
    END
  END out_tdata[31]
  PIN out_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 680.3 2099.55 680.5 ;
    END
  END out_tdata[32]
  PIN out_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 684.5 2099.55 684.7 ;
    END
  END out_tdata[33]
  PIN out_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 688.7 2099.55 688.9 ;
    END
  END out_tdata[34]
  PIN out_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 692.9 2099.55 693.1 ;
    END
  END out_tdata[35]
  PIN out_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 697.1 2099.55 697.3 ;
    END
  END out_tdata[36]
  PIN out_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 701.3 2099.55 701.5 ;
    END
  END out_tdata[37]
  PIN out_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 705.5 2099.55 705.7 ;
    END
  END out_tdata[38]
  PIN out_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 709.7 2099.55 709.9 ;
    END
  END out_tdata[39]
  PIN out_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 558.5 2099.55 558.7 ;
    END
  END out_tdata[3]
  PIN out_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 713.9 2099.55 714.1 ;
    END
  END out_tdata[40]
  PIN out_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 718.1 2099.55 718.3 ;
    END
  END out_tdata[41]
  PIN out_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 722.3 2099.55 722.5 ;
    END
  END out_tdata[42]
  PIN out_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 726.5 2099.55 726.7 ;
    END
  END out_tdata[43]
  PIN out_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 730.7 2099.55 730.9 ;
    END
  END out_tdata[44]
  PIN out_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 734.9 2099.55 735.1 ;
    END
  END out_tdata[45]
  PIN out_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 739.1 2099.55 739.3 ;
    END
  END out_tdata[46]
  PIN out_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 743.3 2099.55 743.5 ;
    END
  END out_tdata[47]
  PIN out_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 747.5 2099.55 747.7 ;
    END
  END out_tdata[48]
  PIN out_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 751.7 2099.55 751.9 ;
    END
  END out_tdata[49]
  PIN out_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 562.7 2099.55 562.9 ;
    END
  END out_tdata[4]
  PIN out_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 755.9 2099.55 756.1 ;
    END
  END out_tdata[50]
  PIN out_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 760.1 2099.55 760.3 ;
    END
  END out_tdata[51]
  PIN out_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 764.3 2099.55 764.5 ;
    END
  END out_tdata[52]
  PIN out_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 768.5 2099.55 768.7 ;
    END
  END out_tdata[53]
  PIN out_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 772.7 2099.55 772.9 ;
    END
  END out_tdata[54]
  PIN out_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 776.9 2099.55 777.1 ;
    END
  END out_tdata[55]
  PIN out_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 781.1 2099.55 781.3 ;
    END
  END out_tdata[56]
  PIN out_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 785.3 2099.55 785.5 ;
    END
  END out_tdata[57]
  PIN out_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 789.5 2099.55 789.7 ;
    END
  END out_tdata[58]
  PIN out_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 793.7 2099.55 793.9 ;
    END
  END out_tdata[59]
  PIN out_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 566.9 2099.55 567.1 ;
    END
  END out_tdata[5]
  PIN out_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 797.9 2099.55 798.1 ;
    END
  END out_tdata[60]
  PIN out_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 802.1 2099.55 802.3 ;
    END
  END out_tdata[61]
  PIN out_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 806.3 2099.55 806.5 ;
    END
  END out_tdata[62]
  PIN out_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 810.5 2099.55 810.7 ;
    END
  END out_tdata[63]
  PIN out_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 571.1 2099.55 571.3 ;
    END
  END out_tdata[6]
  PIN out_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 575.3 2099.55 575.5 ;
    END
  END out_tdata[7]
  PIN out_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 579.5 2099.55 579.7 ;
    END
  END out_tdata[8]
  PIN out_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 583.7 2099.55 583.9 ;
    END
  END out_tdata[9]
  PIN out_tkeep[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 814.7 2099.55 814.9 ;
    END
  END out_tkeep[0]
  PIN out_tkeep[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 818.9 2099.55 819.1 ;
    END
  END out_tkeep[1]
  PIN out_tkeep[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 823.1 2099.55 823.3 ;
    END
  END out_tkeep[2]
  PIN out_tkeep[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 827.3 2099.55 827.5 ;
    END
  END out_tkeep[3]
  PIN out_tkeep[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 831.5 2099.55 831.7 ;
    END
  END out_tkeep[4]
  PIN out_tkeep[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 835.7 2099.55 835.9 ;
    END
  END out_tkeep[5]
  PIN out_tkeep[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 839.9 2099.55 840.1 ;
    END
  END out_tkeep[6]
  PIN out_tkeep[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 844.1 2099.55 844.3 ;
    END
  END out_tkeep[7]
  PIN out_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 848.3 2099.55 848.5 ;
    END
  END out_tuser[0]
  PIN out_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 852.5 2099.55 852.7 ;
    END
  END out_tuser[1]
  PIN out_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2098.55 856.7 2099.55 856.9 ;
    END
  END out_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1248.86 0 1249.06 1 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1250.78 0 1250.98 1 ;
    END
  END scan_en
  PIN scan_in0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1196.06 1 1196.26 ;
    END
  END scan_in0
  PIN scan_in1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 856.7 1 856.9 ;
    END
  END scan_in1
  PIN scan_in10
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1245.02 0 1245.22 1 ;
    END
  END scan_in10
  PIN scan_in11
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1246.94 0 1247.14 1 ;
    END
  END scan_in11
  PIN scan_in2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 517.76 1 517.96 ;
    END
  END scan_in2
  PIN scan_in3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 178.4 1 178.6 ;
    END
  END scan_in3
  PIN scan_in4
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1233.5 0 1233.7 1 ;
    END
  END scan_in4
  PIN scan_in5
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1235.42 0 1235.62 1 ;
    END
  END scan_in5
  PIN scan_in6
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1237.34 0 1237.54 1 ;
    END
  END scan_in6
  PIN scan_in7
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1239.26 0 1239.46 1 ;
    END
  END scan_in7
  PIN scan_in8
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1241.18 0 1241.38 1 ;
    END
  END scan_in8
  PIN scan_in9
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1243.1 0 1243.3 1 ;
    END
  END scan_in9
  PIN scan_out0
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1193.54 1 1193.74 ;
    END
  END scan_out0
  PIN scan_out1
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 854.18 1 854.38 ;
    END
  END scan_out1
  PIN scan_out10
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1271.9 0 1272.1 1 ;
    END
  END scan_out10
  PIN scan_out11
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1273.82 0 1274.02 1 ;
    END
  END scan_out11
  PIN scan_out2
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 515.24 1 515.44 ;
    END
  END scan_out2
  PIN scan_out3
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 175.88 1 176.08 ;
    END
  END scan_out3
  PIN scan_out4
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1260.38 0 1260.58 1 ;
    END
  END scan_out4
  PIN scan_out5
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1262.3 0 1262.5 1 ;
    END
  END scan_out5
  PIN scan_out6
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1264.22 0 1264.42 1 ;
    END
  END scan_out6
  PIN scan_out7
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1266.14 0 1266.34 1 ;
    END
  END scan_out7
  PIN scan_out8
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1268.06 0 1268.26 1 ;
    END
  END scan_out8
  PIN scan_out9
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1269.98 0 1270.18 1 ;
    END
  END scan_out9
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1258.46 0 1258.66 1 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2072.96 1398.06 2076.96 1399.7 ;
        RECT  2072.96 0 2076.96 1.64 ;
        RECT  2072.96 0 2076.96 1399.7 ;
        RECT  1997.36 1398.06 2001.36 1399.7 ;
        RECT  1997.36 0 2001.36 1.64 ;
        RECT  1997.36 0 2001.36 1399.7 ;
        RECT  1921.76 1398.06 1925.76 1399.7 ;
        RECT  1921.76 0 1925.76 1.64 ;
        RECT  1921.76 0 1925.76 1399.7 ;
        RECT  1846.16 1398.06 1850.16 1399.7 ;
        RECT  1846.16 0 1850.16 1.64 ;
        RECT  1846.16 0 1850.16 1399.7 ;
        RECT  1770.56 1398.06 1774.56 1399.7 ;
        RECT  1770.56 0 1774.56 1.64 ;
        RECT  1770.56 0 1774.56 1399.7 ;
        RECT  1694.96 1398.06 1698.96 1399.7 ;
        RECT  1694.96 0 1698.96 1.64 ;
        RECT  1694.96 0 1698.96 1399.7 ;
        RECT  1619.36 1398.06 1623.36 1399.7 ;
        RECT  1619.36 0 1623.36 1.64 ;
        RECT  1619.36 0 1623.36 1399.7 ;
        RECT  1543.76 1398.06 1547.76 1399.7 ;
        RECT  1543.76 0 1547.76 1.64 ;
        RECT  1543.76 0 1547.76 1399.7 ;
        RECT  1468.16 1398.06 1472.16 1399.7 ;
        RECT  1468.16 0 1472.16 1.64 ;
        RECT  1468.16 0 1472.16 1399.7 ;
        RECT  1392.56 1398.06 1396.56 1399.7 ;
        RECT  1392.56 0 1396.56 1.64 ;
        RECT  1392.56 0 1396.56 1399.7 ;
        RECT  1316.96 1398.06 1320.96 1399.7 ;
        RECT  1316.96 0 1320.96 1.64 ;
        RECT  1316.96 0 1320.96 1399.7 ;
        RECT  1241.36 1398.06 1245.36 1399.7 ;
        RECT  1241.36 0 1245.36 1.64 ;
        RECT  1241.36 0 1245.36 1399.7 ;
        RECT  1165.76 1398.06 1169.76 1399.7 ;
        RECT  1165.76 0 1169.76 1.64 ;
        RECT  1165.76 0 1169.76 1399.7 ;
        RECT  1090.16 1398.06 1094.16 1399.7 ;
        RECT  1090.16 0 1094.16 1.64 ;
        RECT  1090.16 0 1094.16 1399.7 ;
        RECT  1014.56 1398.06 1018.56 1399.7 ;
        RECT  1014.56 0 1018.56 1.64 ;
        RECT  1014.56 0 1018.56 1399.7 ;
        RECT  938.96 1398.06 942.96 1399.7 ;
        RECT  938.96 0 942.96 1.64 ;
        RECT  938.96 0 942.96 1399.7 ;
        RECT  863.36 1398.06 867.36 1399.7 ;
        RECT  863.36 0 867.36 1.64 ;
        RECT  863.36 0 867.36 1399.7 ;
        RECT  787.76 1398.06 791.76 1399.7 ;
        RECT  787.76 0 791.76 1.64 ;
        RECT  787.76 0 791.76 1399.7 ;
        RECT  712.16 1398.06 716.16 1399.7 ;
        RECT  712.16 0 716.16 1.64 ;
        RECT  712.16 0 716.16 1399.7 ;
        RECT  636.56 1398.06 640.56 1399.7 ;
        RECT  636.56 0 640.56 1.64 ;
        RECT  636.56 0 640.56 1399.7 ;
        RECT  560.96 1398.06 564.96 1399.7 ;
        RECT  560.96 0 564.96 1.64 ;
        RECT  560.96 0 564.96 1399.7 ;
        RECT  485.36 1398.06 489.36 1399.7 ;
        RECT  485.36 0 489.36 1.64 ;
        RECT  485.36 0 489.36 1399.7 ;
        RECT  409.76 1398.06 413.76 1399.7 ;
        RECT  409.76 0 413.76 1.64 ;
        RECT  409.76 0 413.76 1399.7 ;
        RECT  334.16 1398.06 338.16 1399.7 ;
        RECT  334.16 0 338.16 1.64 ;
        RECT  334.16 0 338.16 1399.7 ;
        RECT  258.56 1398.06 262.56 1399.7 ;
        RECT  258.56 0 262.56 1.64 ;
        RECT  258.56 0 262.56 1399.7 ;
        RECT  182.96 1398.06 186.96 1399.7 ;
        RECT  182.96 0 186.96 1.64 ;
        RECT  182.96 0 186.96 1399.7 ;
        RECT  107.36 1398.06 111.36 1399.7 ;
        RECT  107.36 0 111.36 1.64 ;
        RECT  107.36 0 111.36 1399.7 ;
        RECT  31.76 1398.06 35.76 1399.7 ;
        RECT  31.76 0 35.76 1.64 ;
        RECT  31.76 0 35.76 1399.7 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2035.16 1398.06 2039.16 1399.7 ;
        RECT  2035.16 0 2039.16 1.64 ;
        RECT  2035.16 0 2039.16 1399.7 ;
        RECT  1959.56 1398.06 1963.56 1399.7 ;
        RECT  1959.56 0 1963.56 1.64 ;
        RECT  1959.56 0 1963.56 1399.7 ;
        RECT  1883.96 1398.06 1887.96 1399.7 ;
        RECT  1883.96 0 1887.96 1.64 ;
        RECT  1883.96 0 1887.96 1399.7 ;
        RECT  1808.36 1398.06 1812.36 1399.7 ;
        RECT  1808.36 0 1812.36 1.64 ;
        RECT  1808.36 0 1812.36 1399.7 ;
        RECT  1732.76 1398.06 1736.76 1399.7 ;
        RECT  1732.76 0 1736.76 1.64 ;
        RECT  1732.76 0 1736.76 1399.7 ;
        RECT  1657.16 1398.06 1661.16 1399.7 ;
        RECT  1657.16 0 1661.16 1.64 ;
        RECT  1657.16 0 1661.16 1399.7 ;
        RECT  1581.56 1398.06 1585.56 1399.7 ;
        RECT  1581.56 0 1585.56 1.64 ;
        RECT  1581.56 0 1585.56 1399.7 ;
        RECT  1505.96 1398.06 1509.96 1399.7 ;
        RECT  1505.96 0 1509.96 1.64 ;
        RECT  1505.96 0 1509.96 1399.7 ;
        RECT  1430.36 1398.06 1434.36 1399.7 ;
        RECT  1430.36 0 1434.36 1.64 ;
        RECT  1430.36 0 1434.36 1399.7 ;
        RECT  1354.76 1398.06 1358.76 1399.7 ;
        RECT  1354.76 0 1358.76 1.64 ;
        RECT  1354.76 0 1358.76 1399.7 ;
        RECT  1279.16 1398.06 1283.16 1399.7 ;
        RECT  1279.16 0 1283.16 1.64 ;
        RECT  1279.16 0 1283.16 1399.7 ;
        RECT  1203.56 1398.06 1207.56 1399.7 ;
        RECT  1203.56 0 1207.56 1.64 ;
        RECT  1203.56 0 1207.56 1399.7 ;
        RECT  1127.96 1398.06 1131.96 1399.7 ;
        RECT  1127.96 0 1131.96 1.64 ;
        RECT  1127.96 0 1131.96 1399.7 ;
        RECT  1052.36 1398.06 1056.36 1399.7 ;
        RECT  1052.36 0 1056.36 1.64 ;
        RECT  1052.36 0 1056.36 1399.7 ;
        RECT  976.76 1398.06 980.76 1399.7 ;
        RECT  976.76 0 980.76 1.64 ;
        RECT  976.76 0 980.76 1399.7 ;
        RECT  901.16 1398.06 905.16 1399.7 ;
        RECT  901.16 0 905.16 1.64 ;
        RECT  901.16 0 905.16 1399.7 ;
        RECT  825.56 1398.06 829.56 1399.7 ;
        RECT  825.56 0 829.56 1.64 ;
        RECT  825.56 0 829.56 1399.7 ;
        RECT  749.96 1398.06 753.96 1399.7 ;
        RECT  749.96 0 753.96 1.64 ;
        RECT  749.96 0 753.96 1399.7 ;
        RECT  674.36 1398.06 678.36 1399.7 ;
        RECT  674.36 0 678.36 1.64 ;
        RECT  674.36 0 678.36 1399.7 ;
        RECT  598.76 1398.06 602.76 1399.7 ;
        RECT  598.76 0 602.76 1.64 ;
        RECT  598.76 0 602.76 1399.7 ;
        RECT  523.16 1398.06 527.16 1399.7 ;
        RECT  523.16 0 527.16 1.64 ;
        RECT  523.16 0 527.16 1399.7 ;
        RECT  447.56 1398.06 451.56 1399.7 ;
        RECT  447.56 0 451.56 1.64 ;
        RECT  447.56 0 451.56 1399.7 ;
        RECT  371.96 1398.06 375.96 1399.7 ;
        RECT  371.96 0 375.96 1.64 ;
        RECT  371.96 0 375.96 1399.7 ;
        RECT  296.36 1398.06 300.36 1399.7 ;
        RECT  296.36 0 300.36 1.64 ;
        RECT  296.36 0 300.36 1399.7 ;
        RECT  220.76 1398.06 224.76 1399.7 ;
        RECT  220.76 0 224.76 1.64 ;
        RECT  220.76 0 224.76 1399.7 ;
        RECT  145.16 1398.06 149.16 1399.7 ;
        RECT  145.16 0 149.16 1.64 ;
        RECT  145.16 0 149.16 1399.7 ;
        RECT  69.56 1398.06 73.56 1399.7 ;
        RECT  69.56 0 73.56 1.64 ;
        RECT  69.56 0 73.56 1399.7 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2099.55 1399.7 ;
    LAYER Metal2 ;
     RECT  0 0 2099.55 1399.7 ;
    LAYER Metal3 ;
     RECT  0 0 2099.55 1399.7 ;
    LAYER Metal4 ;
     RECT  0 0 2099.55 1399.7 ;
    LAYER Metal5 ;
     RECT  0 0 2099.55 1399.7 ;
    LAYER TopMetal1 ;
     RECT  0 0 2099.55 1399.7 ;
  END
END daisy_rxfe
END LIBRARY
