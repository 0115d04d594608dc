# ==============================================================================
# vt_mix_slvt.tcl: one inverter moved to its SLVT twin
# ==============================================================================

read_lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set slvt_master [[ord::get_db] findMaster INVx1_ASAP7_75t_SL]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_R"} {
        $inst swapMaster $slvt_master
        break
    }
}
