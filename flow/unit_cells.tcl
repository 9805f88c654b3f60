yosys -import

set platform $::env(PLATFORM_DIR)
set work $::env(UNIT_CELLS_DIR)
file mkdir $work/lib

# LIBRARIES
set liberty_args {}
foreach vt {L R} {
    foreach group [list AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120] {
        set name asap7sc7p5t_$group.lib
        exec gzip -dc $platform/lib/NLDM/$name.gz > $work/lib/$name
        lappend liberty_args -liberty $work/lib/$name
    }
    lappend liberty_args -liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*} {
    lappend dont_use_args -dont_use $pattern
}
foreach file [concat [lmap {flag file} $liberty_args {set file}] \
        $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib] {
    read_liberty -lib -overwrite $file
}

# RTL
set rtl_files [lsort [glob $::env(RTL_DIR)/*.v]]
read_slang -D SYNTHESIS --keep-hierarchy --top mfe -G CULL_PIPES=$::env(CULL_PIPES) \
    --blackboxed-module fakeram7_64x256 --blackboxed-module fakeregfile_64x64 {*}$rtl_files
hierarchy -check -top mfe

# HIERARCHICAL SYNTHESIS
# Every instance is its own module after read_slang, so each unit is mapped apart. Logic that the flat synthesis
# shares or removes across unit edges is counted here in each unit, so the sum is a little above the flat count.
synth -top mfe -booth -run :fine
synth -top mfe -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
dfflibmap {*}$liberty_args {*}$dont_use_args
setundef -zero
abc -D $::env(CLOCK_PERIOD_PS) {*}$liberty_args {*}$dont_use_args
opt_clean -purge
tee -o $work/unit_stat.txt stat
