# ============================================================================
# picture_1v2.tcl  Layout picture with clock tree and spare cells
# ============================================================================
# Runs in openroad -gui, since net and cell highlights exist only there.
read_db $::env(PICTURE_INPUT)
set block [ord::get_db_block]

# Clock nets by role
# The tree stage names its nets by role, and the nets out of the clock
# gates keep their names. The H-tree, local, gate and branch nets each get a
# colour of their own, and the spare cells the last one. The leaf nets are
# left out, because they would cover the rest.
set colours {root 0 htree 0 tap 0 sram 0 local 1 standin 3 trunk 3}
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  set driver [$net getFirstDriverInst]
  if {[regexp {^clock_net_(?:clk|ring_clk)_([a-z]+)[0-9]*_[0-9]+$} $name -> role]
      && [dict exists $colours $role]} {
    gui::highlight_net $name [dict get $colours $role]
    incr count
  } elseif {$driver ne "NULL" && [string match *lgcp* [[$driver getMaster] getName]]} {
    gui::highlight_net $name 2
    incr count
  }
}

set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 7
    incr spares
  }
}
puts "picture: $count clock nets, $spares spare cells"

# Picture
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1600 $::env(PICTURE_OUTPUT)
exit
