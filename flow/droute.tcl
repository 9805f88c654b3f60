source [file dirname [info script]]/setup.tcl

# The global route's guides are kept in the database.
read_db $results/8_1_groute.odb
set block [ord::get_db_block]

# FILL
# The rows' gaps are filled after routing (finish.tcl). In the first run, 131,520 decap and fill cells placed ahead
# of the router more than doubled its instances, and it needed 40 GB at eight threads.

# DETAILED ROUTE
# The layers are those of the global route. Every fifth pass writes its markers, to follow a long run.
set_routing_layers -signal M2-M7 -clock M4-M7
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
puts "ROUTE detailed route took [expr {[clock seconds] - $start}] s on [thread_count] threads"

# CHECKS
check_antennas -report_file $reports/route_antennas.rpt
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set report [open $reports/route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
}
puts "ROUTE $markers router markers"

write_db $results/8_route.odb
