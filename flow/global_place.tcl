source [file dirname [info script]]/setup.tcl

read_db $results/4_scan.odb
read_constraints $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $dont_use

# GLOBAL PLACEMENT
# A density of 0.60 leaves the placer room to spread the crossbars around the bank columns.
global_placement -timing_driven -density 0.60

# The placer's timing repair adds buffers, which join the supply nets here.
global_connect

write_db $results/5_1_global_place.odb
