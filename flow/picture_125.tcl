# ============================================================================
# picture_125.tcl  Layout picture of the 125 MHz grade with its worst paths
# ============================================================================
# Runs in openroad -gui, since net and cell highlights exist only there.
# The upper clock tree (root, H-tree, taps, SRAM buffers and locals) is
# drawn in one colour, and the nets of the worst setup path to each of the
# PICTURE_PATHS worst endpoints at the slow corner in another, with their
# cells.
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_db $::env(PICTURE_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_spef $::env(PICTURE_SPEF)
read_sdc $::env(PICTURE_SDC)

set colours {root 0 htree 0 tap 0 sram 0 local 1}
set clock_nets 0
foreach net [$block getNets] {
  if {[regexp {^clock_net_(?:clk|ring_clk)_([a-z]+)[0-9]*_[0-9]+$} [$net getName] -> role]
      && [dict exists $colours $role]} {
    gui::highlight_net [$net getName] [dict get $colours $role]
    incr clock_nets
  }
}

# Data nets of the worst paths, from the launching cell's output on
set path_nets {}
set worst ""
set ends 0
foreach end [find_timing_paths -path_delay max -group_path_count $::env(PICTURE_PATHS) -endpoint_path_count 1 -sort_by_slack] {
  if {$ends == $::env(PICTURE_PATHS)} {
    break
  }
  incr ends
  if {$worst eq ""} {
    set worst [sta::time_sta_ui [$end slack]]
  }
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match clock_net_* [$net getName]]} {
      continue
    }
    if {[$net getName] ni $path_nets} {
      lappend path_nets [$net getName]
      gui::highlight_net [$net getName] 2
      gui::highlight_inst [[[sta::sta_to_db_pin $pin] getInst] getName] 2
    }
  }
}
if {![llength $path_nets]} {
  puts "FAIL picture: no timed path"
  exit 1
}
puts [format "picture: %d upper clock tree nets, %d nets on the %d worst paths (worst slack %.3f ns)" \
        $clock_nets [llength $path_nets] $::env(PICTURE_PATHS) $worst]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1600 $::env(PICTURE_OUTPUT)
exit
