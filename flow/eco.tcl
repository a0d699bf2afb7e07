# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================
set ::clock_tree_built 1
set stage_input 8_route.odb
set stage_sdc $::env(SDC_FLOW)
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The routed database was extracted in a session of its own.
read_spef -corner slow $::env(BUILD_DIR)/8_route_slow.spef
read_spef -corner fast $::env(BUILD_DIR)/8_route_fast.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_eco_electrical_before.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell's master and place are noted first, so that only the nets of
# new, resized or moved cells are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -allow_setup_violations

# Slew and load limits are met by taking drivers up in size, never by new
# buffers. A net that a buffer splits has no extracted parasitics until it
# is routed, so the electrical repair sized such buffers on no wire at all.
# One of them, a sg13g2_buf_1 on a bank address pin, came out at 0.629 ns in
# sign-off against the pin's 0.595 ns.
proc upsize_drivers {check macro_pins_only} {
  sta::redirect_string_begin
  report_check_types $check -violators -no_line_splits
  set report [sta::redirect_string_end]
  set upsized 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name value]} {
      continue
    }
    set pin [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$macro_pins_only && ![[[$pin getInst] getMaster] isBlock]} {
      continue
    }
    set driver [[$pin getNet] getFirstDriverInst]
    if {$driver eq "NULL" || ![regexp {^(.*_)(\d+)$} [[$driver getMaster] getName] -> base size]} {
      continue
    }
    foreach larger {2 4 8 16} {
      if {$larger > $size && [[ord::get_db] findMaster $base$larger] ne "NULL"} {
        replace_cell [$driver getName] $base$larger
        puts "eco $check at $pin_name, $value: [$driver getName] to $base$larger"
        incr upsized
        break
      }
    }
  }
  return $upsized
}

for {set round 1} {$round <= 3 && [upsize_drivers -max_slew 0] + [upsize_drivers -max_capacitance 0]} {incr round} {
}

# Macro pins are held to their limit less the slew margin, which a
# design-wide limit gives them, and pins of other cells are left out of
# that round.
set_max_transition $::env(ECO_MACRO_SLEW_NS) [current_design]
for {set round 1} {$round <= 3 && [upsize_drivers -max_slew 1]} {incr round} {
}

# Cells that are unchanged stay where they are while the new and resized
# ones are legalized.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco cells changed, nets rerouted: [dict size $touched]"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set route_args [list -droute_end_iter $::env(DRT_END_ITER) -output_drc $reports/8_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= $::env(DRT_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement -verbose
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/8_eco_antennas.txt

set violations 0
if {[file exists $reports/8_eco_drc.rpt]} {
  set handle [open $reports/8_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route violations $violations"

global_connect
write_db $::env(BUILD_DIR)/8_eco.odb.tmp
