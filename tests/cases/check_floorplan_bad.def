# planted misses for scripts/check_floorplan.py: stage 1 CPG 0 turned R0 on the south edge, s_axis_tdata[0] on the east edge,
# a TopMetal2 strap, a flop left without scan inside the stage 1 delay SRAM halo, a row in a halo and no channel blockages
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2800320 1402380 ) ;
ROW ROW_0 CoreSite 20160 156580 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 307780 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 458980 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20160 610180 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 20160 761380 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 20160 912580 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 20160 1063780 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 20160 1214980 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_south CoreSite 1380000 22680 N DO 84 BY 1 STEP 480 0 ;
ROW ROW_north CoreSite 2732160 1375920 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_stage1.g_cpg\[0\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 20160 22680 ) N ;
    - u_stage1.g_cpg\[1\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 656640 22680 ) FS ;
    - u_stage2.g_cpg\[0\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1547200 22680 ) FS ;
    - u_stage2.g_cpg\[1\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2183680 22680 ) FS ;
    - u_stage1.g_cpg\[2\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 20160 1260920 ) N ;
    - u_stage1.g_cpg\[3\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 656640 1260920 ) N ;
    - u_stage2.g_cpg\[2\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1547200 1260920 ) N ;
    - u_stage2.g_cpg\[3\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2183680 1260920 ) N ;
    - u_stage1.u_delay.u_ram.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 358745 632705 ) N ;
    - u_stage2.u_delay.u_ram.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1738745 632705 ) N ;
    - u_stage1.u_allocator.held\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 600000 700000 ) N ;
END COMPONENTS
PINS 4 ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2799960 701190 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2799960 703710 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1400160 1402020 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1400160 360 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 100000 22680 ) ( 100000 1379700 ) ;
END SPECIALNETS
END DESIGN
