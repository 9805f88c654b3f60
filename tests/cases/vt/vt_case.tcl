set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef

# CELLS
# Six of ten logic cells are SLVT, far above the limit. A second database with two SLVT logic cells
# in ten must pass, which it does only if the SLVT fill, decaps and taps and the macro are left out
# (counted, they would make 18 SLVT of 27 instances).
set logic(heavy) {
    INVx1_ASAP7_75t_SL NAND2xp33_ASAP7_75t_SL NOR2xp33_ASAP7_75t_SL DFFHQNx1_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
    AND2x2_ASAP7_75t_SL INVx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L INVx1_ASAP7_75t_R NAND2xp33_ASAP7_75t_R
}
set logic(light) {
    INVx1_ASAP7_75t_SL BUFx2_ASAP7_75t_SL INVx1_ASAP7_75t_L NAND2xp33_ASAP7_75t_L NOR2xp33_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_L AND2x2_ASAP7_75t_L INVx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R NAND2xp33_ASAP7_75t_R
}
set cells $logic($::env(VT_CASE))
for {set i 0} {$i < 4} {incr i} {
    lappend cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL TAPCELL_ASAP7_75t_SL
}
lappend cells fakeregfile_64x64

# BLOCK
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip slvt_$::env(VT_CASE)]
set number 0
foreach name $cells {
    odb::dbInst_create $block [$db findMaster $name] cell_$number
    incr number
}

write_db $::env(VT_CASE_ODB)
puts "wrote $::env(VT_CASE_ODB) with $number instances"
