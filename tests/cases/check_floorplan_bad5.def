# planted misses for scripts/check_floorplan.py at five CPGs: stage 1 CPG 4 moved 20 um east, 60 um from its delay SRAM,
# and stage 2 CPG 4 lying in R0 on the centre line, as before it was turned. Without the standard cells the start utilization is low too.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2840640 1375920 ) ;
ROW ROW_0_3 CoreSite 1273440 22680 N DO 612 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 20160 593460 FS DO 5834 BY 1 STEP 480 0 ;
ROW ROW_351_3 CoreSite 1273440 1349460 FS DO 612 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_stage1.g_cpg\[0\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 20160 22680 ) FS ;
    - u_stage1.g_cpg\[1\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 656640 22680 ) FS ;
    - u_stage1.g_cpg\[2\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 20160 1234460 ) N ;
    - u_stage1.g_cpg\[3\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 656640 1234460 ) N ;
    - u_stage1.g_cpg\[4\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1052265 389720 ) W ;
    - u_stage1.u_delay.u_ram.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 289435 619475 ) N ;
    - u_stage2.g_cpg\[0\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1587520 22680 ) FS ;
    - u_stage2.g_cpg\[1\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2224000 22680 ) FS ;
    - u_stage2.g_cpg\[2\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1587520 1234460 ) N ;
    - u_stage2.g_cpg\[3\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2224000 1234460 ) N ;
    - u_stage2.g_cpg\[4\].u_cpg.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2432425 628570 ) N ;
    - u_stage2.u_delay.u_ram.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1689595 619475 ) N ;
END COMPONENTS
BLOCKAGES 6 ;
    - PLACEMENT + SOFT RECT ( 616640 22680 ) ( 656640 161460 ) ;
    - PLACEMENT + SOFT RECT ( 616640 1214460 ) ( 656640 1353240 ) ;
    - PLACEMENT + SOFT RECT ( 992265 599475 ) ( 1032265 776445 ) ;
    - PLACEMENT + SOFT RECT ( 2184000 22680 ) ( 2224000 161460 ) ;
    - PLACEMENT + SOFT RECT ( 2184000 1214460 ) ( 2224000 1353240 ) ;
    - PLACEMENT + SOFT RECT ( 2392425 599475 ) ( 2432425 776445 ) ;
END BLOCKAGES
END DESIGN
