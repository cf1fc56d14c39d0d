VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 204320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3700 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 2160 56160 FS DO 3700 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_anchor_line.g_macro\[0\].g_deep.u_macro fakeregfile_128x64 + FIXED ( 4160 2160 ) FN ;
    - u_anchor_line.g_macro\[1\].g_deep.u_macro fakeregfile_128x64 + FIXED ( 20520 2160 ) S ;
    - u_anchor_line.g_macro\[2\].g_deep.u_macro fakeregfile_128x64 + FIXED ( 36880 7160 ) FN ;
    - u_search_line.g_macro\[0\].g_shallow.u_macro fakeregfile_64x64 + FIXED ( 82000 2160 ) N ;
    - u_search_line.g_macro\[1\].g_shallow.u_macro fakeregfile_64x64 + FIXED ( 98360 2160 ) N ;
    - u_search_line.g_macro\[2\].g_shallow.u_macro fakeregfile_64x64 + PLACED ( 114720 2160 ) FN ;
    - u_slip_line.g_macro\[0\].g_shallow.u_macro fakeregfile_64x64 + FIXED ( 150000 2160 ) N ;
    - u_slip_line.g_macro\[1\].g_shallow.u_macro fakeregfile_64x64 + FIXED ( 166360 2160 ) N ;
    - u_slip_line.g_macro\[2\].g_shallow.u_macro fakeregfile_64x64 + FIXED ( 182720 2160 ) N ;
    - u_reset_sync.first_stage$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 100000 60000 ) N ;
    - u_reset_sync.sync_out$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 100500 60000 ) N ;
    - in_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 47000 10000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -50000 ) ( 800 50000 )
        + FIXED ( 20000 52160 ) N ;
    - eq_valid + NET eq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 50000 104320 ) S ;
    - dm_valid + NET dm_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 204320 50000 ) W ;
    - cfg_in_valid + NET cfg_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 0 ) ( 12 48 )
        + PLACED ( 102000 104320 ) S ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 60000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 70000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M9 1600 + SHAPE STRIPE ( 20000 2160 ) ( 20000 102160 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 20000 ) ( 202160 20000 ) ;
    - VSS ( * VSS )
      + ROUTED M7 544 + SHAPE STRIPE ( 30000 2160 ) ( 30000 102160 ) ;
END SPECIALNETS
NETS 1 ;
    - cfg_in_valid ( PIN cfg_in_valid )
      + ROUTED M8 ( 102000 104320 ) ( 102000 90000 ) ;
END NETS
END DESIGN
