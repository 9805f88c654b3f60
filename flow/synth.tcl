yosys -import

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results/lib $reports

# LIBRARIES
# ABC cannot read the kit's gzip files, so the slow-corner LVT and RVT views are unpacked into the build.
set liberty_files {}
foreach vt {L R} {
    foreach group {AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120} {
        set name asap7sc7p5t_[subst $group].lib
        exec gzip -dc $platform/lib/NLDM/$name.gz > $results/lib/$name
        lappend liberty_files $results/lib/$name
    }
    lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macro_files [list $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib]

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops and clock gates enter only by instance.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach file $liberty_files {
    lappend liberty_args -liberty $file
}

foreach file [concat $liberty_files $macro_files] {
    read_liberty -lib -overwrite $file
}

# RTL
# The macros keep their Liberty view, whatever model the RTL carries.
set rtl_files [lsort [glob $::env(RTL_DIR)/*.v]]
read_slang -D SYNTHESIS --keep-hierarchy --top mfe -G CULL_PIPES=$::env(CULL_PIPES) \
    --blackboxed-module fakeram7_64x256 --blackboxed-module fakeregfile_64x64 {*}$rtl_files
hierarchy -check -top mfe

# GENERIC SYNTHESIS
# The steps are those of Yosys's synth script, with three changes that keep every RTL register as one named flop,
# so that path reports name them and the comparison with the RTL pairs them. Don't-care bits are kept (-keepdc), since
# a register that only ever loads a constant would otherwise become a tie, and differ from the RTL before its first
# load. Read registers stay out of the memories' read ports (-nordff), which would otherwise take a copy of an address
# register under a generated name. State machines keep their encoding.
# Registers are named in their own module before flattening, so that each keeps the name of the signal that it
# holds and synchroniser flops keep their instance path.
yosys proc
check
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
booth
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean
opt -fast -keepdc -mux_bool -fine
memory_map
opt -keepdc -mux_bool -fine
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check
check
yosys rename -wire -suffix _reg t:\$_*DFF*
flatten

# SYNCHRONISERS
# Later stages find the synchroniser flops, which stay out of the scan chains, by the instances of their modules.
set synchronisers [open $results/1_synth_synchronisers.txt w]
foreach module {mfe_sync mfe_reset_sync} {
    foreach scope [tee -q -s result.string select -list t:\$scopeinfo "a:module=${module}\$*" %i] {
        puts $synchronisers "$module [string range $scope [string length mfe/] end]"
    }
}
close $synchronisers
opt -purge -keepdc
yosys rename -wire -suffix _reg t:\$_*DFF*

# FLOPS
dfflibmap {*}$liberty_args {*}$dont_use_args
opt -keepdc

# LOGIC
setundef -zero
abc -D $::env(CLOCK_PERIOD_PS) {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# REPORTS
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_files 0] -liberty [lindex $macro_files 1]
check -assert -mapped

set stat [open $reports/synth_stat.txt]
set text [read $stat]
close $stat
regexp {\n\s+([0-9]+)\s+\S+\s+cells\n} $text -> cell_count
regexp {Chip area for module '\\mfe': ([0-9.]+)} $text -> chip_area
regexp {of which used for sequential elements: ([0-9.]+)} $text -> sequential_area
puts "SYNTH cells $cell_count, area $chip_area um2 with macros, sequential $sequential_area um2"

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
