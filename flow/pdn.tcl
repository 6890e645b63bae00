# Stroker power grid

source flow/setup.tcl

# Join the supply pins of cells and macros to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails, Metal5 straps east to west over rows and macros, and TopMetal1 straps north to
# south, which are the block's supply pins. TopMetal2 is left to the top level.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Space the Metal5 straps 30.24 um (eight rows) apart per net, so that every macro's VDD!, VDDARRAY! and VSS! pin
# stretch, the shortest 38.8 um tall, is crossed by a whole strap whatever the macro's flip. Centre each strap between
# two rails (offsets count to the centre): a strap over a rail blocks that rail's via stack to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 13.12 -pitch 30.24 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Join the macros' upright Metal4 supply pins to the Metal5 straps that cross them
define_pdn_grid -macro -name macros -voltage_domains CORE \
    -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
add_pdn_connect -grid macros -layers {Metal4 Metal5}

pdngen

# Fail on a supply that does not reach every cell and macro
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
