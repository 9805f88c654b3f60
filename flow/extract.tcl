source [file dirname [info script]]/setup.tcl

read_db $::env(EXTRACT_ODB)

# The database is read and never written here, since extract_parasitics drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $::env(EXTRACT_SPEF)
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)]} {
    error "no parasitics were extracted"
}
