VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dru_lane
  FOREIGN dru_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 1228.32 BY 1867.32 ;
  PIN bist_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  700.7 0 700.9 0.8 ;
    END
  END bist_addr[0]
  PIN bist_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  705.5 0 705.7 0.8 ;
    END
  END bist_addr[1]
  PIN bist_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  710.3 0 710.5 0.8 ;
    END
  END bist_addr[2]
  PIN bist_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  715.1 0 715.3 0.8 ;
    END
  END bist_addr[3]
  PIN bist_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  719.9 0 720.1 0.8 ;
    END
  END bist_addr[4]
  PIN bist_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  724.7 0 724.9 0.8 ;
    END
  END bist_addr[5]
  PIN bist_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  729.5 0 729.7 0.8 ;
    END
  END bist_addr[6]
  PIN bist_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  734.3 0 734.5 0.8 ;
    END
  END bist_addr[7]
  PIN bist_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  739.1 0 739.3 0.8 ;
    END
  END bist_addr[8]
  PIN bist_clear
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  748.7 0 748.9 0.8 ;
    END
  END bist_clear
  PIN bist_data
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  743.9 0 744.1 0.8 ;
    END
  END bist_data
  PIN bist_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  676.7 0 676.9 0.8 ;
    END
  END bist_enable
  PIN bist_fail[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  753.5 0 753.7 0.8 ;
    END
  END bist_fail[0]
  PIN bist_fail[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  758.3 0 758.5 0.8 ;
    END
  END bist_fail[1]
  PIN bist_fail[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  763.1 0 763.3 0.8 ;
    END
  END bist_fail[2]
  PIN bist_fail[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  767.9 0 768.1 0.8 ;
    END
  END bist_fail[3]
  PIN bist_fail[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  772.7 0 772.9 0.8 ;
    END
  END bist_fail[4]
  PIN bist_hold
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  681.5 0 681.7 0.8 ;
    END
  END bist_hold
  PIN bist_mem_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  686.3 0 686.5 0.8 ;
    END
  END bist_mem_enable
  PIN bist_read
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  695.9 0 696.1 0.8 ;
    END
  END bist_read
  PIN bist_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  691.1 0 691.3 0.8 ;
    END
  END bist_write
  PIN cfg_band_ref0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  542.3 0 542.5 0.8 ;
    END
  END cfg_band_ref0[0]
  PIN cfg_band_ref0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  547.1 0 547.3 0.8 ;
    END
  END cfg_band_ref0[1]
  PIN cfg_band_ref0[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  551.9 0 552.1 0.8 ;
    END
  END cfg_band_ref0[2]
  PIN cfg_band_ref0[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  556.7 0 556.9 0.8 ;
    END
  END cfg_band_ref0[3]
  PIN cfg_band_ref0[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  561.5 0 561.7 0.8 ;
    END
  END cfg_band_ref0[4]
  PIN cfg_band_ref0[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  566.3 0 566.5 0.8 ;
    END
  END cfg_band_ref0[5]
  PIN cfg_band_ref0[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  571.1 0 571.3 0.8 ;
    END
  END cfg_band_ref0[6]
  PIN cfg_band_ref0[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  575.9 0 576.1 0.8 ;
    END
  END cfg_band_ref0[7]
  PIN cfg_band_ref1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  580.7 0 580.9 0.8 ;
    END
  END cfg_band_ref1[0]
  PIN cfg_band_ref1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  585.5 0 585.7 0.8 ;
    END
  END cfg_band_ref1[1]
  PIN cfg_band_ref1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  590.3 0 590.5 0.8 ;
    END
  END cfg_band_ref1[2]
  PIN cfg_band_ref1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  595.1 0 595.3 0.8 ;
    END
  END cfg_band_ref1[3]
  PIN cfg_band_ref1[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  599.9 0 600.1 0.8 ;
    END
  END cfg_band_ref1[4]
  PIN cfg_band_ref1[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  604.7 0 604.9 0.8 ;
    END
  END cfg_band_ref1[5]
  PIN cfg_band_ref1[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  609.5 0 609.7 0.8 ;
    END
  END cfg_band_ref1[6]
  PIN cfg_band_ref1[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  614.3 0 614.5 0.8 ;
    END
  END cfg_band_ref1[7]
  PIN cfg_band_threshold[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  503.9 0 504.1 0.8 ;
    END
  END cfg_band_threshold[0]
  PIN cfg_band_threshold[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  508.7 0 508.9 0.8 ;
    END
  END cfg_band_threshold[1]
  PIN cfg_band_threshold[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  513.5 0 513.7 0.8 ;
    END
  END cfg_band_threshold[2]
  PIN cfg_band_threshold[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  518.3 0 518.5 0.8 ;
    END
  END cfg_band_threshold[3]
  PIN cfg_band_threshold[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  523.1 0 523.3 0.8 ;
    END
  END cfg_band_threshold[4]
  PIN cfg_band_threshold[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  527.9 0 528.1 0.8 ;
    END
  END cfg_band_threshold[5]
  PIN cfg_band_threshold[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  532.7 0 532.9 0.8 ;
    END
  END cfg_band_threshold[6]
  PIN cfg_band_threshold[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  537.5 0 537.7 0.8 ;
    END
  END cfg_band_threshold[7]
  PIN cfg_class_thresholds[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  619.1 0 619.3 0.8 ;
    END
  END cfg_class_thresholds[0]
  PIN cfg_class_thresholds[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  667.1 0 667.3 0.8 ;
    END
  END cfg_class_thresholds[10]
  PIN cfg_class_thresholds[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  671.9 0 672.1 0.8 ;
    END
  END cfg_class_thresholds[11]
  PIN cfg_class_thresholds[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  623.9 0 624.1 0.8 ;
    END
  END cfg_class_thresholds[1]
  PIN cfg_class_thresholds[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  628.7 0 628.9 0.8 ;
    END
  END cfg_class_thresholds[2]
  PIN cfg_class_thresholds[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  633.5 0 633.7 0.8 ;
    END
  END cfg_class_thresholds[3]
  PIN cfg_class_thresholds[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  638.3 0 638.5 0.8 ;
    END
  END cfg_class_thresholds[4]
  PIN cfg_class_thresholds[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  643.1 0 643.3 0.8 ;
    END
  END cfg_class_thresholds[5]
  PIN cfg_class_thresholds[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  647.9 0 648.1 0.8 ;
    END
  END cfg_class_thresholds[6]
  PIN cfg_class_thresholds[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  652.7 0 652.9 0.8 ;
    END
  END cfg_class_thresholds[7]
  PIN cfg_class_thresholds[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  657.5 0 657.7 0.8 ;
    END
  END cfg_class_thresholds[8]
  PIN cfg_class_thresholds[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  662.3 0 662.5 0.8 ;
    END
  END cfg_class_thresholds[9]
  PIN cfg_first_own[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  436.7 0 436.9 0.8 ;
    END
  END cfg_first_own[0]
  PIN cfg_first_own[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  441.5 0 441.7 0.8 ;
    END
  END cfg_first_own[1]
  PIN cfg_first_own[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  446.3 0 446.5 0.8 ;
    END
  END cfg_first_own[2]
  PIN cfg_first_own[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  451.1 0 451.3 0.8 ;
    END
  END cfg_first_own[3]
  PIN cfg_first_own[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  455.9 0 456.1 0.8 ;
    END
  END cfg_first_own[4]
  PIN cfg_min_weight[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  460.7 0 460.9 0.8 ;
    END
  END cfg_min_weight[0]
  PIN cfg_min_weight[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  465.5 0 465.7 0.8 ;
    END
  END cfg_min_weight[1]
  PIN cfg_min_weight[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  470.3 0 470.5 0.8 ;
    END
  END cfg_min_weight[2]
  PIN cfg_min_weight[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  475.1 0 475.3 0.8 ;
    END
  END cfg_min_weight[3]
  PIN cfg_min_weight[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  479.9 0 480.1 0.8 ;
    END
  END cfg_min_weight[4]
  PIN cfg_min_weight[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  484.7 0 484.9 0.8 ;
    END
  END cfg_min_weight[5]
  PIN cfg_min_weight[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  489.5 0 489.7 0.8 ;
    END
  END cfg_min_weight[6]
  PIN cfg_min_weight[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  494.3 0 494.5 0.8 ;
    END
  END cfg_min_weight[7]
  PIN cfg_min_weight[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  499.1 0 499.3 0.8 ;
    END
  END cfg_min_weight[8]
  PIN cfg_stripe_width[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  393.5 0 393.7 0.8 ;
    END
  END cfg_stripe_width[0]
  PIN cfg_stripe_width[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  398.3 0 398.5 0.8 ;
    END
  END cfg_stripe_width[1]
  PIN cfg_stripe_width[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  403.1 0 403.3 0.8 ;
    END
  END cfg_stripe_width[2]
  PIN cfg_stripe_width[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  407.9 0 408.1 0.8 ;
    END
  END cfg_stripe_width[3]
  PIN cfg_stripe_width[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  412.7 0 412.9 0.8 ;
    END
  END cfg_stripe_width[4]
  PIN cfg_stripe_width[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  417.5 0 417.7 0.8 ;
    END
  END cfg_stripe_width[5]
  PIN cfg_stripe_width[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  422.3 0 422.5 0.8 ;
    END
  END cfg_stripe_width[6]
  PIN cfg_stripe_width[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  427.1 0 427.3 0.8 ;
    END
  END cfg_stripe_width[7]
  PIN cfg_stripe_width[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  431.9 0 432.1 0.8 ;
    END
  END cfg_stripe_width[8]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 1.4508 ;
    PORT
      LAYER Metal2 ;
        RECT  825.5 0 825.7 0.8 ;
    END
  END clk
  PIN pix_confidence[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  67.1 0 67.3 0.8 ;
    END
  END pix_confidence[0]
  PIN pix_confidence[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  71.9 0 72.1 0.8 ;
    END
  END pix_confidence[1]
  PIN pix_confidence[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  76.7 0 76.9 0.8 ;
    END
  END pix_confidence[2]
  PIN pix_confidence[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  81.5 0 81.7 0.8 ;
    END
  END pix_confidence[3]
  PIN pix_disparity[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  23.9 0 24.1 0.8 ;
    END
  END pix_disparity[0]
  PIN pix_disparity[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  28.7 0 28.9 0.8 ;
    END
  END pix_disparity[1]
  PIN pix_disparity[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  33.5 0 33.7 0.8 ;
    END
  END pix_disparity[2]
  PIN pix_disparity[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  38.3 0 38.5 0.8 ;
    END
  END pix_disparity[3]
  PIN pix_disparity[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  43.1 0 43.3 0.8 ;
    END
  END pix_disparity[4]
  PIN pix_disparity[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  47.9 0 48.1 0.8 ;
    END
  END pix_disparity[5]
  PIN pix_disparity[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  52.7 0 52.9 0.8 ;
    END
  END pix_disparity[6]
  PIN pix_disparity[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  57.5 0 57.7 0.8 ;
    END
  END pix_disparity[7]
  PIN pix_disparity[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  62.3 0 62.5 0.8 ;
    END
  END pix_disparity[8]
  PIN pix_frame_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  129.5 0 129.7 0.8 ;
    END
  END pix_frame_start
  PIN pix_guide[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  86.3 0 86.5 0.8 ;
    END
  END pix_guide[0]
  PIN pix_guide[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  91.1 0 91.3 0.8 ;
    END
  END pix_guide[1]
  PIN pix_guide[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  95.9 0 96.1 0.8 ;
    END
  END pix_guide[2]
  PIN pix_guide[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  100.7 0 100.9 0.8 ;
    END
  END pix_guide[3]
  PIN pix_guide[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  105.5 0 105.7 0.8 ;
    END
  END pix_guide[4]
  PIN pix_guide[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  110.3 0 110.5 0.8 ;
    END
  END pix_guide[5]
  PIN pix_guide[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  115.1 0 115.3 0.8 ;
    END
  END pix_guide[6]
  PIN pix_guide[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  119.9 0 120.1 0.8 ;
    END
  END pix_guide[7]
  PIN pix_line_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  124.7 0 124.9 0.8 ;
    END
  END pix_line_start
  PIN pix_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  19.1 0 19.3 0.8 ;
    END
  END pix_valid
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal2 ;
        RECT  1137.5 0 1137.7 0.8 ;
    END
  END res_data[0]
  PIN res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal2 ;
        RECT  1185.5 0 1185.7 0.8 ;
    END
  END res_data[10]
  PIN res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1190.3 0 1190.5 0.8 ;
    END
  END res_data[11]
  PIN res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal2 ;
        RECT  1195.1 0 1195.3 0.8 ;
    END
  END res_data[12]
  PIN res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal2 ;
        RECT  1199.9 0 1200.1 0.8 ;
    END
  END res_data[13]
  PIN res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal2 ;
        RECT  1204.7 0 1204.9 0.8 ;
    END
  END res_data[14]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal2 ;
        RECT  1142.3 0 1142.5 0.8 ;
    END
  END res_data[1]
  PIN res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal2 ;
        RECT  1147.1 0 1147.3 0.8 ;
    END
  END res_data[2]
  PIN res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal2 ;
        RECT  1151.9 0 1152.1 0.8 ;
    END
  END res_data[3]
  PIN res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal2 ;
        RECT  1156.7 0 1156.9 0.8 ;
    END
  END res_data[4]
  PIN res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal2 ;
        RECT  1161.5 0 1161.7 0.8 ;
    END
  END res_data[5]
  PIN res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal2 ;
        RECT  1166.3 0 1166.5 0.8 ;
    END
  END res_data[6]
  PIN res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal2 ;
        RECT  1171.1 0 1171.3 0.8 ;
    END
  END res_data[7]
  PIN res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal2 ;
        RECT  1175.9 0 1176.1 0.8 ;
    END
  END res_data[8]
  PIN res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal2 ;
        RECT  1180.7 0 1180.9 0.8 ;
    END
  END res_data[9]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 ;
    PORT
      LAYER Metal2 ;
        RECT  1132.7 0 1132.9 0.8 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  830.3 0 830.5 0.8 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 1.4508 ;
    PORT
      LAYER Metal2 ;
        RECT  815.9 0 816.1 0.8 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  777.5 0 777.7 0.8 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  782.3 0 782.5 0.8 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.3146 ;
    PORT
      LAYER Metal2 ;
        RECT  787.1 0 787.3 0.8 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  791.9 0 792.1 0.8 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  796.7 0 796.9 0.8 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  801.5 0 801.7 0.8 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  806.3 0 806.5 0.8 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  811.1 0 811.3 0.8 ;
    END
  END scan_out[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.4069 ;
    PORT
      LAYER Metal2 ;
        RECT  820.7 0 820.9 0.8 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1220.88 1865.68 1224.88 1867.32 ;
        RECT  1220.88 0 1224.88 1.64 ;
        RECT  1220.88 0 1224.88 1867.32 ;
        RECT  1180.88 1865.68 1184.88 1867.32 ;
        RECT  1180.88 0 1184.88 1.64 ;
        RECT  1180.88 0 1184.88 1867.32 ;
        RECT  1140.88 1865.68 1144.88 1867.32 ;
        RECT  1140.88 0 1144.88 1.64 ;
        RECT  1140.88 0 1144.88 1867.32 ;
        RECT  1100.88 1865.68 1104.88 1867.32 ;
        RECT  1100.88 0 1104.88 1.64 ;
        RECT  1100.88 0 1104.88 1867.32 ;
        RECT  1060.88 1865.68 1064.88 1867.32 ;
        RECT  1060.88 0 1064.88 1.64 ;
        RECT  1060.88 0 1064.88 1867.32 ;
        RECT  1020.88 1865.68 1024.88 1867.32 ;
        RECT  1020.88 0 1024.88 1.64 ;
        RECT  1020.88 0 1024.88 1867.32 ;
        RECT  980.88 1865.68 984.88 1867.32 ;
        RECT  980.88 0 984.88 1.64 ;
        RECT  980.88 0 984.88 1867.32 ;
        RECT  940.88 1865.68 944.88 1867.32 ;
        RECT  940.88 0 944.88 1.64 ;
        RECT  940.88 0 944.88 1867.32 ;
        RECT  900.88 1865.68 904.88 1867.32 ;
        RECT  900.88 0 904.88 1.64 ;
        RECT  900.88 0 904.88 1867.32 ;
        RECT  860.88 1865.68 864.88 1867.32 ;
        RECT  860.88 0 864.88 1.64 ;
        RECT  860.88 0 864.88 1867.32 ;
        RECT  820.88 1865.68 824.88 1867.32 ;
        RECT  820.88 0 824.88 1.64 ;
        RECT  820.88 0 824.88 1867.32 ;
        RECT  780.88 1865.68 784.88 1867.32 ;
        RECT  780.88 0 784.88 1.64 ;
        RECT  780.88 0 784.88 1867.32 ;
        RECT  740.88 1865.68 744.88 1867.32 ;
        RECT  740.88 0 744.88 1.64 ;
        RECT  740.88 0 744.88 1867.32 ;
        RECT  700.88 1865.68 704.88 1867.32 ;
        RECT  700.88 0 704.88 1.64 ;
        RECT  700.88 0 704.88 1867.32 ;
        RECT  660.88 1865.68 664.88 1867.32 ;
        RECT  660.88 0 664.88 1.64 ;
        RECT  660.88 0 664.88 1867.32 ;
        RECT  620.88 1865.68 624.88 1867.32 ;
        RECT  620.88 0 624.88 1.64 ;
        RECT  620.88 0 624.88 1867.32 ;
        RECT  580.88 1865.68 584.88 1867.32 ;
        RECT  580.88 0 584.88 1.64 ;
        RECT  580.88 0 584.88 1867.32 ;
        RECT  540.88 1865.68 544.88 1867.32 ;
        RECT  540.88 0 544.88 1.64 ;
        RECT  540.88 0 544.88 1867.32 ;
        RECT  500.88 1865.68 504.88 1867.32 ;
        RECT  500.88 0 504.88 1.64 ;
        RECT  500.88 0 504.88 1867.32 ;
        RECT  460.88 1865.68 464.88 1867.32 ;
        RECT  460.88 0 464.88 1.64 ;
        RECT  460.88 0 464.88 1867.32 ;
        RECT  420.88 1865.68 424.88 1867.32 ;
        RECT  420.88 0 424.88 1.64 ;
        RECT  420.88 0 424.88 1867.32 ;
        RECT  380.88 1865.68 384.88 1867.32 ;
        RECT  380.88 0 384.88 1.64 ;
        RECT  380.88 0 384.88 1867.32 ;
        RECT  340.88 1865.68 344.88 1867.32 ;
        RECT  340.88 0 344.88 1.64 ;
        RECT  340.88 0 344.88 1867.32 ;
        RECT  300.88 1865.68 304.88 1867.32 ;
        RECT  300.88 0 304.88 1.64 ;
        RECT  300.88 0 304.88 1867.32 ;
        RECT  260.88 1865.68 264.88 1867.32 ;
        RECT  260.88 0 264.88 1.64 ;
        RECT  260.88 0 264.88 1867.32 ;
        RECT  220.88 1865.68 224.88 1867.32 ;
        RECT  220.88 0 224.88 1.64 ;
        RECT  220.88 0 224.88 1867.32 ;
        RECT  180.88 1865.68 184.88 1867.32 ;
        RECT  180.88 0 184.88 1.64 ;
        RECT  180.88 0 184.88 1867.32 ;
        RECT  140.88 1865.68 144.88 1867.32 ;
        RECT  140.88 0 144.88 1.64 ;
        RECT  140.88 0 144.88 1867.32 ;
        RECT  100.88 1865.68 104.88 1867.32 ;
        RECT  100.88 0 104.88 1.64 ;
        RECT  100.88 0 104.88 1867.32 ;
        RECT  60.88 1865.68 64.88 1867.32 ;
        RECT  60.88 0 64.88 1.64 ;
        RECT  60.88 0 64.88 1867.32 ;
        RECT  20.88 1865.68 24.88 1867.32 ;
        RECT  20.88 0 24.88 1.64 ;
        RECT  20.88 0 24.88 1867.32 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1200.88 1865.68 1204.88 1867.32 ;
        RECT  1200.88 0 1204.88 1.64 ;
        RECT  1200.88 0 1204.88 1867.32 ;
        RECT  1160.88 1865.68 1164.88 1867.32 ;
        RECT  1160.88 0 1164.88 1.64 ;
        RECT  1160.88 0 1164.88 1867.32 ;
        RECT  1120.88 1865.68 1124.88 1867.32 ;
        RECT  1120.88 0 1124.88 1.64 ;
        RECT  1120.88 0 1124.88 1867.32 ;
        RECT  1080.88 1865.68 1084.88 1867.32 ;
        RECT  1080.88 0 1084.88 1.64 ;
        RECT  1080.88 0 1084.88 1867.32 ;
        RECT  1040.88 1865.68 1044.88 1867.32 ;
        RECT  1040.88 0 1044.88 1.64 ;
        RECT  1040.88 0 1044.88 1867.32 ;
        RECT  1000.88 1865.68 1004.88 1867.32 ;
        RECT  1000.88 0 1004.88 1.64 ;
        RECT  1000.88 0 1004.88 1867.32 ;
        RECT  960.88 1865.68 964.88 1867.32 ;
        RECT  960.88 0 964.88 1.64 ;
        RECT  960.88 0 964.88 1867.32 ;
        RECT  920.88 1865.68 924.88 1867.32 ;
        RECT  920.88 0 924.88 1.64 ;
        RECT  920.88 0 924.88 1867.32 ;
        RECT  880.88 1865.68 884.88 1867.32 ;
        RECT  880.88 0 884.88 1.64 ;
        RECT  880.88 0 884.88 1867.32 ;
        RECT  840.88 1865.68 844.88 1867.32 ;
        RECT  840.88 0 844.88 1.64 ;
        RECT  840.88 0 844.88 1867.32 ;
        RECT  800.88 1865.68 804.88 1867.32 ;
        RECT  800.88 0 804.88 1.64 ;
        RECT  800.88 0 804.88 1867.32 ;
        RECT  760.88 1865.68 764.88 1867.32 ;
        RECT  760.88 0 764.88 1.64 ;
        RECT  760.88 0 764.88 1867.32 ;
        RECT  720.88 1865.68 724.88 1867.32 ;
        RECT  720.88 0 724.88 1.64 ;
        RECT  720.88 0 724.88 1867.32 ;
        RECT  680.88 1865.68 684.88 1867.32 ;
        RECT  680.88 0 684.88 1.64 ;
        RECT  680.88 0 684.88 1867.32 ;
        RECT  640.88 1865.68 644.88 1867.32 ;
        RECT  640.88 0 644.88 1.64 ;
        RECT  640.88 0 644.88 1867.32 ;
        RECT  600.88 1865.68 604.88 1867.32 ;
        RECT  600.88 0 604.88 1.64 ;
        RECT  600.88 0 604.88 1867.32 ;
        RECT  560.88 1865.68 564.88 1867.32 ;
        RECT  560.88 0 564.88 1.64 ;
        RECT  560.88 0 564.88 1867.32 ;
        RECT  520.88 1865.68 524.88 1867.32 ;
        RECT  520.88 0 524.88 1.64 ;
        RECT  520.88 0 524.88 1867.32 ;
        RECT  480.88 1865.68 484.88 1867.32 ;
        RECT  480.88 0 484.88 1.64 ;
        RECT  480.88 0 484.88 1867.32 ;
        RECT  440.88 1865.68 444.88 1867.32 ;
        RECT  440.88 0 444.88 1.64 ;
        RECT  440.88 0 444.88 1867.32 ;
        RECT  400.88 1865.68 404.88 1867.32 ;
        RECT  400.88 0 404.88 1.64 ;
        RECT  400.88 0 404.88 1867.32 ;
        RECT  360.88 1865.68 364.88 1867.32 ;
        RECT  360.88 0 364.88 1.64 ;
        RECT  360.88 0 364.88 1867.32 ;
        RECT  320.88 1865.68 324.88 1867.32 ;
        RECT  320.88 0 324.88 1.64 ;
        RECT  320.88 0 324.88 1867.32 ;
        RECT  280.88 1865.68 284.88 1867.32 ;
        RECT  280.88 0 284.88 1.64 ;
        RECT  280.88 0 284.88 1867.32 ;
        RECT  240.88 1865.68 244.88 1867.32 ;
        RECT  240.88 0 244.88 1.64 ;
        RECT  240.88 0 244.88 1867.32 ;
        RECT  200.88 1865.68 204.88 1867.32 ;
        RECT  200.88 0 204.88 1.64 ;
        RECT  200.88 0 204.88 1867.32 ;
        RECT  160.88 1865.68 164.88 1867.32 ;
        RECT  160.88 0 164.88 1.64 ;
        RECT  160.88 0 164.88 1867.32 ;
        RECT  120.88 1865.68 124.88 1867.32 ;
        RECT  120.88 0 124.88 1.64 ;
        RECT  120.88 0 124.88 1867.32 ;
        RECT  80.88 1865.68 84.88 1867.32 ;
        RECT  80.88 0 84.88 1.64 ;
        RECT  80.88 0 84.88 1867.32 ;
        RECT  40.88 1865.68 44.88 1867.32 ;
        RECT  40.88 0 44.88 1.64 ;
        RECT  40.88 0 44.88 1867.32 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0.335 0 1225.44 1867.32 ;
    LAYER Metal2 ;
     RECT  0.335 0 1225.44 1867.32 ;
    LAYER Metal3 ;
     RECT  0.335 0 1225.44 1867.32 ;
    LAYER Metal4 ;
     RECT  0.335 0 1225.44 1867.32 ;
    LAYER Metal5 ;
     RECT  0.335 0 1225.44 1867.32 ;
    LAYER TopMetal1 ;
     RECT  0.335 0 1225.44 1867.32 ;
  END
END dru_lane
END LIBRARY
