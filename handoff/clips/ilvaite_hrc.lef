# ilvaite_hrc abstract, written by make views (flow/views.tcl) from the routed database
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ilvaite_hrc
  FOREIGN ilvaite_hrc 0 0 ;
  CLASS BLOCK ;
  SIZE 263.52 BY 69.12 ;
  PIN axi_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.176 0.24 40.2 ;
    END
  END axi_araddr[0]
  PIN axi_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.856 0.24 35.88 ;
    END
  END axi_araddr[10]
  PIN axi_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.424 0.24 35.448 ;
    END
  END axi_araddr[11]
  PIN axi_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.744 0.24 39.768 ;
    END
  END axi_araddr[1]
  PIN axi_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.312 0.24 39.336 ;
    END
  END axi_araddr[2]
  PIN axi_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.88 0.24 38.904 ;
    END
  END axi_araddr[3]
  PIN axi_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.448 0.24 38.472 ;
    END
  END axi_araddr[4]
  PIN axi_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.016 0.24 38.04 ;
    END
  END axi_araddr[5]
  PIN axi_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.584 0.24 37.608 ;
    END
  END axi_araddr[6]
  PIN axi_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.152 0.24 37.176 ;
    END
  END axi_araddr[7]
  PIN axi_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.72 0.24 36.744 ;
    END
  END axi_araddr[8]
  PIN axi_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.288 0.24 36.312 ;
    END
  END axi_araddr[9]
  PIN axi_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.264 0.24 33.288 ;
    END
  END axi_arready
  PIN axi_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.832 0.24 32.856 ;
    END
  END axi_arvalid
  PIN axi_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.368 0.24 64.392 ;
    END
  END axi_awaddr[0]
  PIN axi_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.048 0.24 60.072 ;
    END
  END axi_awaddr[10]
  PIN axi_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.616 0.24 59.64 ;
    END
  END axi_awaddr[11]
  PIN axi_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.936 0.24 63.96 ;
    END
  END axi_awaddr[1]
  PIN axi_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.504 0.24 63.528 ;
    END
  END axi_awaddr[2]
  PIN axi_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.072 0.24 63.096 ;
    END
  END axi_awaddr[3]
  PIN axi_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.64 0.24 62.664 ;
    END
  END axi_awaddr[4]
  PIN axi_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.208 0.24 62.232 ;
    END
  END axi_awaddr[5]
  PIN axi_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.776 0.24 61.8 ;
    END
  END axi_awaddr[6]
  PIN axi_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.344 0.24 61.368 ;
    END
  END axi_awaddr[7]
  PIN axi_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.912 0.24 60.936 ;
    END
  END axi_awaddr[8]
  PIN axi_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.48 0.24 60.504 ;
    END
  END axi_awaddr[9]
  PIN axi_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.184 0.24 59.208 ;
    END
  END axi_awready
  PIN axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.752 0.24 58.776 ;
    END
  END axi_awvalid
  PIN axi_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.904 0.24 41.928 ;
    END
  END axi_bready
  PIN axi_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.472 0.24 41.496 ;
    END
  END axi_bresp[0]
  PIN axi_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.04 0.24 41.064 ;
    END
  END axi_bresp[1]
  PIN axi_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.608 0.24 40.632 ;
    END
  END axi_bvalid
  PIN axi_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.4 0.24 32.424 ;
    END
  END axi_rdata[0]
  PIN axi_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.08 0.24 28.104 ;
    END
  END axi_rdata[10]
  PIN axi_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.648 0.24 27.672 ;
    END
  END axi_rdata[11]
  PIN axi_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.216 0.24 27.24 ;
    END
  END axi_rdata[12]
  PIN axi_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.784 0.24 26.808 ;
    END
  END axi_rdata[13]
  PIN axi_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.352 0.24 26.376 ;
    END
  END axi_rdata[14]
  PIN axi_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.92 0.24 25.944 ;
    END
  END axi_rdata[15]
  PIN axi_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.488 0.24 25.512 ;
    END
  END axi_rdata[16]
  PIN axi_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.056 0.24 25.08 ;
    END
  END axi_rdata[17]
  PIN axi_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.624 0.24 24.648 ;
    END
  END axi_rdata[18]
  PIN axi_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.192 0.24 24.216 ;
    END
  END axi_rdata[19]
  PIN axi_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.968 0.24 31.992 ;
    END
  END axi_rdata[1]
  PIN axi_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.76 0.24 23.784 ;
    END
  END axi_rdata[20]
  PIN axi_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.328 0.24 23.352 ;
    END
  END axi_rdata[21]
  PIN axi_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.896 0.24 22.92 ;
    END
  END axi_rdata[22]
  PIN axi_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.464 0.24 22.488 ;
    END
  END axi_rdata[23]
  PIN axi_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.032 0.24 22.056 ;
    END
  END axi_rdata[24]
  PIN axi_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.6 0.24 21.624 ;
    END
  END axi_rdata[25]
  PIN axi_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.168 0.24 21.192 ;
    END
  END axi_rdata[26]
  PIN axi_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.736 0.24 20.76 ;
    END
  END axi_rdata[27]
  PIN axi_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.304 0.24 20.328 ;
    END
  END axi_rdata[28]
  PIN axi_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.872 0.24 19.896 ;
    END
  END axi_rdata[29]
  PIN axi_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.536 0.24 31.56 ;
    END
  END axi_rdata[2]
  PIN axi_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.44 0.24 19.464 ;
    END
  END axi_rdata[30]
  PIN axi_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.008 0.24 19.032 ;
    END
  END axi_rdata[31]
  PIN axi_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.104 0.24 31.128 ;
    END
  END axi_rdata[3]
  PIN axi_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.672 0.24 30.696 ;
    END
  END axi_rdata[4]
  PIN axi_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.24 0.24 30.264 ;
    END
  END axi_rdata[5]
  PIN axi_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.808 0.24 29.832 ;
    END
  END axi_rdata[6]
  PIN axi_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.376 0.24 29.4 ;
    END
  END axi_rdata[7]
  PIN axi_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.944 0.24 28.968 ;
    END
  END axi_rdata[8]
  PIN axi_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.512 0.24 28.536 ;
    END
  END axi_rdata[9]
  PIN axi_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.576 0.24 18.6 ;
    END
  END axi_rready
  PIN axi_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.144 0.24 18.168 ;
    END
  END axi_rresp[0]
  PIN axi_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.712 0.24 17.736 ;
    END
  END axi_rresp[1]
  PIN axi_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.28 0.24 17.304 ;
    END
  END axi_rvalid
  PIN axi_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.32 0.24 58.344 ;
    END
  END axi_wdata[0]
  PIN axi_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54 0.24 54.024 ;
    END
  END axi_wdata[10]
  PIN axi_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.568 0.24 53.592 ;
    END
  END axi_wdata[11]
  PIN axi_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.136 0.24 53.16 ;
    END
  END axi_wdata[12]
  PIN axi_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.704 0.24 52.728 ;
    END
  END axi_wdata[13]
  PIN axi_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.272 0.24 52.296 ;
    END
  END axi_wdata[14]
  PIN axi_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.84 0.24 51.864 ;
    END
  END axi_wdata[15]
  PIN axi_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.408 0.24 51.432 ;
    END
  END axi_wdata[16]
  PIN axi_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.976 0.24 51 ;
    END
  END axi_wdata[17]
  PIN axi_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.544 0.24 50.568 ;
    END
  END axi_wdata[18]
  PIN axi_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.112 0.24 50.136 ;
    END
  END axi_wdata[19]
  PIN axi_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.888 0.24 57.912 ;
    END
  END axi_wdata[1]
  PIN axi_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.68 0.24 49.704 ;
    END
  END axi_wdata[20]
  PIN axi_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.248 0.24 49.272 ;
    END
  END axi_wdata[21]
  PIN axi_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.816 0.24 48.84 ;
    END
  END axi_wdata[22]
  PIN axi_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.384 0.24 48.408 ;
    END
  END axi_wdata[23]
  PIN axi_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.952 0.24 47.976 ;
    END
  END axi_wdata[24]
  PIN axi_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.52 0.24 47.544 ;
    END
  END axi_wdata[25]
  PIN axi_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.088 0.24 47.112 ;
    END
  END axi_wdata[26]
  PIN axi_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.656 0.24 46.68 ;
    END
  END axi_wdata[27]
  PIN axi_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.224 0.24 46.248 ;
    END
  END axi_wdata[28]
  PIN axi_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.792 0.24 45.816 ;
    END
  END axi_wdata[29]
  PIN axi_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.456 0.24 57.48 ;
    END
  END axi_wdata[2]
  PIN axi_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.36 0.24 45.384 ;
    END
  END axi_wdata[30]
  PIN axi_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.928 0.24 44.952 ;
    END
  END axi_wdata[31]
  PIN axi_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.024 0.24 57.048 ;
    END
  END axi_wdata[3]
  PIN axi_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.592 0.24 56.616 ;
    END
  END axi_wdata[4]
  PIN axi_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.16 0.24 56.184 ;
    END
  END axi_wdata[5]
  PIN axi_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.728 0.24 55.752 ;
    END
  END axi_wdata[6]
  PIN axi_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.296 0.24 55.32 ;
    END
  END axi_wdata[7]
  PIN axi_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.864 0.24 54.888 ;
    END
  END axi_wdata[8]
  PIN axi_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.432 0.24 54.456 ;
    END
  END axi_wdata[9]
  PIN axi_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.496 0.24 44.52 ;
    END
  END axi_wready
  PIN axi_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.064 0.24 44.088 ;
    END
  END axi_wstrb[0]
  PIN axi_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.632 0.24 43.656 ;
    END
  END axi_wstrb[1]
  PIN axi_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.2 0.24 43.224 ;
    END
  END axi_wstrb[2]
  PIN axi_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.768 0.24 42.792 ;
    END
  END axi_wstrb[3]
  PIN axi_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.336 0.24 42.36 ;
    END
  END axi_wvalid
  PIN clk_cfg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.128 0.24 34.152 ;
    END
  END clk_cfg
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.696 0.24 33.72 ;
    END
  END clk_core
  PIN clk_obs
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.56 0.24 34.584 ;
    END
  END clk_obs
  PIN dac_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 44.064 263.52 44.088 ;
    END
  END dac_i[0]
  PIN dac_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 35.424 263.52 35.448 ;
    END
  END dac_i[10]
  PIN dac_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 34.56 263.52 34.584 ;
    END
  END dac_i[11]
  PIN dac_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 43.2 263.52 43.224 ;
    END
  END dac_i[1]
  PIN dac_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 42.336 263.52 42.36 ;
    END
  END dac_i[2]
  PIN dac_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 41.472 263.52 41.496 ;
    END
  END dac_i[3]
  PIN dac_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 40.608 263.52 40.632 ;
    END
  END dac_i[4]
  PIN dac_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 39.744 263.52 39.768 ;
    END
  END dac_i[5]
  PIN dac_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 38.88 263.52 38.904 ;
    END
  END dac_i[6]
  PIN dac_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 38.016 263.52 38.04 ;
    END
  END dac_i[7]
  PIN dac_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 37.152 263.52 37.176 ;
    END
  END dac_i[8]
  PIN dac_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 36.288 263.52 36.312 ;
    END
  END dac_i[9]
  PIN dac_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 33.696 263.52 33.72 ;
    END
  END dac_q[0]
  PIN dac_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 25.056 263.52 25.08 ;
    END
  END dac_q[10]
  PIN dac_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 24.192 263.52 24.216 ;
    END
  END dac_q[11]
  PIN dac_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 32.832 263.52 32.856 ;
    END
  END dac_q[1]
  PIN dac_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 31.968 263.52 31.992 ;
    END
  END dac_q[2]
  PIN dac_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 31.104 263.52 31.128 ;
    END
  END dac_q[3]
  PIN dac_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 30.24 263.52 30.264 ;
    END
  END dac_q[4]
  PIN dac_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 29.376 263.52 29.4 ;
    END
  END dac_q[5]
  PIN dac_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 28.512 263.52 28.536 ;
    END
  END dac_q[6]
  PIN dac_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 27.648 263.52 27.672 ;
    END
  END dac_q[7]
  PIN dac_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 26.784 263.52 26.808 ;
    END
  END dac_q[8]
  PIN dac_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 25.92 263.52 25.944 ;
    END
  END dac_q[9]
  PIN dac_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  263.28 44.928 263.52 44.952 ;
    END
  END dac_valid
  PIN obs_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.72 0 90.744 0.24 ;
    END
  END obs_frame
  PIN obs_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.912 0 90.936 0.24 ;
    END
  END obs_i[0]
  PIN obs_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.832 0 92.856 0.24 ;
    END
  END obs_i[10]
  PIN obs_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.024 0 93.048 0.24 ;
    END
  END obs_i[11]
  PIN obs_i[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.216 0 93.24 0.24 ;
    END
  END obs_i[12]
  PIN obs_i[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.408 0 93.432 0.24 ;
    END
  END obs_i[13]
  PIN obs_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.104 0 91.128 0.24 ;
    END
  END obs_i[1]
  PIN obs_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.296 0 91.32 0.24 ;
    END
  END obs_i[2]
  PIN obs_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.488 0 91.512 0.24 ;
    END
  END obs_i[3]
  PIN obs_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.68 0 91.704 0.24 ;
    END
  END obs_i[4]
  PIN obs_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.872 0 91.896 0.24 ;
    END
  END obs_i[5]
  PIN obs_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.064 0 92.088 0.24 ;
    END
  END obs_i[6]
  PIN obs_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.256 0 92.28 0.24 ;
    END
  END obs_i[7]
  PIN obs_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.448 0 92.472 0.24 ;
    END
  END obs_i[8]
  PIN obs_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.64 0 92.664 0.24 ;
    END
  END obs_i[9]
  PIN obs_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.6 0 93.624 0.24 ;
    END
  END obs_q[0]
  PIN obs_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.52 0 95.544 0.24 ;
    END
  END obs_q[10]
  PIN obs_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.712 0 95.736 0.24 ;
    END
  END obs_q[11]
  PIN obs_q[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.904 0 95.928 0.24 ;
    END
  END obs_q[12]
  PIN obs_q[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.096 0 96.12 0.24 ;
    END
  END obs_q[13]
  PIN obs_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.792 0 93.816 0.24 ;
    END
  END obs_q[1]
  PIN obs_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.984 0 94.008 0.24 ;
    END
  END obs_q[2]
  PIN obs_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.176 0 94.2 0.24 ;
    END
  END obs_q[3]
  PIN obs_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.368 0 94.392 0.24 ;
    END
  END obs_q[4]
  PIN obs_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.56 0 94.584 0.24 ;
    END
  END obs_q[5]
  PIN obs_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.752 0 94.776 0.24 ;
    END
  END obs_q[6]
  PIN obs_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.944 0 94.968 0.24 ;
    END
  END obs_q[7]
  PIN obs_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.136 0 95.16 0.24 ;
    END
  END obs_q[8]
  PIN obs_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.328 0 95.352 0.24 ;
    END
  END obs_q[9]
  PIN obs_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.528 0 90.552 0.24 ;
    END
  END obs_valid
  PIN rst_cfg_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.848 0.24 16.872 ;
    END
  END rst_cfg_n
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.416 0.24 16.44 ;
    END
  END rst_core_n
  PIN rst_obs_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.984 0.24 16.008 ;
    END
  END rst_obs_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.992 0.24 35.016 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.12 0.24 15.144 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.688 0.24 14.712 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.368 0.24 10.392 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.936 0.24 9.96 ;
    END
  END scan_in[11]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.256 0.24 14.28 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.824 0.24 13.848 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.392 0.24 13.416 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.96 0.24 12.984 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.528 0.24 12.552 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.096 0.24 12.12 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.664 0.24 11.688 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.232 0.24 11.256 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.8 0.24 10.824 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.552 0.24 15.576 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.504 0.24 9.528 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.184 0.24 5.208 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.752 0.24 4.776 ;
    END
  END scan_out[11]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.072 0.24 9.096 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.64 0.24 8.664 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.208 0.24 8.232 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.776 0.24 7.8 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.344 0.24 7.368 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.912 0.24 6.936 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.48 0.24 6.504 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.048 0.24 6.072 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.616 0.24 5.64 ;
    END
  END scan_out[9]
  PIN tx_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.536 68.88 151.56 69.12 ;
    END
  END tx_i[0]
  PIN tx_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.656 68.88 160.68 69.12 ;
    END
  END tx_i[10]
  PIN tx_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.568 68.88 161.592 69.12 ;
    END
  END tx_i[11]
  PIN tx_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.448 68.88 152.472 69.12 ;
    END
  END tx_i[1]
  PIN tx_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.36 68.88 153.384 69.12 ;
    END
  END tx_i[2]
  PIN tx_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.272 68.88 154.296 69.12 ;
    END
  END tx_i[3]
  PIN tx_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.184 68.88 155.208 69.12 ;
    END
  END tx_i[4]
  PIN tx_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.096 68.88 156.12 69.12 ;
    END
  END tx_i[5]
  PIN tx_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.008 68.88 157.032 69.12 ;
    END
  END tx_i[6]
  PIN tx_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.92 68.88 157.944 69.12 ;
    END
  END tx_i[7]
  PIN tx_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.832 68.88 158.856 69.12 ;
    END
  END tx_i[8]
  PIN tx_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.744 68.88 159.768 69.12 ;
    END
  END tx_i[9]
  PIN tx_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.48 68.88 162.504 69.12 ;
    END
  END tx_q[0]
  PIN tx_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.6 68.88 171.624 69.12 ;
    END
  END tx_q[10]
  PIN tx_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.512 68.88 172.536 69.12 ;
    END
  END tx_q[11]
  PIN tx_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.392 68.88 163.416 69.12 ;
    END
  END tx_q[1]
  PIN tx_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.304 68.88 164.328 69.12 ;
    END
  END tx_q[2]
  PIN tx_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.216 68.88 165.24 69.12 ;
    END
  END tx_q[3]
  PIN tx_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.128 68.88 166.152 69.12 ;
    END
  END tx_q[4]
  PIN tx_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.04 68.88 167.064 69.12 ;
    END
  END tx_q[5]
  PIN tx_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.952 68.88 167.976 69.12 ;
    END
  END tx_q[6]
  PIN tx_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.864 68.88 168.888 69.12 ;
    END
  END tx_q[7]
  PIN tx_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.776 68.88 169.8 69.12 ;
    END
  END tx_q[8]
  PIN tx_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.688 68.88 170.712 69.12 ;
    END
  END tx_q[9]
  PIN tx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.624 68.88 150.648 69.12 ;
    END
  END tx_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  251.288 2.151 251.832 66.969 ;
        RECT  240.488 2.151 241.032 66.969 ;
        RECT  229.688 2.151 230.232 66.969 ;
        RECT  218.888 2.151 219.432 66.969 ;
        RECT  208.088 2.151 208.632 66.969 ;
        RECT  197.288 2.151 197.832 66.969 ;
        RECT  186.488 2.151 187.032 66.969 ;
        RECT  175.688 2.151 176.232 66.969 ;
        RECT  164.888 2.151 165.432 66.969 ;
        RECT  154.088 2.151 154.632 66.969 ;
        RECT  143.288 2.151 143.832 66.969 ;
        RECT  132.488 2.151 133.032 66.969 ;
        RECT  121.688 2.151 122.232 66.969 ;
        RECT  110.888 2.151 111.432 66.969 ;
        RECT  100.088 2.151 100.632 66.969 ;
        RECT  89.288 2.151 89.832 66.969 ;
        RECT  78.488 2.151 79.032 66.969 ;
        RECT  67.688 2.151 68.232 66.969 ;
        RECT  56.888 2.151 57.432 66.969 ;
        RECT  46.088 2.151 46.632 66.969 ;
        RECT  35.288 2.151 35.832 66.969 ;
        RECT  24.488 2.151 25.032 66.969 ;
        RECT  13.688 2.151 14.232 66.969 ;
        RECT  2.888 2.151 3.432 66.969 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  251.928 2.151 252.472 66.969 ;
        RECT  241.128 2.151 241.672 66.969 ;
        RECT  230.328 2.151 230.872 66.969 ;
        RECT  219.528 2.151 220.072 66.969 ;
        RECT  208.728 2.151 209.272 66.969 ;
        RECT  197.928 2.151 198.472 66.969 ;
        RECT  187.128 2.151 187.672 66.969 ;
        RECT  176.328 2.151 176.872 66.969 ;
        RECT  165.528 2.151 166.072 66.969 ;
        RECT  154.728 2.151 155.272 66.969 ;
        RECT  143.928 2.151 144.472 66.969 ;
        RECT  133.128 2.151 133.672 66.969 ;
        RECT  122.328 2.151 122.872 66.969 ;
        RECT  111.528 2.151 112.072 66.969 ;
        RECT  100.728 2.151 101.272 66.969 ;
        RECT  89.928 2.151 90.472 66.969 ;
        RECT  79.128 2.151 79.672 66.969 ;
        RECT  68.328 2.151 68.872 66.969 ;
        RECT  57.528 2.151 58.072 66.969 ;
        RECT  46.728 2.151 47.272 66.969 ;
        RECT  35.928 2.151 36.472 66.969 ;
        RECT  25.128 2.151 25.672 66.969 ;
        RECT  14.328 2.151 14.872 66.969 ;
        RECT  3.528 2.151 4.072 66.969 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 263.52 69.12 ;
    LAYER LVTP ;
     RECT  0 0 263.52 69.12 ;
    LAYER RVTN ;
     RECT  0 0 263.52 69.12 ;
    LAYER RVTP ;
     RECT  0 0 263.52 69.12 ;
    LAYER SLVTN ;
     RECT  0 0 263.52 69.12 ;
    LAYER SLVTP ;
     RECT  0 0 263.52 69.12 ;
    LAYER M1 ;
     RECT  0 0 263.52 69.12 ;
    LAYER M2 ;
     RECT  0 0 263.52 69.12 ;
    LAYER M3 ;
     RECT  0 0 263.52 69.12 ;
    LAYER M4 ;
     RECT  0 0 263.52 69.12 ;
    LAYER M5 ;
     RECT  0 0 263.52 69.12 ;
    LAYER M6 ;
     RECT  0 0 263.52 69.12 ;
    LAYER M7 ;
     RECT  0 0 263.52 69.12 ;
  END
END ilvaite_hrc
END LIBRARY
