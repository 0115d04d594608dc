# ==============================================================================
# utilization_no_banks.tcl: start database without its summary banks
# ==============================================================================

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { odb::dbInst_destroy $inst }
}
