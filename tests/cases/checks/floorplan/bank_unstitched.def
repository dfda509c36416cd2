# written for the floorplan check's test: a partition before its chains are stitched
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpnc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6800 3240 ) ;
COMPONENTS 17 ;
    - u_capture.input_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 432 1080 ) N ;
    - u_capture.write_gray\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1932 1080 ) N ;
    - u_capture.read_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3432 1080 ) N ;
    - u_capture.u_write_gray_falling_sync.stage2\[0\]$_DFF_N_ SDFLx1_ASAP7_75t_R + PLACED ( 432 1350 ) N ;
    - u_capture.raw_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1932 1350 ) N ;
    - u_estimator.valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3432 1350 ) N ;
    - u_corrector.valid\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 432 1620 ) N ;
    - u_corrector.valid\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1932 1620 ) N ;
    - raw_valid_inverter INVx1_ASAP7_75t_R + PLACED ( 4932 1080 ) N ;
    - scan_in_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 4932 1350 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 4932 1620 ) N ;
    - scan_in_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 5202 1350 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 5202 1620 ) N ;
    - scan_in_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 5472 1350 ) N ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 5472 1620 ) N ;
    - scan_in_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 5742 1350 ) N ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 5742 1620 ) N ;
END COMPONENTS
PINS 15 ;
    - bank_clk + NET bank_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 732 0 ) N ;
    - adc_valid + NET adc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1132 0 ) N ;
    - bank_rst_n + NET bank_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1532 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1932 3240 ) N ;
    - core_gclk + NET core_gclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2332 3240 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2732 3240 ) N ;
    - raw_valid + NET raw_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3132 3240 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3532 3240 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3932 3240 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4332 3240 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4732 3240 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5132 3240 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5532 3240 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5932 3240 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6332 3240 ) N ;
END PINS
NETS 35 ;
    - bank_clk ( PIN bank_clk ) ( u_capture.input_valid$_DFF_P_ CLK ) ( u_capture.write_gray\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - adc_valid ( PIN adc_valid ) ( raw_valid_inverter A ) + USE SIGNAL ;
    - bank_rst_n ( PIN bank_rst_n ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_capture.read_valid$_DFF_P_ CLK ) ( u_capture.u_write_gray_falling_sync.stage2\[0\]$_DFF_N_ CLK ) ( u_capture.raw_valid$_DFF_P_ CLK ) + USE SIGNAL ;
    - core_gclk ( PIN core_gclk ) ( u_estimator.valid$_DFF_P_ CLK ) ( u_corrector.valid\[0\]$_DFF_P_ CLK ) ( u_corrector.valid\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_capture.input_valid$_DFF_P_ SE ) ( u_capture.write_gray\[0\]$_DFF_P_ SE ) ( u_capture.read_valid$_DFF_P_ SE ) ( u_capture.u_write_gray_falling_sync.stage2\[0\]$_DFF_N_ SE ) ( u_capture.raw_valid$_DFF_P_ SE ) ( u_estimator.valid$_DFF_P_ SE ) ( u_corrector.valid\[0\]$_DFF_P_ SE ) ( u_corrector.valid\[1\]$_DFF_P_ SE ) + USE SIGNAL ;
    - raw_valid ( PIN raw_valid ) ( raw_valid_inverter Y ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_buffer_0 A ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_in_buffer_1 A ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( scan_in_buffer_2 A ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( scan_in_buffer_3 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_buffer_1 Y ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_out_buffer_2 Y ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_out_buffer_3 Y ) + USE SIGNAL ;
    - d_0 ( u_capture.input_valid$_DFF_P_ D ) + USE SIGNAL ;
    - d_1 ( u_capture.write_gray\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - d_2 ( u_capture.read_valid$_DFF_P_ D ) + USE SIGNAL ;
    - d_3 ( u_capture.u_write_gray_falling_sync.stage2\[0\]$_DFF_N_ D ) + USE SIGNAL ;
    - d_4 ( u_capture.raw_valid$_DFF_P_ D ) + USE SIGNAL ;
    - d_5 ( u_estimator.valid$_DFF_P_ D ) + USE SIGNAL ;
    - d_6 ( u_corrector.valid\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - d_7 ( u_corrector.valid\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in_buffered_0 ( scan_in_buffer_0 Y ) + USE SIGNAL ;
    - u_capture_input_valid_qn ( u_capture.input_valid$_DFF_P_ SI ) ( u_capture.input_valid$_DFF_P_ QN ) + USE SIGNAL ;
    - u_capture_write_gray_0_qn ( u_capture.write_gray\[0\]$_DFF_P_ SI ) ( u_capture.write_gray\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in_buffered_1 ( scan_in_buffer_1 Y ) + USE SIGNAL ;
    - u_capture_read_valid_qn ( u_capture.read_valid$_DFF_P_ SI ) ( u_capture.read_valid$_DFF_P_ QN ) + USE SIGNAL ;
    - u_capture_u_write_gray_falling_sync_stage2_0_qn ( u_capture.u_write_gray_falling_sync.stage2\[0\]$_DFF_N_ SI ) ( u_capture.u_write_gray_falling_sync.stage2\[0\]$_DFF_N_ QN ) + USE SIGNAL ;
    - u_capture_raw_valid_qn ( u_capture.raw_valid$_DFF_P_ SI ) ( u_capture.raw_valid$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in_buffered_2 ( scan_in_buffer_2 Y ) + USE SIGNAL ;
    - u_estimator_valid_qn ( u_estimator.valid$_DFF_P_ SI ) ( u_estimator.valid$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in_buffered_3 ( scan_in_buffer_3 Y ) + USE SIGNAL ;
    - u_corrector_valid_0_qn ( u_corrector.valid\[0\]$_DFF_P_ SI ) ( u_corrector.valid\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - u_corrector_valid_1_qn ( u_corrector.valid\[1\]$_DFF_P_ SI ) ( u_corrector.valid\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
