source [file dirname [info script]]/setup.tcl

read_db $results/4_scan.odb
read_constraints $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $dont_use

# TIE CELLS
# Synthesis leaves one TIEHI and one TIELO for the whole block, and in run 5 the TIEHI drove 515 loads across it
# (the banks' write masks and the port buffers of constant AXI outputs) at 404 ps of slew. Each load gets a tie of
# its own beside it. The split waits for the power grid, since ties placed at the floorplan left bank 4's supply
# pins without M4-M5 vias (PSM-0069).
set block [ord::get_db_block]
foreach port {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
    repair_tie_fanout -max_fanout 1 $port
}
report_tie_nets $block "PLACE split:"

# GLOBAL PLACEMENT
# A density of 0.60 leaves the placer room to spread the crossbars around the bank columns.
global_placement -timing_driven -density 0.60

# The placer's timing repair adds buffers, which join the supply nets here.
global_connect

write_db $results/5_1_global_place.odb
