# ============================================================================
# eco1_picture.tcl  Layout picture with the scan enable nets highlighted
# ============================================================================
# Runs in openroad -gui, since net highlights exist only there.
read_db $::env(PICTURE_INPUT)
set block [ord::get_db_block]

# Scan enable nets by depth
# Each net reached from the port through buffers is highlighted in the
# colour of its depth, so that the levels of a tree stand apart.
set nets [list [[$block findBTerm $::env(SCAN_ENABLE)] getNet]]
set depth 0
set count 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    gui::highlight_net [$net getName] [expr {min($depth, 7)}]
    incr count
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
  incr depth
}
puts "picture: $count scan enable nets in $depth levels"

# Picture
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1600 $::env(PICTURE_OUTPUT)
exit
