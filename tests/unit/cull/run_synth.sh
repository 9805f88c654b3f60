#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."

tests/unit/cull/synth.sh mfe_fma32 rtl/mfe_fma32.v
TOP=mfe_fma32 STAGES="s1_ s2_ s3_ s4_ s5_ valid_" \
    sta -exit tests/unit/cull/sta.tcl > build/unit/cull/synth/mfe_fma32.sta 2>&1
grep -E "^group|^worst|^tns" build/unit/cull/synth/mfe_fma32.sta

tests/unit/cull/synth.sh mfe_cull_pipe rtl/mfe_cull_pipe.v rtl/mfe_fma32.v rtl/mfe_clock_gate.v
TOP=mfe_cull_pipe STAGES="operand_ u_fma.s1_ u_fma.s2_ u_fma.s3_ u_fma.s4_ u_fma.s5_ cone_temp square_temp plane_temp compare_ frustum_hit dot_flag square_flag entry_ sphere cone tail head active slot tag_" \
    sta -exit tests/unit/cull/sta.tcl > build/unit/cull/synth/mfe_cull_pipe.sta 2>&1
grep -E "^group|^worst|^tns" build/unit/cull/synth/mfe_cull_pipe.sta
