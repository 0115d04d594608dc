# ==============================================================================
# report_synth.tcl: size and SS timing of a synthesized netlist
# ==============================================================================

source $::env(KIT_DIR)/kit.tcl

foreach lib $kit_libs(SS) {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty [file join $::env(VIEWS_DIR) $macro.lib]
}
read_verilog $::env(NETLIST)
link_design vanikoro_bin
read_sdc constraints/vanikoro_bin_func.sdc

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------

# Macro footprints come from their LEF, since their Liberty areas are smaller
foreach lef $kit_macro_lefs {
  set channel [open $lef r]
  set text [read $channel]
  close $channel
  if {![regexp -line {^MACRO\s+(\S+)} $text match macro]
      || ![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text match width height]} {
    error "no macro size in $lef"
  }
  set footprint($macro) [expr {$width * $height}]
}

set all_cells    0
set logic_cells  0
set cell_area    0.0
set macro_cells  0
set macro_area   0.0
array set by_type {}
array set by_flavour {}

foreach cell [get_cells *] {
  set master [get_lib_cells -of_objects $cell]
  set name   [get_name $master]
  set area   [get_property $master area]
  incr all_cells
  incr by_type($name)
  if {[info exists footprint($name)]} {
    incr macro_cells
    set macro_area [expr {$macro_area + $footprint($name)}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name match flavour]} { incr by_flavour($flavour) }
  if {![get_property $master is_buffer] && ![string match TIE* $name]} { incr logic_cells }
}

puts [format "%-16s %d" all_cells $all_cells]
puts [format "%-16s %d" logic_cells $logic_cells]
puts [format "%-16s %d" macro_cells $macro_cells]
puts [format "%-16s %.1f" cell_area_um2 $cell_area]
puts [format "%-16s %.1f" macro_area_um2 $macro_area]
foreach flavour [lsort [array names by_flavour]] {
  puts [format "%-16s %d" cells_$flavour $by_flavour($flavour)]
}

set flops 0
set gates 0
foreach name [array names by_type] {
  if {[regexp {^(DFF|SDF)} $name]} { incr flops $by_type($name) }
  if {[regexp {^ICG} $name]} { incr gates $by_type($name) }
}
puts [format "%-16s %d" flops $flops]
puts [format "%-16s %d" clock_gates $gates]

# ------------------------------------------------------------------------------
# Timing at SS, ideal clocks, no wires
# ------------------------------------------------------------------------------

puts [format "%-16s %.1f" setup_wns_ps [worst_slack -max]]
puts [format "%-16s %.1f" setup_tns_ps [total_negative_slack -max]]
puts [format "%-16s %.1f" hold_wns_ps [worst_slack -min]]

# Ten worst endpoints of each group, then inside the block only
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format summary
report_checks -path_delay max -from [all_registers] -to [all_registers] \
  -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary

report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay max -from [all_registers] -to [all_registers] \
  -fields {fanout cap slew} -digits 1
check_setup -verbose
