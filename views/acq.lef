VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO acq
  FOREIGN acq 0 0 ;
  CLASS BLOCK ;
  SIZE 2678.4 BY 1685.88 ;
  PIN clk_acq
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  684.33 0 684.63 1 ;
    END
  END clk_acq
  PIN cm_req_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 39.33 2678.4 39.63 ;
    END
  END cm_req_data[0]
  PIN cm_req_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 110.73 2678.4 111.03 ;
    END
  END cm_req_data[10]
  PIN cm_req_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 117.87 2678.4 118.17 ;
    END
  END cm_req_data[11]
  PIN cm_req_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 125.01 2678.4 125.31 ;
    END
  END cm_req_data[12]
  PIN cm_req_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 132.15 2678.4 132.45 ;
    END
  END cm_req_data[13]
  PIN cm_req_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 139.29 2678.4 139.59 ;
    END
  END cm_req_data[14]
  PIN cm_req_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 146.43 2678.4 146.73 ;
    END
  END cm_req_data[15]
  PIN cm_req_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 153.57 2678.4 153.87 ;
    END
  END cm_req_data[16]
  PIN cm_req_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 160.71 2678.4 161.01 ;
    END
  END cm_req_data[17]
  PIN cm_req_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 167.85 2678.4 168.15 ;
    END
  END cm_req_data[18]
  PIN cm_req_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 174.99 2678.4 175.29 ;
    END
  END cm_req_data[19]
  PIN cm_req_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 46.47 2678.4 46.77 ;
    END
  END cm_req_data[1]
  PIN cm_req_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 182.13 2678.4 182.43 ;
    END
  END cm_req_data[20]
  PIN cm_req_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 189.27 2678.4 189.57 ;
    END
  END cm_req_data[21]
  PIN cm_req_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 196.41 2678.4 196.71 ;
    END
  END cm_req_data[22]
  PIN cm_req_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 203.55 2678.4 203.85 ;
    END
  END cm_req_data[23]
  PIN cm_req_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 210.69 2678.4 210.99 ;
    END
  END cm_req_data[24]
  PIN cm_req_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 217.83 2678.4 218.13 ;
    END
  END cm_req_data[25]
  PIN cm_req_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 224.97 2678.4 225.27 ;
    END
  END cm_req_data[26]
  PIN cm_req_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 232.11 2678.4 232.41 ;
    END
  END cm_req_data[27]
  PIN cm_req_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 239.25 2678.4 239.55 ;
    END
  END cm_req_data[28]
  PIN cm_req_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 246.39 2678.4 246.69 ;
    END
  END cm_req_data[29]
  PIN cm_req_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 53.61 2678.4 53.91 ;
    END
  END cm_req_data[2]
  PIN cm_req_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 253.53 2678.4 253.83 ;
    END
  END cm_req_data[30]
  PIN cm_req_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 260.67 2678.4 260.97 ;
    END
  END cm_req_data[31]
  PIN cm_req_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 60.75 2678.4 61.05 ;
    END
  END cm_req_data[3]
  PIN cm_req_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 67.89 2678.4 68.19 ;
    END
  END cm_req_data[4]
  PIN cm_req_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 75.03 2678.4 75.33 ;
    END
  END cm_req_data[5]
  PIN cm_req_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 82.17 2678.4 82.47 ;
    END
  END cm_req_data[6]
  PIN cm_req_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 89.31 2678.4 89.61 ;
    END
  END cm_req_data[7]
  PIN cm_req_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 96.45 2678.4 96.75 ;
    END
  END cm_req_data[8]
  PIN cm_req_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 103.59 2678.4 103.89 ;
    END
  END cm_req_data[9]
  PIN cm_req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 32.19 2678.4 32.49 ;
    END
  END cm_req_ready
  PIN cm_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 25.05 2678.4 25.35 ;
    END
  END cm_req_valid
  PIN cm_res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 282.09 2678.4 282.39 ;
    END
  END cm_res_data[0]
  PIN cm_res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 353.49 2678.4 353.79 ;
    END
  END cm_res_data[10]
  PIN cm_res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 360.63 2678.4 360.93 ;
    END
  END cm_res_data[11]
  PIN cm_res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 367.77 2678.4 368.07 ;
    END
  END cm_res_data[12]
  PIN cm_res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 374.91 2678.4 375.21 ;
    END
  END cm_res_data[13]
  PIN cm_res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 382.05 2678.4 382.35 ;
    END
  END cm_res_data[14]
  PIN cm_res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 389.19 2678.4 389.49 ;
    END
  END cm_res_data[15]
  PIN cm_res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 396.33 2678.4 396.63 ;
    END
  END cm_res_data[16]
  PIN cm_res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 403.47 2678.4 403.77 ;
    END
  END cm_res_data[17]
  PIN cm_res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 410.61 2678.4 410.91 ;
    END
  END cm_res_data[18]
  PIN cm_res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 417.75 2678.4 418.05 ;
    END
  END cm_res_data[19]
  PIN cm_res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 289.23 2678.4 289.53 ;
    END
  END cm_res_data[1]
  PIN cm_res_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 424.89 2678.4 425.19 ;
    END
  END cm_res_data[20]
  PIN cm_res_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 432.03 2678.4 432.33 ;
    END
  END cm_res_data[21]
  PIN cm_res_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 439.17 2678.4 439.47 ;
    END
  END cm_res_data[22]
  PIN cm_res_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 446.31 2678.4 446.61 ;
    END
  END cm_res_data[23]
  PIN cm_res_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 453.45 2678.4 453.75 ;
    END
  END cm_res_data[24]
  PIN cm_res_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 460.59 2678.4 460.89 ;
    END
  END cm_res_data[25]
  PIN cm_res_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 467.73 2678.4 468.03 ;
    END
  END cm_res_data[26]
  PIN cm_res_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 474.87 2678.4 475.17 ;
    END
  END cm_res_data[27]
  PIN cm_res_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 482.01 2678.4 482.31 ;
    END
  END cm_res_data[28]
  PIN cm_res_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 489.15 2678.4 489.45 ;
    END
  END cm_res_data[29]
  PIN cm_res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 296.37 2678.4 296.67 ;
    END
  END cm_res_data[2]
  PIN cm_res_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 496.29 2678.4 496.59 ;
    END
  END cm_res_data[30]
  PIN cm_res_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 503.43 2678.4 503.73 ;
    END
  END cm_res_data[31]
  PIN cm_res_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 510.57 2678.4 510.87 ;
    END
  END cm_res_data[32]
  PIN cm_res_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 517.71 2678.4 518.01 ;
    END
  END cm_res_data[33]
  PIN cm_res_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 524.85 2678.4 525.15 ;
    END
  END cm_res_data[34]
  PIN cm_res_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 531.99 2678.4 532.29 ;
    END
  END cm_res_data[35]
  PIN cm_res_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 539.13 2678.4 539.43 ;
    END
  END cm_res_data[36]
  PIN cm_res_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 546.27 2678.4 546.57 ;
    END
  END cm_res_data[37]
  PIN cm_res_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 553.41 2678.4 553.71 ;
    END
  END cm_res_data[38]
  PIN cm_res_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 560.55 2678.4 560.85 ;
    END
  END cm_res_data[39]
  PIN cm_res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 303.51 2678.4 303.81 ;
    END
  END cm_res_data[3]
  PIN cm_res_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 567.69 2678.4 567.99 ;
    END
  END cm_res_data[40]
  PIN cm_res_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 574.83 2678.4 575.13 ;
    END
  END cm_res_data[41]
  PIN cm_res_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 581.97 2678.4 582.27 ;
    END
  END cm_res_data[42]
  PIN cm_res_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 589.11 2678.4 589.41 ;
    END
  END cm_res_data[43]
  PIN cm_res_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 596.25 2678.4 596.55 ;
    END
  END cm_res_data[44]
  PIN cm_res_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 603.39 2678.4 603.69 ;
    END
  END cm_res_data[45]
  PIN cm_res_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 610.53 2678.4 610.83 ;
    END
  END cm_res_data[46]
  PIN cm_res_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 617.67 2678.4 617.97 ;
    END
  END cm_res_data[47]
  PIN cm_res_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 624.81 2678.4 625.11 ;
    END
  END cm_res_data[48]
  PIN cm_res_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 631.95 2678.4 632.25 ;
    END
  END cm_res_data[49]
  PIN cm_res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 310.65 2678.4 310.95 ;
    END
  END cm_res_data[4]
  PIN cm_res_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 639.09 2678.4 639.39 ;
    END
  END cm_res_data[50]
  PIN cm_res_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 646.23 2678.4 646.53 ;
    END
  END cm_res_data[51]
  PIN cm_res_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 653.37 2678.4 653.67 ;
    END
  END cm_res_data[52]
  PIN cm_res_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 660.51 2678.4 660.81 ;
    END
  END cm_res_data[53]
  PIN cm_res_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 667.65 2678.4 667.95 ;
    END
  END cm_res_data[54]
  PIN cm_res_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 674.79 2678.4 675.09 ;
    END
  END cm_res_data[55]
  PIN cm_res_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 681.93 2678.4 682.23 ;
    END
  END cm_res_data[56]
  PIN cm_res_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 689.07 2678.4 689.37 ;
    END
  END cm_res_data[57]
  PIN cm_res_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 696.21 2678.4 696.51 ;
    END
  END cm_res_data[58]
  PIN cm_res_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 703.35 2678.4 703.65 ;
    END
  END cm_res_data[59]
  PIN cm_res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 317.79 2678.4 318.09 ;
    END
  END cm_res_data[5]
  PIN cm_res_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 710.49 2678.4 710.79 ;
    END
  END cm_res_data[60]
  PIN cm_res_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 717.63 2678.4 717.93 ;
    END
  END cm_res_data[61]
  PIN cm_res_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 724.77 2678.4 725.07 ;
    END
  END cm_res_data[62]
  PIN cm_res_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 731.91 2678.4 732.21 ;
    END
  END cm_res_data[63]
  PIN cm_res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 324.93 2678.4 325.23 ;
    END
  END cm_res_data[6]
  PIN cm_res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 332.07 2678.4 332.37 ;
    END
  END cm_res_data[7]
  PIN cm_res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 339.21 2678.4 339.51 ;
    END
  END cm_res_data[8]
  PIN cm_res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 346.35 2678.4 346.65 ;
    END
  END cm_res_data[9]
  PIN cm_res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 274.95 2678.4 275.25 ;
    END
  END cm_res_ready
  PIN cm_res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2677.4 267.81 2678.4 268.11 ;
    END
  END cm_res_valid
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1781.13 0 1781.43 1 ;
    END
  END haddr[0]
  PIN haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1881.93 0 1882.23 1 ;
    END
  END haddr[10]
  PIN haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1892.01 0 1892.31 1 ;
    END
  END haddr[11]
  PIN haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1791.21 0 1791.51 1 ;
    END
  END haddr[1]
  PIN haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1801.29 0 1801.59 1 ;
    END
  END haddr[2]
  PIN haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1811.37 0 1811.67 1 ;
    END
  END haddr[3]
  PIN haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1821.45 0 1821.75 1 ;
    END
  END haddr[4]
  PIN haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1831.53 0 1831.83 1 ;
    END
  END haddr[5]
  PIN haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1841.61 0 1841.91 1 ;
    END
  END haddr[6]
  PIN haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1851.69 0 1851.99 1 ;
    END
  END haddr[7]
  PIN haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1861.77 0 1862.07 1 ;
    END
  END haddr[8]
  PIN haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1871.85 0 1872.15 1 ;
    END
  END haddr[9]
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1750.89 0 1751.19 1 ;
    END
  END hclk
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2315.37 0 2315.67 1 ;
    END
  END hrdata[0]
  PIN hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2416.17 0 2416.47 1 ;
    END
  END hrdata[10]
  PIN hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2426.25 0 2426.55 1 ;
    END
  END hrdata[11]
  PIN hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2436.33 0 2436.63 1 ;
    END
  END hrdata[12]
  PIN hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2446.41 0 2446.71 1 ;
    END
  END hrdata[13]
  PIN hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2456.49 0 2456.79 1 ;
    END
  END hrdata[14]
  PIN hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2466.57 0 2466.87 1 ;
    END
  END hrdata[15]
  PIN hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2476.65 0 2476.95 1 ;
    END
  END hrdata[16]
  PIN hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2486.73 0 2487.03 1 ;
    END
  END hrdata[17]
  PIN hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2496.81 0 2497.11 1 ;
    END
  END hrdata[18]
  PIN hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2506.89 0 2507.19 1 ;
    END
  END hrdata[19]
  PIN hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2325.45 0 2325.75 1 ;
    END
  END hrdata[1]
  PIN hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2516.97 0 2517.27 1 ;
    END
  END hrdata[20]
  PIN hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2527.05 0 2527.35 1 ;
    END
  END hrdata[21]
  PIN hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2537.13 0 2537.43 1 ;
    END
  END hrdata[22]
  PIN hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2547.21 0 2547.51 1 ;
    END
  END hrdata[23]
  PIN hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2557.29 0 2557.59 1 ;
    END
  END hrdata[24]
  PIN hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2567.37 0 2567.67 1 ;
    END
  END hrdata[25]
  PIN hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2577.45 0 2577.75 1 ;
    END
  END hrdata[26]
  PIN hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2587.53 0 2587.83 1 ;
    END
  END hrdata[27]
  PIN hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2597.61 0 2597.91 1 ;
    END
  END hrdata[28]
  PIN hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2607.69 0 2607.99 1 ;
    END
  END hrdata[29]
  PIN hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2335.53 0 2335.83 1 ;
    END
  END hrdata[2]
  PIN hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2617.77 0 2618.07 1 ;
    END
  END hrdata[30]
  PIN hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2627.85 0 2628.15 1 ;
    END
  END hrdata[31]
  PIN hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2345.61 0 2345.91 1 ;
    END
  END hrdata[3]
  PIN hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2355.69 0 2355.99 1 ;
    END
  END hrdata[4]
  PIN hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2365.77 0 2366.07 1 ;
    END
  END hrdata[5]
  PIN hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2375.85 0 2376.15 1 ;
    END
  END hrdata[6]
  PIN hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2385.93 0 2386.23 1 ;
    END
  END hrdata[7]
  PIN hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2396.01 0 2396.31 1 ;
    END
  END hrdata[8]
  PIN hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2406.09 0 2406.39 1 ;
    END
  END hrdata[9]
  PIN hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1962.57 0 1962.87 1 ;
    END
  END hready
  PIN hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2295.21 0 2295.51 1 ;
    END
  END hreadyout
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1760.97 0 1761.27 1 ;
    END
  END hresetn
  PIN hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2305.29 0 2305.59 1 ;
    END
  END hresp
  PIN hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1771.05 0 1771.35 1 ;
    END
  END hsel
  PIN hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1932.33 0 1932.63 1 ;
    END
  END hsize[0]
  PIN hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1942.41 0 1942.71 1 ;
    END
  END hsize[1]
  PIN hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1952.49 0 1952.79 1 ;
    END
  END hsize[2]
  PIN htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1902.09 0 1902.39 1 ;
    END
  END htrans[0]
  PIN htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1912.17 0 1912.47 1 ;
    END
  END htrans[1]
  PIN hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1972.65 0 1972.95 1 ;
    END
  END hwdata[0]
  PIN hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2073.45 0 2073.75 1 ;
    END
  END hwdata[10]
  PIN hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2083.53 0 2083.83 1 ;
    END
  END hwdata[11]
  PIN hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2093.61 0 2093.91 1 ;
    END
  END hwdata[12]
  PIN hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2103.69 0 2103.99 1 ;
    END
  END hwdata[13]
  PIN hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2113.77 0 2114.07 1 ;
    END
  END hwdata[14]
  PIN hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2123.85 0 2124.15 1 ;
    END
  END hwdata[15]
  PIN hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2133.93 0 2134.23 1 ;
    END
  END hwdata[16]
  PIN hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2144.01 0 2144.31 1 ;
    END
  END hwdata[17]
  PIN hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2154.09 0 2154.39 1 ;
    END
  END hwdata[18]
  PIN hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2164.17 0 2164.47 1 ;
    END
  END hwdata[19]
  PIN hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1982.73 0 1983.03 1 ;
    END
  END hwdata[1]
  PIN hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2174.25 0 2174.55 1 ;
    END
  END hwdata[20]
  PIN hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2184.33 0 2184.63 1 ;
    END
  END hwdata[21]
  PIN hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2194.41 0 2194.71 1 ;
    END
  END hwdata[22]
  PIN hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2204.49 0 2204.79 1 ;
    END
  END hwdata[23]
  PIN hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2214.57 0 2214.87 1 ;
    END
  END hwdata[24]
  PIN hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2224.65 0 2224.95 1 ;
    END
  END hwdata[25]
  PIN hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2234.73 0 2235.03 1 ;
    END
  END hwdata[26]
  PIN hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2244.81 0 2245.11 1 ;
    END
  END hwdata[27]
  PIN hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2254.89 0 2255.19 1 ;
    END
  END hwdata[28]
  PIN hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2264.97 0 2265.27 1 ;
    END
  END hwdata[29]
  PIN hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1992.81 0 1993.11 1 ;
    END
  END hwdata[2]
  PIN hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2275.05 0 2275.35 1 ;
    END
  END hwdata[30]
  PIN hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2285.13 0 2285.43 1 ;
    END
  END hwdata[31]
  PIN hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2002.89 0 2003.19 1 ;
    END
  END hwdata[3]
  PIN hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2012.97 0 2013.27 1 ;
    END
  END hwdata[4]
  PIN hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2023.05 0 2023.35 1 ;
    END
  END hwdata[5]
  PIN hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2033.13 0 2033.43 1 ;
    END
  END hwdata[6]
  PIN hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2043.21 0 2043.51 1 ;
    END
  END hwdata[7]
  PIN hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2053.29 0 2053.59 1 ;
    END
  END hwdata[8]
  PIN hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2063.37 0 2063.67 1 ;
    END
  END hwdata[9]
  PIN hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1922.25 0 1922.55 1 ;
    END
  END hwrite
  PIN rst_acq_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  698.73 0 699.03 1 ;
    END
  END rst_acq_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  713.13 0 713.43 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  741.93 0 742.23 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  756.33 0 756.63 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  770.73 0 771.03 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  785.13 0 785.43 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  799.53 0 799.83 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  813.93 0 814.23 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  828.33 0 828.63 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2637.93 0 2638.23 1 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  842.73 0 843.03 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  857.13 0 857.43 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  871.53 0 871.83 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  885.93 0 886.23 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  900.33 0 900.63 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  914.73 0 915.03 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  929.13 0 929.43 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2648.01 0 2648.31 1 ;
    END
  END scan_out[7]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 208.59 1 208.89 ;
    END
  END smp_data[0]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 246.39 1 246.69 ;
    END
  END smp_data[1]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 284.19 1 284.49 ;
    END
  END smp_data[2]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 321.99 1 322.29 ;
    END
  END smp_data[3]
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 170.79 1 171.09 ;
    END
  END smp_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  727.53 0 727.83 1 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2616.28 10.71 2620.28 1675.17 ;
        RECT  2540.68 10.71 2544.68 1675.17 ;
        RECT  2465.08 10.71 2469.08 1675.17 ;
        RECT  2389.48 10.71 2393.48 1674.76 ;
        RECT  2313.88 10.71 2317.88 1674.76 ;
        RECT  2238.28 10.71 2242.28 1674.76 ;
        RECT  2162.68 10.71 2166.68 1674.76 ;
        RECT  2087.08 10.71 2091.08 1674.76 ;
        RECT  2011.48 10.71 2015.48 1674.76 ;
        RECT  1935.88 10.71 1939.88 1674.76 ;
        RECT  1860.28 10.71 1864.28 1674.76 ;
        RECT  1784.68 10.71 1788.68 1674.76 ;
        RECT  1709.08 11.12 1713.08 1674.76 ;
        RECT  1633.48 11.12 1637.48 1674.76 ;
        RECT  1557.88 11.12 1561.88 1674.76 ;
        RECT  1482.28 11.12 1486.28 1674.76 ;
        RECT  1406.68 11.12 1410.68 1674.76 ;
        RECT  1331.08 11.12 1335.08 1674.76 ;
        RECT  1255.48 11.12 1259.48 1674.76 ;
        RECT  1179.88 11.12 1183.88 1674.76 ;
        RECT  1104.28 11.12 1108.28 1674.76 ;
        RECT  1028.68 11.12 1032.68 1674.76 ;
        RECT  953.08 11.12 957.08 1674.76 ;
        RECT  877.48 10.71 881.48 1674.76 ;
        RECT  801.88 10.71 805.88 1674.76 ;
        RECT  726.28 10.71 730.28 1674.76 ;
        RECT  650.68 11.12 654.68 1674.76 ;
        RECT  575.08 11.12 579.08 1674.76 ;
        RECT  499.48 11.12 503.48 1674.76 ;
        RECT  423.88 11.12 427.88 1674.76 ;
        RECT  348.28 11.12 352.28 1674.76 ;
        RECT  272.68 11.12 276.68 1674.76 ;
        RECT  197.08 10.71 201.08 1675.17 ;
        RECT  121.48 10.71 125.48 1675.17 ;
        RECT  45.88 10.71 49.88 1675.17 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2654.08 11.12 2658.08 1674.76 ;
        RECT  2578.48 11.12 2582.48 1674.76 ;
        RECT  2502.88 11.12 2506.88 1674.76 ;
        RECT  2427.28 11.12 2431.28 1674.76 ;
        RECT  2351.68 11.12 2355.68 1674.76 ;
        RECT  2276.08 11.12 2280.08 1674.76 ;
        RECT  2200.48 11.12 2204.48 1674.76 ;
        RECT  2124.88 11.12 2128.88 1674.76 ;
        RECT  2049.28 11.12 2053.28 1674.76 ;
        RECT  1973.68 11.12 1977.68 1674.76 ;
        RECT  1898.08 11.12 1902.08 1674.76 ;
        RECT  1822.48 11.12 1826.48 1674.76 ;
        RECT  1746.88 11.12 1750.88 1674.76 ;
        RECT  1671.28 11.12 1675.28 1674.76 ;
        RECT  1595.68 11.12 1599.68 1674.76 ;
        RECT  1520.08 11.12 1524.08 1674.76 ;
        RECT  1444.48 11.12 1448.48 1674.76 ;
        RECT  1368.88 11.12 1372.88 1674.76 ;
        RECT  1293.28 11.12 1297.28 1674.76 ;
        RECT  1217.68 11.12 1221.68 1674.76 ;
        RECT  1142.08 11.12 1146.08 1674.76 ;
        RECT  1066.48 11.12 1070.48 1674.76 ;
        RECT  990.88 11.12 994.88 1674.76 ;
        RECT  915.28 11.12 919.28 1674.76 ;
        RECT  839.68 11.12 843.68 1674.76 ;
        RECT  764.08 11.12 768.08 1674.76 ;
        RECT  688.48 11.12 692.48 1674.76 ;
        RECT  612.88 11.12 616.88 1674.76 ;
        RECT  537.28 11.12 541.28 1674.76 ;
        RECT  461.68 11.12 465.68 1674.76 ;
        RECT  386.08 11.12 390.08 1674.76 ;
        RECT  310.48 11.12 314.48 1674.76 ;
        RECT  234.88 11.12 238.88 1674.76 ;
        RECT  159.28 11.12 163.28 1674.76 ;
        RECT  83.68 11.12 87.68 1674.76 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 2678.400 1685.880 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 2678.400 1685.880 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 2678.400 1685.880 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 2678.400 1685.880 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 2678.400 1685.880 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 2678.400 1685.880 ;
  END
END acq
END LIBRARY
