# ============================================================================
# eco2_picture.tcl  Layout picture of ECO 2's spare gates and nets
# ============================================================================
# Runs in openroad -gui, since highlights exist only there.
read_db $::env(PICTURE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Used spare gates and the nets on their pins
# New nets are drawn in one colour, the tapped nets of release 2.0 in
# another, and the area shown is the one that the gates span with a margin.
set used [open $::env(PICTURE_USED)]
set names [split [string trim [read $used]] "\n"]
close $used
set new_nets 0
set tapped 0
set box {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "FAIL picture: no used spare $name"
    exit 1
  }
  gui::highlight_inst $name 2
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set net_name [$net getName]
    if {[info exists drawn($net_name)]} {
      continue
    }
    set drawn($net_name) 1
    if {[string match eco2_* $net_name]} {
      gui::highlight_net $net_name 0
      incr new_nets
    } else {
      gui::highlight_net $net_name 4
      incr tapped
    }
    foreach other [$net getITerms] {
      set bbox [[$other getInst] getBBox]
      lappend box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
    }
  }
}
puts "picture: [llength $names] spare gates, $new_nets new nets, $tapped nets of release 2.0"

set margin [expr {40 * $dbu}]
set xs {}
set ys {}
foreach {x0 y0 x1 y1} $box {
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 900 $::env(PICTURE_OUTPUT)
exit
