# VIEWS
# Technology and cells come from the platform, as sign-off reads them, and the
# SRAMs from the kit. The platform's copy of the single-port Liberty gives its
# outputs a load limit of 6.4e-14 pF, a value written in farads.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_1p RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_2p RM_IHPSG13_2P_512x32_c2_bm_bist

set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_sram/lef/$sram_1p.lef $kit/sg13g2_sram/lef/$sram_2p.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_1p}_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram_2p}_slow_1p08V_125C.lib]
