# weyburn_rcx.lef  Abstract written by make handoff (flow/weyburn_rcx/abstract.tcl)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO weyburn_rcx
  FOREIGN weyburn_rcx 0 0 ;
  CLASS BLOCK ;
  SIZE 259.2 BY 129.6 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.952 0 5.976 0.084 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.792 0 81.816 0.084 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.696 0 81.72 0.084 ;
    END
  END apb_paddr[11]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.048 0 6.072 0.084 ;
    END
  END apb_paddr[1]
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.608 0 76.632 0.084 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.896 0 76.92 0.084 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.856 0 77.88 0.084 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.928 0 80.952 0.084 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.432 0 78.456 0.084 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.024 0 81.048 0.084 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.6 0 81.624 0.084 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.504 0 81.528 0.084 ;
    END
  END apb_paddr[9]
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.352 0 80.376 0.084 ;
    END
  END apb_penable
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.432 0 90.456 0.084 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.944 0 82.968 0.084 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.04 0 83.064 0.084 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.336 0 90.36 0.084 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.344 0 85.368 0.084 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.144 0 90.168 0.084 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.992 0 89.016 0.084 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.896 0 88.92 0.084 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.088 0 89.112 0.084 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.032 0 88.056 0.084 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.48 0 84.504 0.084 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.52 0 83.544 0.084 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.544 0 80.568 0.084 ;
    END
  END apb_prdata[20]
  PIN apb_prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.64 0 80.664 0.084 ;
    END
  END apb_prdata[21]
  PIN apb_prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.24 0 90.264 0.084 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.12 0 81.144 0.084 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.496 0 98.52 0.084 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.48 0 96.504 0.084 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.824 0 97.848 0.084 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.208 0 98.232 0.084 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.576 0 96.6 0.084 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.768 0 96.792 0.084 ;
    END
  END apb_prdata[29]
  PIN apb_prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.96 0 84.984 0.084 ;
    END
  END apb_prdata[2]
  PIN apb_prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.616 0 95.64 0.084 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.808 0 95.832 0.084 ;
    END
  END apb_prdata[31]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.712 0 83.736 0.084 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.424 0 83.448 0.084 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.304 0 86.328 0.084 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.496 0 86.52 0.084 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.688 0 86.712 0.084 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.728 0 85.752 0.084 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.864 0 84.888 0.084 ;
    END
  END apb_prdata[9]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.16 0 80.184 0.084 ;
    END
  END apb_pready
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.448 0 80.472 0.084 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.832 0 80.856 0.084 ;
    END
  END apb_pslverr
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.68 0 79.704 0.084 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.848 0 82.872 0.084 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.912 0 78.936 0.084 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.72 0 78.744 0.084 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.104 0 79.128 0.084 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.816 0 78.84 0.084 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.624 0 78.648 0.084 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.36 0 99.384 0.084 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.456 0 99.48 0.084 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.936 0 99.96 0.084 ;
    END
  END apb_pwdata[18]
  PIN apb_pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.512 0 100.536 0.084 ;
    END
  END apb_pwdata[19]
  PIN apb_pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.8 0 76.824 0.084 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.184 0 101.208 0.084 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.088 0 101.112 0.084 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.992 0 101.016 0.084 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.896 0 100.92 0.084 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.4 0 98.424 0.084 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.056 0 97.08 0.084 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.424 0 95.448 0.084 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.712 0 95.736 0.084 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.52 0 95.544 0.084 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.656 0 94.68 0.084 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.088 0 77.112 0.084 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.696 0 93.72 0.084 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.464 0 94.488 0.084 ;
    END
  END apb_pwdata[31]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.584 0 79.608 0.084 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.008 0 79.032 0.084 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.528 0 78.552 0.084 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.488 0 79.512 0.084 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.392 0 79.416 0.084 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.952 0 77.976 0.084 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.048 0 78.072 0.084 ;
    END
  END apb_pwdata[9]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.064 0 80.088 0.084 ;
    END
  END apb_pwrite
  PIN clk_dsp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 0 5.016 0.24 ;
    END
  END clk_dsp
  PIN dac0_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 108.288 259.2 108.312 ;
    END
  END dac0_i[0]
  PIN dac0_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 122.592 259.2 122.616 ;
    END
  END dac0_i[10]
  PIN dac0_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 122.496 259.2 122.52 ;
    END
  END dac0_i[11]
  PIN dac0_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 116.736 259.2 116.76 ;
    END
  END dac0_i[12]
  PIN dac0_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 113.472 259.2 113.496 ;
    END
  END dac0_i[13]
  PIN dac0_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 109.44 259.2 109.464 ;
    END
  END dac0_i[1]
  PIN dac0_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 109.152 259.2 109.176 ;
    END
  END dac0_i[2]
  PIN dac0_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 110.976 259.2 111 ;
    END
  END dac0_i[3]
  PIN dac0_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 115.584 259.2 115.608 ;
    END
  END dac0_i[4]
  PIN dac0_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 115.488 259.2 115.512 ;
    END
  END dac0_i[5]
  PIN dac0_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 115.68 259.2 115.704 ;
    END
  END dac0_i[6]
  PIN dac0_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 117.696 259.2 117.72 ;
    END
  END dac0_i[7]
  PIN dac0_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 117.984 259.2 118.008 ;
    END
  END dac0_i[8]
  PIN dac0_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 122.4 259.2 122.424 ;
    END
  END dac0_i[9]
  PIN dac0_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 86.112 259.2 86.136 ;
    END
  END dac0_q[0]
  PIN dac0_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 80.544 259.2 80.568 ;
    END
  END dac0_q[10]
  PIN dac0_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 80.352 259.2 80.376 ;
    END
  END dac0_q[11]
  PIN dac0_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 80.448 259.2 80.472 ;
    END
  END dac0_q[12]
  PIN dac0_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 82.56 259.2 82.584 ;
    END
  END dac0_q[13]
  PIN dac0_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 86.016 259.2 86.04 ;
    END
  END dac0_q[1]
  PIN dac0_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 85.92 259.2 85.944 ;
    END
  END dac0_q[2]
  PIN dac0_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 83.52 259.2 83.544 ;
    END
  END dac0_q[3]
  PIN dac0_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 84.096 259.2 84.12 ;
    END
  END dac0_q[4]
  PIN dac0_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 84.192 259.2 84.216 ;
    END
  END dac0_q[5]
  PIN dac0_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 84.384 259.2 84.408 ;
    END
  END dac0_q[6]
  PIN dac0_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 82.176 259.2 82.2 ;
    END
  END dac0_q[7]
  PIN dac0_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 82.272 259.2 82.296 ;
    END
  END dac0_q[8]
  PIN dac0_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 81.6 259.2 81.624 ;
    END
  END dac0_q[9]
  PIN dac0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 98.304 259.2 98.328 ;
    END
  END dac0_valid
  PIN dac1_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 20.928 259.2 20.952 ;
    END
  END dac1_i[0]
  PIN dac1_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 10.56 259.2 10.584 ;
    END
  END dac1_i[10]
  PIN dac1_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 10.656 259.2 10.68 ;
    END
  END dac1_i[11]
  PIN dac1_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 13.152 259.2 13.176 ;
    END
  END dac1_i[12]
  PIN dac1_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 49.248 259.2 49.272 ;
    END
  END dac1_i[13]
  PIN dac1_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 20.64 259.2 20.664 ;
    END
  END dac1_i[1]
  PIN dac1_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 20.832 259.2 20.856 ;
    END
  END dac1_i[2]
  PIN dac1_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 17.472 259.2 17.496 ;
    END
  END dac1_i[3]
  PIN dac1_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 13.44 259.2 13.464 ;
    END
  END dac1_i[4]
  PIN dac1_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 14.4 259.2 14.424 ;
    END
  END dac1_i[5]
  PIN dac1_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 13.056 259.2 13.08 ;
    END
  END dac1_i[6]
  PIN dac1_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 11.904 259.2 11.928 ;
    END
  END dac1_i[7]
  PIN dac1_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 11.616 259.2 11.64 ;
    END
  END dac1_i[8]
  PIN dac1_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 10.464 259.2 10.488 ;
    END
  END dac1_i[9]
  PIN dac1_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 43.584 259.2 43.608 ;
    END
  END dac1_q[0]
  PIN dac1_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 49.056 259.2 49.08 ;
    END
  END dac1_q[10]
  PIN dac1_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 48.864 259.2 48.888 ;
    END
  END dac1_q[11]
  PIN dac1_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 48.96 259.2 48.984 ;
    END
  END dac1_q[12]
  PIN dac1_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 50.88 259.2 50.904 ;
    END
  END dac1_q[13]
  PIN dac1_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 43.68 259.2 43.704 ;
    END
  END dac1_q[1]
  PIN dac1_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 43.776 259.2 43.8 ;
    END
  END dac1_q[2]
  PIN dac1_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 46.56 259.2 46.584 ;
    END
  END dac1_q[3]
  PIN dac1_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 45.6 259.2 45.624 ;
    END
  END dac1_q[4]
  PIN dac1_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 45.408 259.2 45.432 ;
    END
  END dac1_q[5]
  PIN dac1_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 45.216 259.2 45.24 ;
    END
  END dac1_q[6]
  PIN dac1_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 47.232 259.2 47.256 ;
    END
  END dac1_q[7]
  PIN dac1_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 47.136 259.2 47.16 ;
    END
  END dac1_q[8]
  PIN dac1_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 48 259.2 48.024 ;
    END
  END dac1_q[9]
  PIN dac1_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 58.368 259.2 58.392 ;
    END
  END dac1_valid
  PIN fifo_below_half[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.752 0.084 82.776 ;
    END
  END fifo_below_half[0]
  PIN fifo_below_half[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.848 0.084 82.872 ;
    END
  END fifo_below_half[1]
  PIN fifo_below_half[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.464 0.084 82.488 ;
    END
  END fifo_below_half[2]
  PIN fifo_below_half[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.656 0.084 82.68 ;
    END
  END fifo_below_half[3]
  PIN fifo_below_half[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.312 0.084 81.336 ;
    END
  END fifo_below_half[4]
  PIN fifo_below_half[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.832 0.084 80.856 ;
    END
  END fifo_below_half[5]
  PIN fifo_below_half[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.968 0.084 79.992 ;
    END
  END fifo_below_half[6]
  PIN fifo_below_half[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.024 0.084 81.048 ;
    END
  END fifo_below_half[7]
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.352 0 32.376 0.084 ;
    END
  END pclk
  PIN play_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.128 0 76.152 0.084 ;
    END
  END play_start
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.184 0 77.208 0.084 ;
    END
  END presetn
  PIN rst_dsp_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.472 0 5.496 0.24 ;
    END
  END rst_dsp_n
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.4 0.084 74.424 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.48 0.084 72.504 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.752 0.084 70.776 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.272 0.084 70.296 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.136 0.084 71.16 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.288 0.084 72.312 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.768 0.084 72.792 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.56 0.084 70.584 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.04 0.084 71.064 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.368 0.084 70.392 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.96 0.084 72.984 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.056 0.084 73.08 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.384 0.084 72.408 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.864 0.084 72.888 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.944 0.084 70.968 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.848 0.084 70.872 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.88 0.084 74.904 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.496 0.084 74.52 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.784 0.084 74.808 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.744 0.084 75.768 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.688 0.084 74.712 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.528 0.084 78.552 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.208 0.084 74.232 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.992 0.084 77.016 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.048 0.084 78.072 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.8 0.084 76.824 ;
    END
  END s_axis_tdata[32]
  PIN s_axis_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.896 0.084 76.92 ;
    END
  END s_axis_tdata[33]
  PIN s_axis_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.256 0.084 80.28 ;
    END
  END s_axis_tdata[34]
  PIN s_axis_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.872 0.084 79.896 ;
    END
  END s_axis_tdata[35]
  PIN s_axis_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.912 0.084 78.936 ;
    END
  END s_axis_tdata[36]
  PIN s_axis_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.928 0.084 80.952 ;
    END
  END s_axis_tdata[37]
  PIN s_axis_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.12 0.084 81.144 ;
    END
  END s_axis_tdata[38]
  PIN s_axis_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.064 0.084 80.088 ;
    END
  END s_axis_tdata[39]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.304 0.084 74.328 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.448 0.084 80.472 ;
    END
  END s_axis_tdata[40]
  PIN s_axis_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.16 0.084 80.184 ;
    END
  END s_axis_tdata[41]
  PIN s_axis_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.2 0.084 79.224 ;
    END
  END s_axis_tdata[42]
  PIN s_axis_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.008 0.084 79.032 ;
    END
  END s_axis_tdata[43]
  PIN s_axis_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.816 0.084 78.84 ;
    END
  END s_axis_tdata[44]
  PIN s_axis_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.104 0.084 79.128 ;
    END
  END s_axis_tdata[45]
  PIN s_axis_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.952 0.084 77.976 ;
    END
  END s_axis_tdata[46]
  PIN s_axis_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.376 0.084 77.4 ;
    END
  END s_axis_tdata[47]
  PIN s_axis_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.472 0.084 77.496 ;
    END
  END s_axis_tdata[48]
  PIN s_axis_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.976 0.084 75 ;
    END
  END s_axis_tdata[49]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.656 0.084 70.68 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.648 0.084 75.672 ;
    END
  END s_axis_tdata[50]
  PIN s_axis_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.432 0.084 78.456 ;
    END
  END s_axis_tdata[51]
  PIN s_axis_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.568 0.084 77.592 ;
    END
  END s_axis_tdata[52]
  PIN s_axis_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.72 0.084 78.744 ;
    END
  END s_axis_tdata[53]
  PIN s_axis_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.776 0.084 79.8 ;
    END
  END s_axis_tdata[54]
  PIN s_axis_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.624 0.084 78.648 ;
    END
  END s_axis_tdata[55]
  PIN s_axis_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.392 0.084 79.416 ;
    END
  END s_axis_tdata[56]
  PIN s_axis_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.544 0.084 80.568 ;
    END
  END s_axis_tdata[57]
  PIN s_axis_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.736 0.084 80.76 ;
    END
  END s_axis_tdata[58]
  PIN s_axis_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.64 0.084 80.664 ;
    END
  END s_axis_tdata[59]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.672 0.084 72.696 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.112 0.084 74.136 ;
    END
  END s_axis_tdata[60]
  PIN s_axis_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.216 0.084 81.24 ;
    END
  END s_axis_tdata[61]
  PIN s_axis_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.352 0.084 80.376 ;
    END
  END s_axis_tdata[62]
  PIN s_axis_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.592 0.084 74.616 ;
    END
  END s_axis_tdata[63]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.464 0.084 70.488 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.096 0.084 72.12 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.576 0.084 72.6 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.192 0.084 72.216 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tdest[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.936 0.084 75.96 ;
    END
  END s_axis_tdest[0]
  PIN s_axis_tdest[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.032 0.084 76.056 ;
    END
  END s_axis_tdest[1]
  PIN s_axis_tdest[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.336 0.084 78.36 ;
    END
  END s_axis_tdest[2]
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.168 0.084 75.192 ;
    END
  END s_axis_tready
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.072 0.084 75.096 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.152 0 25.176 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.8 0 100.824 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.704 0 100.728 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.608 0 100.632 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.416 0 100.44 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.32 0 100.344 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.224 0 100.248 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.144 0 6.168 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.24 0 6.264 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.336 0 6.36 0.084 ;
    END
  END scan_in[8]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.128 0 100.152 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.032 0 100.056 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.84 0 99.864 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.744 0 99.768 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.648 0 99.672 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.552 0 99.576 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.264 0 75.288 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.16 0 92.184 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.904 0 59.928 0.084 ;
    END
  END scan_out[8]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.168 0 51.192 0.084 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  254.28 129.56 255.88 129.6 ;
        RECT  254.28 0 255.88 0.04 ;
        RECT  254.28 0 255.88 129.6 ;
        RECT  245.28 129.56 246.88 129.6 ;
        RECT  245.28 0 246.88 0.04 ;
        RECT  245.28 0 246.88 129.6 ;
        RECT  236.28 129.56 237.88 129.6 ;
        RECT  236.28 0 237.88 0.04 ;
        RECT  236.28 0 237.88 129.6 ;
        RECT  227.28 129.56 228.88 129.6 ;
        RECT  227.28 0 228.88 0.04 ;
        RECT  227.28 0 228.88 129.6 ;
        RECT  218.28 129.56 219.88 129.6 ;
        RECT  218.28 0 219.88 0.04 ;
        RECT  218.28 0 219.88 129.6 ;
        RECT  209.28 129.56 210.88 129.6 ;
        RECT  209.28 0 210.88 0.04 ;
        RECT  209.28 0 210.88 129.6 ;
        RECT  200.28 129.56 201.88 129.6 ;
        RECT  200.28 0 201.88 0.04 ;
        RECT  200.28 0 201.88 129.6 ;
        RECT  191.28 129.56 192.88 129.6 ;
        RECT  191.28 0 192.88 0.04 ;
        RECT  191.28 0 192.88 129.6 ;
        RECT  182.28 129.56 183.88 129.6 ;
        RECT  182.28 0 183.88 0.04 ;
        RECT  182.28 0 183.88 129.6 ;
        RECT  173.28 129.56 174.88 129.6 ;
        RECT  173.28 0 174.88 0.04 ;
        RECT  173.28 0 174.88 129.6 ;
        RECT  164.28 129.56 165.88 129.6 ;
        RECT  164.28 0 165.88 0.04 ;
        RECT  164.28 0 165.88 129.6 ;
        RECT  155.28 129.56 156.88 129.6 ;
        RECT  155.28 0 156.88 0.04 ;
        RECT  155.28 0 156.88 129.6 ;
        RECT  146.28 129.56 147.88 129.6 ;
        RECT  146.28 0 147.88 0.04 ;
        RECT  146.28 0 147.88 129.6 ;
        RECT  137.28 129.56 138.88 129.6 ;
        RECT  137.28 0 138.88 0.04 ;
        RECT  137.28 0 138.88 129.6 ;
        RECT  128.28 129.56 129.88 129.6 ;
        RECT  128.28 0 129.88 0.04 ;
        RECT  128.28 0 129.88 129.6 ;
        RECT  119.28 129.56 120.88 129.6 ;
        RECT  119.28 0 120.88 0.04 ;
        RECT  119.28 0 120.88 129.6 ;
        RECT  110.28 129.56 111.88 129.6 ;
        RECT  110.28 0 111.88 0.04 ;
        RECT  110.28 0 111.88 129.6 ;
        RECT  101.28 129.56 102.88 129.6 ;
        RECT  101.28 0 102.88 0.04 ;
        RECT  101.28 0 102.88 129.6 ;
        RECT  92.28 129.56 93.88 129.6 ;
        RECT  92.28 0 93.88 0.04 ;
        RECT  92.28 0 93.88 129.6 ;
        RECT  83.28 129.56 84.88 129.6 ;
        RECT  83.28 0 84.88 0.04 ;
        RECT  83.28 0 84.88 129.6 ;
        RECT  74.28 129.56 75.88 129.6 ;
        RECT  74.28 0 75.88 0.04 ;
        RECT  74.28 0 75.88 129.6 ;
        RECT  65.28 129.56 66.88 129.6 ;
        RECT  65.28 0 66.88 0.04 ;
        RECT  65.28 0 66.88 129.6 ;
        RECT  56.28 129.56 57.88 129.6 ;
        RECT  56.28 0 57.88 0.04 ;
        RECT  56.28 0 57.88 129.6 ;
        RECT  47.28 129.56 48.88 129.6 ;
        RECT  47.28 0 48.88 0.04 ;
        RECT  47.28 0 48.88 129.6 ;
        RECT  38.28 129.56 39.88 129.6 ;
        RECT  38.28 0 39.88 0.04 ;
        RECT  38.28 0 39.88 129.6 ;
        RECT  29.28 129.56 30.88 129.6 ;
        RECT  29.28 0 30.88 0.04 ;
        RECT  29.28 0 30.88 129.6 ;
        RECT  20.28 129.56 21.88 129.6 ;
        RECT  20.28 0 21.88 0.04 ;
        RECT  20.28 0 21.88 129.6 ;
        RECT  11.28 129.56 12.88 129.6 ;
        RECT  11.28 0 12.88 0.04 ;
        RECT  11.28 0 12.88 129.6 ;
        RECT  2.28 129.56 3.88 129.6 ;
        RECT  2.28 0 3.88 0.04 ;
        RECT  2.28 0 3.88 129.6 ;
      LAYER M8 ;
        RECT  259.16 119.28 259.2 120.88 ;
        RECT  0 119.28 0.04 120.88 ;
        RECT  259.16 110.28 259.2 111.88 ;
        RECT  0 110.28 0.04 111.88 ;
        RECT  259.16 101.28 259.2 102.88 ;
        RECT  0 101.28 0.04 102.88 ;
        RECT  259.16 92.28 259.2 93.88 ;
        RECT  0 92.28 0.04 93.88 ;
        RECT  259.16 83.28 259.2 84.88 ;
        RECT  0 83.28 0.04 84.88 ;
        RECT  259.16 74.28 259.2 75.88 ;
        RECT  0 74.28 0.04 75.88 ;
        RECT  259.16 65.28 259.2 66.88 ;
        RECT  0 65.28 0.04 66.88 ;
        RECT  259.16 56.28 259.2 57.88 ;
        RECT  0 56.28 0.04 57.88 ;
        RECT  259.16 47.28 259.2 48.88 ;
        RECT  0 47.28 0.04 48.88 ;
        RECT  259.16 38.28 259.2 39.88 ;
        RECT  0 38.28 0.04 39.88 ;
        RECT  259.16 29.28 259.2 30.88 ;
        RECT  0 29.28 0.04 30.88 ;
        RECT  259.16 20.28 259.2 21.88 ;
        RECT  0 20.28 0.04 21.88 ;
        RECT  259.16 11.28 259.2 12.88 ;
        RECT  0 11.28 0.04 12.88 ;
        RECT  259.16 2.28 259.2 3.88 ;
        RECT  0 2.28 0.04 3.88 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  249.78 129.56 251.38 129.6 ;
        RECT  249.78 0 251.38 0.04 ;
        RECT  249.78 0 251.38 129.6 ;
        RECT  240.78 129.56 242.38 129.6 ;
        RECT  240.78 0 242.38 0.04 ;
        RECT  240.78 0 242.38 129.6 ;
        RECT  231.78 129.56 233.38 129.6 ;
        RECT  231.78 0 233.38 0.04 ;
        RECT  231.78 0 233.38 129.6 ;
        RECT  222.78 129.56 224.38 129.6 ;
        RECT  222.78 0 224.38 0.04 ;
        RECT  222.78 0 224.38 129.6 ;
        RECT  213.78 129.56 215.38 129.6 ;
        RECT  213.78 0 215.38 0.04 ;
        RECT  213.78 0 215.38 129.6 ;
        RECT  204.78 129.56 206.38 129.6 ;
        RECT  204.78 0 206.38 0.04 ;
        RECT  204.78 0 206.38 129.6 ;
        RECT  195.78 129.56 197.38 129.6 ;
        RECT  195.78 0 197.38 0.04 ;
        RECT  195.78 0 197.38 129.6 ;
        RECT  186.78 129.56 188.38 129.6 ;
        RECT  186.78 0 188.38 0.04 ;
        RECT  186.78 0 188.38 129.6 ;
        RECT  177.78 129.56 179.38 129.6 ;
        RECT  177.78 0 179.38 0.04 ;
        RECT  177.78 0 179.38 129.6 ;
        RECT  168.78 129.56 170.38 129.6 ;
        RECT  168.78 0 170.38 0.04 ;
        RECT  168.78 0 170.38 129.6 ;
        RECT  159.78 129.56 161.38 129.6 ;
        RECT  159.78 0 161.38 0.04 ;
        RECT  159.78 0 161.38 129.6 ;
        RECT  150.78 129.56 152.38 129.6 ;
        RECT  150.78 0 152.38 0.04 ;
        RECT  150.78 0 152.38 129.6 ;
        RECT  141.78 129.56 143.38 129.6 ;
        RECT  141.78 0 143.38 0.04 ;
        RECT  141.78 0 143.38 129.6 ;
        RECT  132.78 129.56 134.38 129.6 ;
        RECT  132.78 0 134.38 0.04 ;
        RECT  132.78 0 134.38 129.6 ;
        RECT  123.78 129.56 125.38 129.6 ;
        RECT  123.78 0 125.38 0.04 ;
        RECT  123.78 0 125.38 129.6 ;
        RECT  114.78 129.56 116.38 129.6 ;
        RECT  114.78 0 116.38 0.04 ;
        RECT  114.78 0 116.38 129.6 ;
        RECT  105.78 129.56 107.38 129.6 ;
        RECT  105.78 0 107.38 0.04 ;
        RECT  105.78 0 107.38 129.6 ;
        RECT  96.78 129.56 98.38 129.6 ;
        RECT  96.78 0 98.38 0.04 ;
        RECT  96.78 0 98.38 129.6 ;
        RECT  87.78 129.56 89.38 129.6 ;
        RECT  87.78 0 89.38 0.04 ;
        RECT  87.78 0 89.38 129.6 ;
        RECT  78.78 129.56 80.38 129.6 ;
        RECT  78.78 0 80.38 0.04 ;
        RECT  78.78 0 80.38 129.6 ;
        RECT  69.78 129.56 71.38 129.6 ;
        RECT  69.78 0 71.38 0.04 ;
        RECT  69.78 0 71.38 129.6 ;
        RECT  60.78 129.56 62.38 129.6 ;
        RECT  60.78 0 62.38 0.04 ;
        RECT  60.78 0 62.38 129.6 ;
        RECT  51.78 129.56 53.38 129.6 ;
        RECT  51.78 0 53.38 0.04 ;
        RECT  51.78 0 53.38 129.6 ;
        RECT  42.78 129.56 44.38 129.6 ;
        RECT  42.78 0 44.38 0.04 ;
        RECT  42.78 0 44.38 129.6 ;
        RECT  33.78 129.56 35.38 129.6 ;
        RECT  33.78 0 35.38 0.04 ;
        RECT  33.78 0 35.38 129.6 ;
        RECT  24.78 129.56 26.38 129.6 ;
        RECT  24.78 0 26.38 0.04 ;
        RECT  24.78 0 26.38 129.6 ;
        RECT  15.78 129.56 17.38 129.6 ;
        RECT  15.78 0 17.38 0.04 ;
        RECT  15.78 0 17.38 129.6 ;
        RECT  6.78 129.56 8.38 129.6 ;
        RECT  6.78 0 8.38 0.04 ;
        RECT  6.78 0 8.38 129.6 ;
      LAYER M8 ;
        RECT  259.16 123.78 259.2 125.38 ;
        RECT  0 123.78 0.04 125.38 ;
        RECT  259.16 114.78 259.2 116.38 ;
        RECT  0 114.78 0.04 116.38 ;
        RECT  259.16 105.78 259.2 107.38 ;
        RECT  0 105.78 0.04 107.38 ;
        RECT  259.16 96.78 259.2 98.38 ;
        RECT  0 96.78 0.04 98.38 ;
        RECT  259.16 87.78 259.2 89.38 ;
        RECT  0 87.78 0.04 89.38 ;
        RECT  259.16 78.78 259.2 80.38 ;
        RECT  0 78.78 0.04 80.38 ;
        RECT  259.16 69.78 259.2 71.38 ;
        RECT  0 69.78 0.04 71.38 ;
        RECT  259.16 60.78 259.2 62.38 ;
        RECT  0 60.78 0.04 62.38 ;
        RECT  259.16 51.78 259.2 53.38 ;
        RECT  0 51.78 0.04 53.38 ;
        RECT  259.16 42.78 259.2 44.38 ;
        RECT  0 42.78 0.04 44.38 ;
        RECT  259.16 33.78 259.2 35.38 ;
        RECT  0 33.78 0.04 35.38 ;
        RECT  259.16 24.78 259.2 26.38 ;
        RECT  0 24.78 0.04 26.38 ;
        RECT  259.16 15.78 259.2 17.38 ;
        RECT  0 15.78 0.04 17.38 ;
        RECT  259.16 6.78 259.2 8.38 ;
        RECT  0 6.78 0.04 8.38 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 259.2 129.6 ;
    LAYER LVTP ;
     RECT  0 0 259.2 129.6 ;
    LAYER RVTN ;
     RECT  0 0 259.2 129.6 ;
    LAYER RVTP ;
     RECT  0 0 259.2 129.6 ;
    LAYER SLVTN ;
     RECT  0 0 259.2 129.6 ;
    LAYER SLVTP ;
     RECT  0 0 259.2 129.6 ;
    LAYER M1 ;
     RECT  0 0 259.2 129.6 ;
    LAYER M2 ;
     RECT  0 0 259.2 129.6 ;
    LAYER M3 ;
     RECT  0 0 259.2 129.6 ;
    LAYER M4 ;
     RECT  0 0 259.2 129.6 ;
    LAYER M5 ;
     RECT  0 0 259.2 129.6 ;
    LAYER M6 ;
     RECT  0 0 259.2 129.6 ;
    LAYER M7 ;
     RECT  0 0 259.2 129.6 ;
    LAYER M8 ;
     RECT  0 0 259.2 129.6 ;
    LAYER M9 ;
     RECT  0 0 259.2 129.6 ;
  END
END weyburn_rcx
END LIBRARY
