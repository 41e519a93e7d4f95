VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cid_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3120960 2400300 ) ;

COMPONENTS 21 ;
    - u_bank0.u_sram_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1681920 473760 ) FS ;
    - u_bank0.u_sram_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1681920 685860 ) N ;
    - u_bank1.u_sram_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1681920 832860 ) FS ;
    - u_bank1.u_sram_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1681920 1044960 ) N ;
    - u_bank2.u_sram_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1681920 1191960 ) N ;
    - u_bank2.u_sram_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1681920 1404060 ) N ;
    - u_bank3.u_sram_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1681920 1551060 ) FS ;
    - u_bank3.u_sram_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1681920 1763160 ) N ;
    - u_bank4.u_sram_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2405280 473760 ) FS ;
    - u_bank4.u_sram_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2405280 685860 ) N ;
    - u_bank5.u_sram_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2405280 832860 ) FS ;
    - u_bank5.u_sram_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2405280 1044960 ) N ;
    - u_bank6.u_sram_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2405280 1191960 ) FS ;
    - u_bank6.u_sram_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2405280 1404060 ) N ;
    - u_bank7.u_sram_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2405280 1551060 ) FS ;
    - u_bank7.u_sram_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2405280 1763160 ) N ;
    - u_slice0 cid_slice + FIXED ( 82560 15120 ) N ;
    - u_slice1 cid_slice + FIXED ( 82560 614460 ) FS ;
    - u_slice2 cid_slice + FIXED ( 82560 1213800 ) N ;
    - u_slice3 cid_slice + FIXED ( 82560 1813140 ) FS ;
    - u_viterbi.u_sram/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2323680 15120 ) FS ;
END COMPONENTS

END DESIGN
