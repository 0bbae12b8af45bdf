# IHP SG13G2 views

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds

set lib_slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set lib_typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set lib_fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Cell Liberty and SRAM view suffix of each corner
# The kit's fast SRAM view is characterized at -55 C, the nearest to the cells' -40 C
set corner_libs [dict create \
  slow [list $lib_slow slow_1p08V_125C] \
  typ [list $lib_typ typ_1p20V_25C] \
  fast [list $lib_fast fast_1p32V_m55C]]

set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# Keep the cells that the platform bars out of mapping and repair. The root gate is instantiated by hand.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set site CoreSite
