set top $::env(TOP)
foreach file [glob build/unit/cull/lib/*.lib] {
    read_liberty $file
}
read_verilog build/unit/cull/synth/$top.v
link_design $top

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk]

# Inputs are taken to come from registers of the same clock, outputs to go into them.
set_input_delay 50 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

report_checks -path_delay max -format full -digits 1 -fields {fanout}
report_worst_slack -max -digits 1
report_tns -digits 1

# WORST PATH INTO EACH REGISTER GROUP
foreach prefix $::env(STAGES) {
    set cells [get_cells -quiet "${prefix}*"]
    if {[llength $cells] == 0} {
        puts "group $prefix: no registers"
        continue
    }
    set paths [find_timing_paths -to $cells -path_delay max -group_path_count 1]
    foreach path $paths {
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        puts [format "group %-22s arrival %7.1f ps  slack %7.1f ps  from %s" $prefix $arrival $slack $start]
    }
}
