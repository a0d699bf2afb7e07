# ============================================================================
# report_window_loop.tcl  Slow-corner timing of the window-advance loop
# ============================================================================
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_db $::env(LOOP_INPUT)
set block [ord::get_db_block]

proc fail {message} {
  puts "FAIL window loop: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Clock tree and parasitics
# ----------------------------------------------------------------------------
# Before the tree is built, the clock port drives registers and clock gates
# directly. After it, only tree buffers hang on the port's net.
set ::clock_tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    set ::clock_tree_built 0
  }
}

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
# The timer reads extracted parasitics only from SPEF, so the routed case
# takes the final stage's slow-corner file beside the database, or extracts
# and reads back its own. The kit's rules are nominal, and the slow corner
# scales them by 12%, the spread of the kit's other rule sets.
set spef [file join [file dirname $::env(LOOP_INPUT)] final_slow.spef]
if {$routed && [file exists $spef]} {
  read_spef $spef
  set rc "read from $spef"
} elseif {$routed} {
  set spef [file rootname $::env(LOOP_INPUT)]_loop_slow.spef
  define_process_corner -ext_model_index 0 $::env(RCX_RULES)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $spef
  read_spef $spef
  set rc "extracted from the routing, nominal rules scaled by 1.12"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set rc "estimated from global routing"
} else {
  estimate_parasitics -placement
  set rc "estimated from placement"
}
read_sdc $::env(LOOP_SDC)

# ----------------------------------------------------------------------------
# Registers of the window block
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] window_registers.tcl]

foreach name {window records staging control} {
  if {![llength [set $name]]} {
    fail "no $name registers found"
  }
}

# The staging and row-start words load from the line buffer, so they start
# loop paths but end none.
set sources [concat $window $records $staging $control]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# Cells from the launching register's output to the endpoint. The path's
# pins run from the endpoint back to the clock source.
proc depth {path} {
  set cells 0
  set logic 0
  set launch ""
  foreach pin [$path pins] {
    if {![$pin is_driver] || [$pin is_top_level_port]} {
      continue
    }
    if {[is_register [sta::sta_to_db_inst [$pin instance]]]} {
      set launch $pin
      break
    }
    incr cells
    if {![is_buffer_or_inverter [$pin instance]]} {
      incr logic
    }
  }
  if {$launch eq ""} {
    fail "a path has no launching register"
  }
  return [list $cells $logic $launch]
}

# A path end lives only until the next search, so each row keeps plain values
proc worst_row {name count sources ends} {
  set found [find_timing_paths -from $sources -to $ends -path_delay max -group_path_count 1]
  if {![llength $found]} {
    return {}
  }
  set end [lindex $found 0]
  return [list $name $count [sta::time_sta_ui [$end slack]] {*}[depth [$end path]] [[$end vertex] pin]]
}

set rows {}
foreach name {window records control} {
  set row [worst_row $name [llength [set $name]] $sources \
             [get_pins -of_objects [set $name] -filter "lib_pin_name == D"]]
  if {![llength $row]} {
    fail "no timed path from the window block's registers to its $name registers"
  }
  lappend rows $row
}
set worst [lindex [lsort -real -index 2 $rows] 0]

# The block's clock gate enables close the same loop and are listed beside it
set gates [get_pins -of_objects [get_cells u_window.*] -filter "lib_pin_name == GATE"]
set gate_row [worst_row gates [llength $gates] $sources $gates]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "window loop  database   $::env(LOOP_INPUT)"
puts "window loop  corner     slow, [file tail $::env(LOOP_SDC)], [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks"
puts "window loop  RC         $rc"
puts [format "window loop  registers  %d window, %d records, %d staging, %d control" \
  [llength $window] [llength $records] [llength $staging] [llength $control]]
puts ""
puts [format "%-8s %9s %9s %6s %6s  %s" ends endpoints slack cells logic "worst endpoint"]
foreach row [concat $rows [list $gate_row]] {
  if {![llength $row]} {
    continue
  }
  lassign $row name count slack cells logic launch end
  puts [format "%-8s %9d %9.3f %6d %6d  %s" $name $count $slack $cells $logic [get_full_name $end]]
}

lassign $worst name count slack cells logic launch end
puts ""
puts [format "window loop  slack %.3f ns  cells %d  logic cells %d without buffers and inverters" $slack $cells $logic]
puts ""
report_checks -from [$launch instance] -to $end -path_delay max -format full_clock_expanded \
  -fields {fanout capacitance slew input_pins} -digits 3
