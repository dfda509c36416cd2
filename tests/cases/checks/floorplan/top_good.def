# written for the floorplan check's test: a top that keeps every rule
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpnc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 161552 25920 ) ;
COMPONENTS 163 ;
    - u_bank0 cpnc_bank + FIXED ( 1296 2160 ) N ;
    - u_deskew.u_sram0.u_macro fakeregfile_128x64 + FIXED ( 2496 16480 ) W ;
    - u_bank1 cpnc_bank + FIXED ( 41616 2160 ) N ;
    - u_deskew.u_sram1.u_macro fakeregfile_128x64 + FIXED ( 42816 16480 ) W ;
    - u_bank2 cpnc_bank + FIXED ( 81936 2160 ) N ;
    - u_deskew.u_sram2.u_macro fakeregfile_128x64 + FIXED ( 83136 16480 ) W ;
    - u_bank3 cpnc_bank + FIXED ( 122256 2160 ) N ;
    - u_deskew.u_sram3.u_macro fakeregfile_128x64 + FIXED ( 123456 16480 ) W ;
    - clkbuf_core BUFx2_ASAP7_75t_R + PLACED ( 38296 5000 ) N ;
    - u_output.valid\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 159316 14620 ) N ;
    - u_output.valid\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 159316 14920 ) N ;
    - u_output.valid\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 159316 15220 ) N ;
    - u_output.valid\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 159316 15520 ) N ;
    - logic_0 BUFx16f_ASAP7_75t_R + PLACED ( 38356 15820 ) N ;
    - logic_1 BUFx16f_ASAP7_75t_R + PLACED ( 78676 15820 ) N ;
    - logic_2 BUFx16f_ASAP7_75t_R + PLACED ( 118996 15820 ) N ;
    - logic_3 BUFx16f_ASAP7_75t_R + PLACED ( 159316 15820 ) N ;
    - logic_4 BUFx16f_ASAP7_75t_R + PLACED ( 38356 16090 ) N ;
    - logic_5 BUFx16f_ASAP7_75t_R + PLACED ( 78676 16090 ) N ;
    - logic_6 BUFx16f_ASAP7_75t_R + PLACED ( 118996 16090 ) N ;
    - logic_7 BUFx16f_ASAP7_75t_R + PLACED ( 159316 16090 ) N ;
    - logic_8 BUFx16f_ASAP7_75t_R + PLACED ( 38356 16360 ) N ;
    - logic_9 BUFx16f_ASAP7_75t_R + PLACED ( 78676 16360 ) N ;
    - logic_10 BUFx16f_ASAP7_75t_R + PLACED ( 118996 16360 ) N ;
    - logic_11 BUFx16f_ASAP7_75t_R + PLACED ( 159316 16360 ) N ;
    - logic_12 BUFx16f_ASAP7_75t_R + PLACED ( 38356 16630 ) N ;
    - logic_13 BUFx16f_ASAP7_75t_R + PLACED ( 78676 16630 ) N ;
    - logic_14 BUFx16f_ASAP7_75t_R + PLACED ( 118996 16630 ) N ;
    - logic_15 BUFx16f_ASAP7_75t_R + PLACED ( 159316 16630 ) N ;
    - logic_16 BUFx16f_ASAP7_75t_R + PLACED ( 38356 16900 ) N ;
    - logic_17 BUFx16f_ASAP7_75t_R + PLACED ( 78676 16900 ) N ;
    - logic_18 BUFx16f_ASAP7_75t_R + PLACED ( 118996 16900 ) N ;
    - logic_19 BUFx16f_ASAP7_75t_R + PLACED ( 159316 16900 ) N ;
    - logic_20 BUFx16f_ASAP7_75t_R + PLACED ( 38356 17170 ) N ;
    - logic_21 BUFx16f_ASAP7_75t_R + PLACED ( 78676 17170 ) N ;
    - logic_22 BUFx16f_ASAP7_75t_R + PLACED ( 118996 17170 ) N ;
    - logic_23 BUFx16f_ASAP7_75t_R + PLACED ( 159316 17170 ) N ;
    - logic_24 BUFx16f_ASAP7_75t_R + PLACED ( 38356 17440 ) N ;
    - logic_25 BUFx16f_ASAP7_75t_R + PLACED ( 78676 17440 ) N ;
    - logic_26 BUFx16f_ASAP7_75t_R + PLACED ( 118996 17440 ) N ;
    - logic_27 BUFx16f_ASAP7_75t_R + PLACED ( 159316 17440 ) N ;
    - logic_28 BUFx16f_ASAP7_75t_R + PLACED ( 38356 17710 ) N ;
    - logic_29 BUFx16f_ASAP7_75t_R + PLACED ( 78676 17710 ) N ;
    - logic_30 BUFx16f_ASAP7_75t_R + PLACED ( 118996 17710 ) N ;
    - logic_31 BUFx16f_ASAP7_75t_R + PLACED ( 159316 17710 ) N ;
    - logic_32 BUFx16f_ASAP7_75t_R + PLACED ( 38356 17980 ) N ;
    - logic_33 BUFx16f_ASAP7_75t_R + PLACED ( 78676 17980 ) N ;
    - logic_34 BUFx16f_ASAP7_75t_R + PLACED ( 118996 17980 ) N ;
    - logic_35 BUFx16f_ASAP7_75t_R + PLACED ( 159316 17980 ) N ;
    - logic_36 BUFx16f_ASAP7_75t_R + PLACED ( 38356 18250 ) N ;
    - logic_37 BUFx16f_ASAP7_75t_R + PLACED ( 78676 18250 ) N ;
    - logic_38 BUFx16f_ASAP7_75t_R + PLACED ( 118996 18250 ) N ;
    - logic_39 BUFx16f_ASAP7_75t_R + PLACED ( 159316 18250 ) N ;
    - logic_40 BUFx16f_ASAP7_75t_R + PLACED ( 38356 18520 ) N ;
    - logic_41 BUFx16f_ASAP7_75t_R + PLACED ( 78676 18520 ) N ;
    - logic_42 BUFx16f_ASAP7_75t_R + PLACED ( 118996 18520 ) N ;
    - logic_43 BUFx16f_ASAP7_75t_R + PLACED ( 159316 18520 ) N ;
    - logic_44 BUFx16f_ASAP7_75t_R + PLACED ( 38356 18790 ) N ;
    - logic_45 BUFx16f_ASAP7_75t_R + PLACED ( 78676 18790 ) N ;
    - logic_46 BUFx16f_ASAP7_75t_R + PLACED ( 118996 18790 ) N ;
    - logic_47 BUFx16f_ASAP7_75t_R + PLACED ( 159316 18790 ) N ;
    - logic_48 BUFx16f_ASAP7_75t_R + PLACED ( 38356 19060 ) N ;
    - logic_49 BUFx16f_ASAP7_75t_R + PLACED ( 78676 19060 ) N ;
    - logic_50 BUFx16f_ASAP7_75t_R + PLACED ( 118996 19060 ) N ;
    - logic_51 BUFx16f_ASAP7_75t_R + PLACED ( 159316 19060 ) N ;
    - logic_52 BUFx16f_ASAP7_75t_R + PLACED ( 38356 19330 ) N ;
    - logic_53 BUFx16f_ASAP7_75t_R + PLACED ( 78676 19330 ) N ;
    - logic_54 BUFx16f_ASAP7_75t_R + PLACED ( 118996 19330 ) N ;
    - logic_55 BUFx16f_ASAP7_75t_R + PLACED ( 159316 19330 ) N ;
    - logic_56 BUFx16f_ASAP7_75t_R + PLACED ( 38356 19600 ) N ;
    - logic_57 BUFx16f_ASAP7_75t_R + PLACED ( 78676 19600 ) N ;
    - logic_58 BUFx16f_ASAP7_75t_R + PLACED ( 118996 19600 ) N ;
    - logic_59 BUFx16f_ASAP7_75t_R + PLACED ( 159316 19600 ) N ;
    - logic_60 BUFx16f_ASAP7_75t_R + PLACED ( 38356 19870 ) N ;
    - logic_61 BUFx16f_ASAP7_75t_R + PLACED ( 78676 19870 ) N ;
    - logic_62 BUFx16f_ASAP7_75t_R + PLACED ( 118996 19870 ) N ;
    - logic_63 BUFx16f_ASAP7_75t_R + PLACED ( 159316 19870 ) N ;
    - logic_64 BUFx16f_ASAP7_75t_R + PLACED ( 38356 20140 ) N ;
    - logic_65 BUFx16f_ASAP7_75t_R + PLACED ( 78676 20140 ) N ;
    - logic_66 BUFx16f_ASAP7_75t_R + PLACED ( 118996 20140 ) N ;
    - logic_67 BUFx16f_ASAP7_75t_R + PLACED ( 159316 20140 ) N ;
    - logic_68 BUFx16f_ASAP7_75t_R + PLACED ( 38356 20410 ) N ;
    - logic_69 BUFx16f_ASAP7_75t_R + PLACED ( 78676 20410 ) N ;
    - logic_70 BUFx16f_ASAP7_75t_R + PLACED ( 118996 20410 ) N ;
    - logic_71 BUFx16f_ASAP7_75t_R + PLACED ( 159316 20410 ) N ;
    - logic_72 BUFx16f_ASAP7_75t_R + PLACED ( 38356 20680 ) N ;
    - logic_73 BUFx16f_ASAP7_75t_R + PLACED ( 78676 20680 ) N ;
    - logic_74 BUFx16f_ASAP7_75t_R + PLACED ( 118996 20680 ) N ;
    - logic_75 BUFx16f_ASAP7_75t_R + PLACED ( 159316 20680 ) N ;
    - logic_76 BUFx16f_ASAP7_75t_R + PLACED ( 38356 20950 ) N ;
    - logic_77 BUFx16f_ASAP7_75t_R + PLACED ( 78676 20950 ) N ;
    - logic_78 BUFx16f_ASAP7_75t_R + PLACED ( 118996 20950 ) N ;
    - logic_79 BUFx16f_ASAP7_75t_R + PLACED ( 159316 20950 ) N ;
    - logic_80 BUFx16f_ASAP7_75t_R + PLACED ( 38356 21220 ) N ;
    - logic_81 BUFx16f_ASAP7_75t_R + PLACED ( 78676 21220 ) N ;
    - logic_82 BUFx16f_ASAP7_75t_R + PLACED ( 118996 21220 ) N ;
    - logic_83 BUFx16f_ASAP7_75t_R + PLACED ( 159316 21220 ) N ;
    - logic_84 BUFx16f_ASAP7_75t_R + PLACED ( 38356 21490 ) N ;
    - logic_85 BUFx16f_ASAP7_75t_R + PLACED ( 78676 21490 ) N ;
    - logic_86 BUFx16f_ASAP7_75t_R + PLACED ( 118996 21490 ) N ;
    - logic_87 BUFx16f_ASAP7_75t_R + PLACED ( 159316 21490 ) N ;
    - logic_88 BUFx16f_ASAP7_75t_R + PLACED ( 38356 21760 ) N ;
    - logic_89 BUFx16f_ASAP7_75t_R + PLACED ( 78676 21760 ) N ;
    - logic_90 BUFx16f_ASAP7_75t_R + PLACED ( 118996 21760 ) N ;
    - logic_91 BUFx16f_ASAP7_75t_R + PLACED ( 159316 21760 ) N ;
    - logic_92 BUFx16f_ASAP7_75t_R + PLACED ( 38356 22030 ) N ;
    - logic_93 BUFx16f_ASAP7_75t_R + PLACED ( 78676 22030 ) N ;
    - logic_94 BUFx16f_ASAP7_75t_R + PLACED ( 118996 22030 ) N ;
    - logic_95 BUFx16f_ASAP7_75t_R + PLACED ( 159316 22030 ) N ;
    - logic_96 BUFx16f_ASAP7_75t_R + PLACED ( 38356 22300 ) N ;
    - logic_97 BUFx16f_ASAP7_75t_R + PLACED ( 78676 22300 ) N ;
    - logic_98 BUFx16f_ASAP7_75t_R + PLACED ( 118996 22300 ) N ;
    - logic_99 BUFx16f_ASAP7_75t_R + PLACED ( 159316 22300 ) N ;
    - logic_100 BUFx16f_ASAP7_75t_R + PLACED ( 38356 22570 ) N ;
    - logic_101 BUFx16f_ASAP7_75t_R + PLACED ( 78676 22570 ) N ;
    - logic_102 BUFx16f_ASAP7_75t_R + PLACED ( 118996 22570 ) N ;
    - logic_103 BUFx16f_ASAP7_75t_R + PLACED ( 159316 22570 ) N ;
    - logic_104 BUFx16f_ASAP7_75t_R + PLACED ( 38356 22840 ) N ;
    - logic_105 BUFx16f_ASAP7_75t_R + PLACED ( 78676 22840 ) N ;
    - logic_106 BUFx16f_ASAP7_75t_R + PLACED ( 118996 22840 ) N ;
    - logic_107 BUFx16f_ASAP7_75t_R + PLACED ( 159316 22840 ) N ;
    - logic_108 BUFx16f_ASAP7_75t_R + PLACED ( 38356 23110 ) N ;
    - logic_109 BUFx16f_ASAP7_75t_R + PLACED ( 78676 23110 ) N ;
    - logic_110 BUFx16f_ASAP7_75t_R + PLACED ( 118996 23110 ) N ;
    - logic_111 BUFx16f_ASAP7_75t_R + PLACED ( 159316 23110 ) N ;
    - logic_112 BUFx16f_ASAP7_75t_R + PLACED ( 38356 23380 ) N ;
    - logic_113 BUFx16f_ASAP7_75t_R + PLACED ( 78676 23380 ) N ;
    - logic_114 BUFx16f_ASAP7_75t_R + PLACED ( 118996 23380 ) N ;
    - logic_115 BUFx16f_ASAP7_75t_R + PLACED ( 159316 23380 ) N ;
    - logic_116 BUFx16f_ASAP7_75t_R + PLACED ( 38356 23650 ) N ;
    - logic_117 BUFx16f_ASAP7_75t_R + PLACED ( 78676 23650 ) N ;
    - logic_118 BUFx16f_ASAP7_75t_R + PLACED ( 118996 23650 ) N ;
    - logic_119 BUFx16f_ASAP7_75t_R + PLACED ( 159316 23650 ) N ;
    - logic_120 BUFx16f_ASAP7_75t_R + PLACED ( 38356 15820 ) N ;
    - logic_121 BUFx16f_ASAP7_75t_R + PLACED ( 78676 15820 ) N ;
    - logic_122 BUFx16f_ASAP7_75t_R + PLACED ( 118996 15820 ) N ;
    - logic_123 BUFx16f_ASAP7_75t_R + PLACED ( 159316 15820 ) N ;
    - logic_124 BUFx16f_ASAP7_75t_R + PLACED ( 38356 16090 ) N ;
    - logic_125 BUFx16f_ASAP7_75t_R + PLACED ( 78676 16090 ) N ;
    - logic_126 BUFx16f_ASAP7_75t_R + PLACED ( 118996 16090 ) N ;
    - logic_127 BUFx16f_ASAP7_75t_R + PLACED ( 159316 16090 ) N ;
    - logic_128 BUFx16f_ASAP7_75t_R + PLACED ( 38356 16360 ) N ;
    - logic_129 BUFx16f_ASAP7_75t_R + PLACED ( 78676 16360 ) N ;
    - logic_130 BUFx16f_ASAP7_75t_R + PLACED ( 118996 16360 ) N ;
    - logic_131 BUFx16f_ASAP7_75t_R + PLACED ( 159316 16360 ) N ;
    - logic_132 BUFx16f_ASAP7_75t_R + PLACED ( 38356 16630 ) N ;
    - logic_133 BUFx16f_ASAP7_75t_R + PLACED ( 78676 16630 ) N ;
    - logic_134 BUFx16f_ASAP7_75t_R + PLACED ( 118996 16630 ) N ;
    - logic_135 BUFx16f_ASAP7_75t_R + PLACED ( 159316 16630 ) N ;
    - logic_136 BUFx16f_ASAP7_75t_R + PLACED ( 38356 16900 ) N ;
    - logic_137 BUFx16f_ASAP7_75t_R + PLACED ( 78676 16900 ) N ;
    - logic_138 BUFx16f_ASAP7_75t_R + PLACED ( 118996 16900 ) N ;
    - logic_139 BUFx16f_ASAP7_75t_R + PLACED ( 159316 16900 ) N ;
    - logic_140 BUFx16f_ASAP7_75t_R + PLACED ( 38356 17170 ) N ;
    - logic_141 BUFx16f_ASAP7_75t_R + PLACED ( 78676 17170 ) N ;
    - logic_142 BUFx16f_ASAP7_75t_R + PLACED ( 118996 17170 ) N ;
    - logic_143 BUFx16f_ASAP7_75t_R + PLACED ( 159316 17170 ) N ;
    - logic_144 BUFx16f_ASAP7_75t_R + PLACED ( 38356 17440 ) N ;
    - logic_145 BUFx16f_ASAP7_75t_R + PLACED ( 78676 17440 ) N ;
    - logic_146 BUFx16f_ASAP7_75t_R + PLACED ( 118996 17440 ) N ;
    - logic_147 BUFx16f_ASAP7_75t_R + PLACED ( 159316 17440 ) N ;
    - logic_148 BUFx16f_ASAP7_75t_R + PLACED ( 38356 17710 ) N ;
    - logic_149 BUFx16f_ASAP7_75t_R + PLACED ( 78676 17710 ) N ;
END COMPONENTS
PINS 57 ;
    - bank_clk0 + NET bank_clk0 + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3296 0 ) N ;
    - adc_valid0 + NET adc_valid0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5296 0 ) N ;
    - eq_data[0] + NET eq_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11296 25920 ) N ;
    - bank_clk1 + NET bank_clk1 + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43616 0 ) N ;
    - adc_valid1 + NET adc_valid1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45616 0 ) N ;
    - eq_data[8] + NET eq_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51616 25920 ) N ;
    - bank_clk2 + NET bank_clk2 + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 83936 0 ) N ;
    - adc_valid2 + NET adc_valid2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 85936 0 ) N ;
    - eq_data[16] + NET eq_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 91936 25920 ) N ;
    - bank_clk3 + NET bank_clk3 + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 124256 0 ) N ;
    - adc_valid3 + NET adc_valid3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 126256 0 ) N ;
    - eq_data[24] + NET eq_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 132256 25920 ) N ;
    - eq_valid + NET eq_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13296 25920 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80276 25920 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 81276 25920 ) N ;
    - cfg_in_valid + NET cfg_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 14320 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 14520 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 14720 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 14920 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 15120 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 15320 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 15520 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 15720 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 15920 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 16120 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 16320 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 16520 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 16720 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 16920 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 17120 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 17320 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 17520 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 17720 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 17920 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 18120 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 18320 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 18520 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 18720 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 18920 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 19120 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 19320 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 19520 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 19720 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 19920 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 20120 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 20320 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 20520 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 20720 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 20920 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 21120 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 21320 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 21520 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 21720 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 21920 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 22120 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 22320 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 22520 ) N ;
END PINS
NETS 62 ;
    - bank_clk0 ( u_bank0 bank_clk ) ( PIN bank_clk0 ) + USE SIGNAL ;
    - adc_valid0 ( u_bank0 adc_valid ) ( PIN adc_valid0 ) + USE SIGNAL ;
    - core_clk_buffered ( u_bank0 core_clk ) ( u_bank1 core_clk ) ( u_bank2 core_clk ) ( u_bank3 core_clk ) ( clkbuf_core Y ) ( u_output.valid\[0\]$_DFF_P_ CLK ) ( u_output.valid\[1\]$_DFF_P_ CLK ) ( u_output.valid\[2\]$_DFF_P_ CLK ) ( u_output.valid\[3\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( u_bank0 scan_en ) ( u_bank1 scan_en ) ( u_bank2 scan_en ) ( u_bank3 scan_en ) ( PIN scan_en ) ( u_output.valid\[0\]$_DFF_P_ SE ) ( u_output.valid\[1\]$_DFF_P_ SE ) ( u_output.valid\[2\]$_DFF_P_ SE ) ( u_output.valid\[3\]$_DFF_P_ SE ) + USE SIGNAL ;
    - raw_data_0 ( u_bank0 raw_data[0] ) ( u_deskew.u_sram0.u_macro wdata_in[0] ) + USE SIGNAL ;
    - scan_in[0] ( u_bank0 scan_in[0] ) ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_bank0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( u_bank0 scan_in[1] ) ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_bank0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( u_bank0 scan_in[2] ) ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( u_bank0 scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( u_bank0 scan_in[3] ) ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( u_bank0 scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - bank_clk1 ( u_bank1 bank_clk ) ( PIN bank_clk1 ) + USE SIGNAL ;
    - adc_valid1 ( u_bank1 adc_valid ) ( PIN adc_valid1 ) + USE SIGNAL ;
    - raw_data_1 ( u_bank1 raw_data[0] ) ( u_deskew.u_sram1.u_macro wdata_in[0] ) + USE SIGNAL ;
    - scan_in[4] ( u_bank1 scan_in[0] ) ( PIN scan_in[4] ) + USE SIGNAL ;
    - scan_out[4] ( u_bank1 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( u_bank1 scan_in[1] ) ( PIN scan_in[5] ) + USE SIGNAL ;
    - scan_out[5] ( u_bank1 scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( u_bank1 scan_in[2] ) ( PIN scan_in[6] ) + USE SIGNAL ;
    - scan_out[6] ( u_bank1 scan_out[2] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( u_bank1 scan_in[3] ) ( PIN scan_in[7] ) + USE SIGNAL ;
    - scan_out[7] ( u_bank1 scan_out[3] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - bank_clk2 ( u_bank2 bank_clk ) ( PIN bank_clk2 ) + USE SIGNAL ;
    - adc_valid2 ( u_bank2 adc_valid ) ( PIN adc_valid2 ) + USE SIGNAL ;
    - raw_data_2 ( u_bank2 raw_data[0] ) ( u_deskew.u_sram2.u_macro wdata_in[0] ) + USE SIGNAL ;
    - scan_in[8] ( u_bank2 scan_in[0] ) ( PIN scan_in[8] ) + USE SIGNAL ;
    - scan_out[8] ( u_bank2 scan_out[0] ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( u_bank2 scan_in[1] ) ( PIN scan_in[9] ) + USE SIGNAL ;
    - scan_out[9] ( u_bank2 scan_out[1] ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( u_bank2 scan_in[2] ) ( PIN scan_in[10] ) + USE SIGNAL ;
    - scan_out[10] ( u_bank2 scan_out[2] ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( u_bank2 scan_in[3] ) ( PIN scan_in[11] ) + USE SIGNAL ;
    - scan_out[11] ( u_bank2 scan_out[3] ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - bank_clk3 ( u_bank3 bank_clk ) ( PIN bank_clk3 ) + USE SIGNAL ;
    - adc_valid3 ( u_bank3 adc_valid ) ( PIN adc_valid3 ) + USE SIGNAL ;
    - raw_data_3 ( u_bank3 raw_data[0] ) ( u_deskew.u_sram3.u_macro wdata_in[0] ) + USE SIGNAL ;
    - scan_in[12] ( u_bank3 scan_in[0] ) ( PIN scan_in[12] ) + USE SIGNAL ;
    - scan_out[12] ( u_bank3 scan_out[0] ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( u_bank3 scan_in[1] ) ( PIN scan_in[13] ) + USE SIGNAL ;
    - scan_out[13] ( u_bank3 scan_out[1] ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( u_bank3 scan_in[2] ) ( PIN scan_in[14] ) + USE SIGNAL ;
    - scan_out[14] ( u_bank3 scan_out[2] ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( u_bank3 scan_in[3] ) ( PIN scan_in[15] ) + USE SIGNAL ;
    - scan_out[15] ( u_bank3 scan_out[3] ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - eq_data[0] ( PIN eq_data[0] ) + USE SIGNAL ;
    - eq_data[8] ( PIN eq_data[8] ) + USE SIGNAL ;
    - eq_data[16] ( PIN eq_data[16] ) + USE SIGNAL ;
    - eq_data[24] ( PIN eq_data[24] ) + USE SIGNAL ;
    - eq_valid ( PIN eq_valid ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( clkbuf_core A ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) + USE SIGNAL ;
    - cfg_in_valid ( PIN cfg_in_valid ) ( u_output.valid\[0\]$_DFF_P_ D ) ( u_output.valid\[1\]$_DFF_P_ D ) ( u_output.valid\[2\]$_DFF_P_ D ) ( u_output.valid\[3\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_output.valid\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_output.valid\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_output.valid\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_output.valid\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( u_output.valid\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( u_output.valid\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_out[18] ( PIN scan_out[18] ) ( u_output.valid\[2\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_out[19] ( PIN scan_out[19] ) ( u_output.valid\[3\]$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
