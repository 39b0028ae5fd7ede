VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srv6_gateway ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 330480 165240 ) ;
TRACKS X 9 DO 9180 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 4590 STEP 36 LAYER M3 ;
TRACKS X 45 DO 9179 STEP 36 LAYER M4 ;
TRACKS Y 36 DO 3442 STEP 48 LAYER M4 ;
TRACKS X 12 DO 6885 STEP 48 LAYER M5 ;
TRACKS Y 36 DO 3442 STEP 48 LAYER M5 ;
TRACKS X 60 DO 6884 STEP 48 LAYER M6 ;
TRACKS Y 24 DO 2582 STEP 64 LAYER M6 ;
TRACKS X 16 DO 5164 STEP 64 LAYER M7 ;
TRACKS Y 24 DO 2582 STEP 64 LAYER M7 ;
TRACKS X 9 DO 9180 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 612 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 612 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 612 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 612 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 612 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 612 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 611 STEP 270 LAYER M2 ;
COMPONENTS 38 ;
    - g_lane\[0\].u_lane.g_sid\[0\].u_sid_ram.u_macro fakeram_256x64 + FIXED ( 8640 52920 ) FN ;
    - g_lane\[0\].u_lane.g_sid\[2\].u_sid_ram.u_macro fakeram_256x64 + FIXED ( 54196 52920 ) FN ;
    - g_lane\[0\].u_lane.g_sid\[3\].u_sid_ram.u_macro fakeram_256x64 + FIXED ( 54196 96120 ) FN ;
    - g_lane\[0\].u_lane.g_vni\[0\].u_vni_ram.u_macro fakeram_256x64 + FIXED ( 8640 9720 ) FN ;
    - g_lane\[0\].u_lane.g_vni\[1\].u_vni_ram.u_macro fakeram_256x64 + FIXED ( 37476 9720 ) N ;
    - g_lane\[0\].u_lane.g_vni\[2\].u_vni_ram.u_macro fakeram_256x64 + FIXED ( 54196 9720 ) FN ;
    - g_lane\[0\].u_lane.g_vni\[3\].u_vni_ram.u_macro fakeram_256x64 + FIXED ( 82998 9720 ) N ;
    - g_lane\[0\].u_lane.u_class_ram.u_macro fakeram_256x128 + FIXED ( 37476 52920 ) N ;
    - g_lane\[1\].u_lane.g_sid\[0\].u_sid_ram.u_macro fakeram_256x64 + FIXED ( 99718 52920 ) FN ;
    - g_lane\[1\].u_lane.g_sid\[1\].u_sid_ram.u_macro fakeram_256x64 + FIXED ( 99718 96120 ) FN ;
    - g_lane\[1\].u_lane.g_sid\[2\].u_sid_ram.u_macro fakeram_256x64 + FIXED ( 145240 52920 ) FN ;
    - g_lane\[1\].u_lane.g_sid\[3\].u_sid_ram.u_macro fakeram_256x64 + FIXED ( 145240 96120 ) FN ;
    - g_lane\[1\].u_lane.g_vni\[0\].u_vni_ram.u_macro fakeram_256x64 + FIXED ( 99718 9720 ) FN ;
    - g_lane\[1\].u_lane.g_vni\[1\].u_vni_ram.u_macro fakeram_256x64 + FIXED ( 128520 9720 ) N ;
    - g_lane\[1\].u_lane.g_vni\[2\].u_vni_ram.u_macro fakeram_256x64 + FIXED ( 145240 9720 ) FN ;
    - g_lane\[1\].u_lane.g_vni\[3\].u_vni_ram.u_macro fakeram_256x64 + FIXED ( 82998 52920 ) N ;
    - g_lane\[1\].u_lane.u_class_ram.u_macro fakeram_256x128 + FIXED ( 128520 52920 ) N ;
    - g_lane\[2\].u_lane.g_sid\[0\].u_sid_ram.u_macro fakeram_256x64 + FIXED ( 219564 52920 ) N ;
    - g_lane\[2\].u_lane.g_sid\[1\].u_sid_ram.u_macro fakeram_256x64 + FIXED ( 219564 96120 ) N ;
    - g_lane\[2\].u_lane.g_sid\[2\].u_sid_ram.u_macro fakeram_256x64 + FIXED ( 174042 52920 ) N ;
    - g_lane\[2\].u_lane.g_sid\[3\].u_sid_ram.u_macro fakeram_256x64 + FIXED ( 174042 96120 ) N ;
    - g_lane\[2\].u_lane.g_vni\[0\].u_vni_ram.u_macro fakeram_256x64 + FIXED ( 219564 9720 ) N ;
    - g_lane\[2\].u_lane.g_vni\[1\].u_vni_ram.u_macro fakeram_256x64 + FIXED ( 190762 9720 ) FN ;
    - g_lane\[2\].u_lane.g_vni\[2\].u_vni_ram.u_macro fakeram_256x64 + FIXED ( 174042 9720 ) N ;
    - g_lane\[2\].u_lane.g_vni\[3\].u_vni_ram.u_macro fakeram_256x64 + FIXED ( 236284 52920 ) FN ;
    - g_lane\[2\].u_lane.u_class_ram.u_macro fakeram_256x128 + FIXED ( 190762 52920 ) FN ;
    - g_lane\[3\].u_lane.g_sid\[0\].u_sid_ram.u_macro fakeram_256x64 + FIXED ( 310608 52920 ) N ;
    - g_lane\[3\].u_lane.g_sid\[1\].u_sid_ram.u_macro fakeram_256x64 + FIXED ( 310608 96120 ) N ;
    - g_lane\[3\].u_lane.g_sid\[2\].u_sid_ram.u_macro fakeram_256x64 + FIXED ( 265086 52920 ) N ;
    - g_lane\[3\].u_lane.g_sid\[3\].u_sid_ram.u_macro fakeram_256x64 + FIXED ( 265086 96120 ) N ;
    - g_lane\[3\].u_lane.g_vni\[0\].u_vni_ram.u_macro fakeram_256x64 + FIXED ( 310608 9720 ) N ;
    - g_lane\[3\].u_lane.g_vni\[1\].u_vni_ram.u_macro fakeram_256x64 + FIXED ( 281806 9720 ) FN ;
    - g_lane\[3\].u_lane.g_vni\[2\].u_vni_ram.u_macro fakeram_256x64 + FIXED ( 265086 9720 ) N ;
    - g_lane\[3\].u_lane.g_vni\[3\].u_vni_ram.u_macro fakeram_256x64 + FIXED ( 236284 9720 ) FN ;
    - g_lane\[3\].u_lane.u_class_ram.u_macro fakeram_256x128 + FIXED ( 281806 52920 ) FN ;
    - g_lane\[0\].u_lane.u_assembler.probe_buffer BUFx2_ASAP7_75t_R + PLACED ( 30000 100000 ) N ;
    - repeater_one BUFx2_ASAP7_75t_R + PLACED ( 31000 100000 ) N ;
    - g_lane\[2\].u_lane.u_walker.probe_buffer BUFx2_ASAP7_75t_R + PLACED ( 212000 40000 ) N ;
END COMPONENTS
PINS 1 ;
    - hdr_in_valid + NET hdr_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 1080 ) N ;
END PINS
NETS 3 ;
    - hdr_in_valid ( PIN hdr_in_valid ) ( g_lane\[0\].u_lane.u_assembler.probe_buffer A ) + USE SIGNAL ;
    - net_probe ( g_lane\[0\].u_lane.u_assembler.probe_buffer Y ) ( repeater_one A ) + USE SIGNAL ;
    - net_repeated ( repeater_one Y ) ( g_lane\[2\].u_lane.u_walker.probe_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
