# ============================================================================
# clock_levels.tcl  Insertion and spread of the clock tree by level
# ============================================================================
# Reads a final database with one corner's Liberty and SPEF, and gives for
# each level of the clock tree of clk (the root, the H-tree levels, taps,
# SRAM buffers, locals, stand-ins, trunks and leaves, by the tree builder's
# cell names clock_tree_clk_<level>_<n>) the arrival of the clock edge at
# the level's buffer outputs: count, least, mean, most and spread. The last
# line is the register clock pins. The H-tree's top split is its first
# level, whose two outputs are given one by one.
# Settings: LEVELS_CORNER, LEVELS_INPUT, LEVELS_SPEF, LEVELS_SDC, LEVELS_REPORT.
set ::clock_tree_built 1
set corner $::env(LEVELS_CORNER)
foreach lib $::env(LIB_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(LEVELS_INPUT)
read_spef $::env(LEVELS_SPEF)
read_sdc $::env(LEVELS_SDC)

set levels [dict create]
foreach cell [get_cells clock_tree_clk_*] {
  if {![regexp {^clock_tree_clk_([a-z]+[0-9]*)_[0-9]+$} [get_name $cell] -> level]} {
    continue
  }
  set out_pin [get_pins -of_objects $cell -filter "direction == output"]
  dict lappend levels $level [list [get_name $cell] [get_property $out_pin arrival_max_rise]]
}
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *lgcp* $ref] && ![string match RM_IHPSG13* $ref]} {
    lappend registers [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
if {![dict size $levels] || ![llength $registers]} {
  puts "FAIL clock levels: no clock tree cells or register clock pins found"
  exit 1
}

set out [open $::env(LEVELS_REPORT) w]
puts $out "clk tree levels of $::env(LEVELS_INPUT) at the $corner corner, arrival of the rising edge at each output, ns"
puts $out [format "%-10s %6s %8s %8s %8s %8s" level cells least mean most spread]
set order {root htree1 htree2 htree3 htree4 tap sram local standin trunk leaf}
proc line {name items} {
  set values [lmap item $items {lindex $item 1}]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  return [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $values] $least \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $most [expr {$most - $least}]]
}
set known [lmap level $order {expr {[dict exists $levels $level] ? $level : [continue]}}]
foreach level [concat $known [lsort [lmap level [dict keys $levels] {expr {$level in $order ? [continue] : $level}}]]] {
  puts $out [line $level [dict get $levels $level]]
}
puts $out [line registers $registers]
if {[dict exists $levels htree1]} {
  foreach item [dict get $levels htree1] {
    puts $out [format "top split %-30s %.3f ns" {*}$item]
  }
}
close $out
puts "clock levels: [dict size $levels] levels, [llength $registers] register clock pins"
