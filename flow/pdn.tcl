source [file dirname [info script]]/setup.tcl

read_db $results/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows, and M5 and M6 straps spread the current over the core. M7 straps join M6 to
# M8, and M8 and M9 carry the current from the block's supply pins on M9. The M6 straps run at twice the M5 pitch,
# because M6 is the only free horizontal layer over the bank columns and the crossbars cross them there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Run 4 fed M8 from the M5 straps through via stacks, whose M6 pads were as tall as the 1.6 um M8 strap and broke
# the 0.64 um limit on M6 (M6.W.2). The M7 straps take their place. Above M6 the via arrays need a wider cut pitch
# than pdngen's default to meet the V6, V7 and V8 spacing rules. M8 and M9 run at half the pitch of run 4, whose
# static drop of 4.3% arose mainly along M8 between the M9 straps.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The macros' supply pins are M4 bars across their width. Narrow M5 straps over each macro cross every bar and join
# the core grid's M6 straps.
define_pdn_grid -name macros -macro -cells $macros -halo {2.16 2.16 2.16 2.16} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unconnected [unconnected_supply_pins $block]
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
}

write_db $results/3_pdn.odb
