source $::env(PLATFORM_DIR)/pdn.tcl

# SRAM SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect

# SRAM GRID
# The stock grid stops at TopMetal1 and never reaches the SRAMs' supply pins,
# which run upright on Metal4. Metal5 straps across each SRAM join them to the
# TopMetal1 stripes above.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_64x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
