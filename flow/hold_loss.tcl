# Hold slack at the fast corner, one path to each endpoint, on one database: with its global-route parasitics
# (HOLD_SPEF empty) or with extracted ones. The constraints are the global-route stage's: the functional SDC with
# scan_en free, so that QN-to-SI steps are timed with the functional paths. flow/hold_loss.py compares two such
# reports. Used to read how much hold slack the detailed route takes from what the global route left.
source [file dirname [info script]]/setup.tcl
foreach name {HOLD_ODB HOLD_SPEF HOLD_REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL hold_loss: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(HOLD_ODB) $::env(HOLD_SPEF)] {
    if {![file exists $file]} {
        puts "FAIL hold_loss: $file does not exist"
        exit 1
    }
}
suppress_message STA 1111
foreach vt $vts {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_FF_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_FF_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_FF_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_FF_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
set fast_libraries {}
foreach library [get_libs *] {
    set name [get_name $library]
    if {![string match *_SS_* $name]} {
        lappend fast_libraries $name
    }
}
define_scene fast -mode default -liberty $fast_libraries
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
if {$::env(HOLD_SPEF) eq ""} {
    estimate_parasitics -global_routing
} else {
    read_spef -corner fast $::env(HOLD_SPEF)
}
report_checks -path_delay min -scenes fast -group_path_count 30000 -endpoint_path_count 1 -format end -digits 2 \
    > $::env(HOLD_REPORT)
puts "hold_loss: wrote $::env(HOLD_REPORT)"
