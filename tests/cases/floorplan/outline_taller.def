VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 575262 260010 ) ;
COMPONENTS 26 ;
    - g_bank\[0\].u_bank.g_lane\[0\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 2160 89072 ) S ;
    - g_bank\[0\].u_bank.g_lane\[1\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 28490 89072 ) FS ;
    - g_bank\[0\].u_bank.g_lane\[2\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 49820 89072 ) S ;
    - g_bank\[0\].u_bank.g_lane\[3\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 76150 89072 ) FS ;
    - g_bank\[0\].u_bank.g_lane\[4\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 97480 89072 ) S ;
    - g_bank\[0\].u_bank.g_lane\[5\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 123810 89072 ) FS ;
    - g_bank\[0\].u_bank.g_lane\[6\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 145140 89072 ) S ;
    - g_bank\[0\].u_bank.g_lane\[7\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 171470 89072 ) FS ;
    - g_bank\[1\].u_bank.g_lane\[0\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 192800 89072 ) S ;
    - g_bank\[1\].u_bank.g_lane\[1\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 219130 89072 ) FS ;
    - g_bank\[1\].u_bank.g_lane\[2\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 240460 89072 ) S ;
    - g_bank\[1\].u_bank.g_lane\[3\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 266790 89072 ) FS ;
    - g_bank\[1\].u_bank.g_lane\[4\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 288120 89072 ) S ;
    - g_bank\[1\].u_bank.g_lane\[5\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 314450 89072 ) FS ;
    - g_bank\[1\].u_bank.g_lane\[6\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 335780 89072 ) S ;
    - g_bank\[1\].u_bank.g_lane\[7\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 362110 89072 ) FS ;
    - g_bank\[2\].u_bank.g_lane\[0\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 383440 89072 ) S ;
    - g_bank\[2\].u_bank.g_lane\[1\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 409770 89072 ) FS ;
    - g_bank\[2\].u_bank.g_lane\[2\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 431100 89072 ) S ;
    - g_bank\[2\].u_bank.g_lane\[3\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 457430 89072 ) FS ;
    - g_bank\[2\].u_bank.g_lane\[4\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 478760 89072 ) S ;
    - g_bank\[2\].u_bank.g_lane\[5\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 505090 89072 ) FS ;
    - g_bank\[2\].u_bank.g_lane\[6\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 526420 89072 ) S ;
    - g_bank\[2\].u_bank.g_lane\[7\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 552750 89072 ) FS ;
    - u_desc.u_issue_sram.u_macro fakeram7_64x28 + FIXED ( 268001 42576 ) FN ;
    - u_desc.u_release_sram.u_macro fakeram7_64x28 + FIXED ( 292631 42576 ) N ;
END COMPONENTS
BLOCKAGES 24 ;
    - PLACEMENT RECT ( 22490 87992 ) ( 28490 255690 ) ;
    - PLACEMENT RECT ( 48820 87992 ) ( 49820 255690 ) ;
    - PLACEMENT RECT ( 70150 87992 ) ( 76150 255690 ) ;
    - PLACEMENT RECT ( 96480 87992 ) ( 97480 255690 ) ;
    - PLACEMENT RECT ( 117810 87992 ) ( 123810 255690 ) ;
    - PLACEMENT RECT ( 144140 87992 ) ( 145140 255690 ) ;
    - PLACEMENT RECT ( 165470 87992 ) ( 171470 255690 ) ;
    - PLACEMENT RECT ( 191800 87992 ) ( 192800 255690 ) ;
    - PLACEMENT RECT ( 213130 87992 ) ( 219130 255690 ) ;
    - PLACEMENT RECT ( 239460 87992 ) ( 240460 255690 ) ;
    - PLACEMENT RECT ( 260790 87992 ) ( 266790 255690 ) ;
    - PLACEMENT RECT ( 287120 87992 ) ( 288120 255690 ) ;
    - PLACEMENT RECT ( 308450 87992 ) ( 314450 255690 ) ;
    - PLACEMENT RECT ( 334780 87992 ) ( 335780 255690 ) ;
    - PLACEMENT RECT ( 356110 87992 ) ( 362110 255690 ) ;
    - PLACEMENT RECT ( 382440 87992 ) ( 383440 255690 ) ;
    - PLACEMENT RECT ( 403770 87992 ) ( 409770 255690 ) ;
    - PLACEMENT RECT ( 430100 87992 ) ( 431100 255690 ) ;
    - PLACEMENT RECT ( 451430 87992 ) ( 457430 255690 ) ;
    - PLACEMENT RECT ( 477760 87992 ) ( 478760 255690 ) ;
    - PLACEMENT RECT ( 499090 87992 ) ( 505090 255690 ) ;
    - PLACEMENT RECT ( 525420 87992 ) ( 526420 255690 ) ;
    - PLACEMENT RECT ( 546750 87992 ) ( 552750 255690 ) ;
    - PLACEMENT RECT ( 573080 89072 ) ( 573102 255690 ) ;
END BLOCKAGES
END DESIGN
