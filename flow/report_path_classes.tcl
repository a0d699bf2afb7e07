# ============================================================================
# report_path_classes.tcl  Timing of a database by path class
# ============================================================================
# Times one database at one corner, in a session of its own, with the
# extracted parasitics of that corner and the given functional constraints,
# and sorts the endpoints by path class. Setup is reported at the slow
# corner and hold at the fast one.
#
# Environment: CLASS_INPUT (database), CLASS_SDC, CLASS_CORNER (slow or
# fast), CLASS_LIBS (Liberty files of the corner), CLASS_SPEF (parasitics of
# the corner), CLASS_WINDOW_NS (endpoints within this slack are listed).
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASS_INPUT)
set block [ord::get_db_block]

proc fail {message} {
  puts "FAIL path classes: $message"
  exit 1
}

set corner $::env(CLASS_CORNER)
if {$corner eq "slow"} {
  set delay max
} elseif {$corner eq "fast"} {
  set delay min
} else {
  fail "corner $corner is neither slow nor fast"
}
if {![file exists $::env(CLASS_SPEF)]} {
  fail "$::env(CLASS_SPEF) does not exist"
}
set ::clock_tree_built 1
read_spef $::env(CLASS_SPEF)
read_sdc $::env(CLASS_SDC)

# ----------------------------------------------------------------------------
# Register sets
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] window_registers.tcl]
foreach name {window records staging control} {
  if {![llength [set $name]]} {
    fail "no $name registers found"
  }
}
set loop_ends [concat $window $records]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
if {[llength $macros] != 5} {
  fail "[llength $macros] macros, where the block has five SRAMs"
}
set bank_outputs [get_pins -of_objects [get_cells -filter "ref_name == $::env(BANK_MACRO)" *] \
                    -filter "direction == output"]
if {![llength $bank_outputs]} {
  fail "no output pins on the $::env(BANK_MACRO) banks"
}

# The bank capture registers are the endpoints of the paths from the bank
# outputs, found at the slow corner where they are longest.
set capture {}
foreach end [find_timing_paths -through $bank_outputs -path_delay max -group_path_count 5000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [[$end vertex] pin]
  if {![$pin is_top_level_port]} {
    lappend capture [get_full_name [$pin instance]]
  }
}
if {![llength $capture]} {
  fail "no register captures a bank output"
}
foreach name {loop_ends control} {
  set names($name) {}
  foreach cell [set $name] {
    dict set names($name) [get_full_name $cell] 1
  }
}
foreach cell $capture {
  dict set names(capture) $cell 1
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# A path takes the first class that it fits, in the order listed.
set classes {
  sram_read      "SRAM read capture"
  sram_inputs    "SRAM address, data and enables"
  gate_enables   "Clock gate enables"
  ports          "Ports"
  window_loop    "Window-advance loop, window and records"
  loop_control   "Window-advance loop, issue and staging control"
  bank_transport "Bank transport"
  lane_select    "Lane pixel select"
  fetch_control  "Fetch and allocation control"
  coordinates    "Coordinate generator"
  other          "Other"
}

proc path_class {start end_pin} {
  global names
  set start_inst [expr {[$start is_top_level_port] ? "" : [$start instance]}]
  set end_inst [expr {[$end_pin is_top_level_port] ? "" : [$end_pin instance]}]
  if {$start_inst ne "" && [[[sta::sta_to_db_inst $start_inst] getMaster] isBlock]} {
    return sram_read
  }
  if {$end_inst ne "" && [[[sta::sta_to_db_inst $end_inst] getMaster] isBlock]} {
    return sram_inputs
  }
  if {$end_inst ne "" && [is_clock_gate [sta::sta_to_db_inst $end_inst]]} {
    return gate_enables
  }
  if {$start_inst eq "" || $end_inst eq ""} {
    return ports
  }
  set start_name [get_full_name $start_inst]
  set end_name [get_full_name $end_inst]
  # The loop's ends close it from whichever register a path starts, since
  # flat synthesis gives some of the window block's free-running registers
  # lane names.
  if {[dict exists $names(loop_ends) $end_name]} {
    return window_loop
  }
  if {[dict exists $names(control) $end_name]} {
    return loop_control
  }
  if {[dict exists $names(capture) $start_name]} {
    return bank_transport
  }
  if {[string match *u_lane.* $end_name]} {
    return lane_select
  }
  if {[string match u_fetch_ctrl.* $end_name]} {
    return fetch_control
  }
  if {[string match u_coord_gen.* $end_name]} {
    return coordinates
  }
  return other
}

# ----------------------------------------------------------------------------
# Anatomy of a path
# ----------------------------------------------------------------------------
# The path is read from the timer's own report of it: a line with a load and
# a slew is a driver (cell delay), one with a slew alone an input pin (wire
# delay). The launch is the startpoint's clock or input delay line.
report_checks -path_delay $delay -format full -fields {capacitance slew input_pins} -digits 3 \
  -group_path_count 1 > /dev/null

# A path starts at its launching register, SRAM or input port, not at the
# clock port above the register. The path's pins run from the endpoint back.
proc path_start {pins} {
  foreach pin [lreverse $pins] {
    if {![$pin is_top_level_port]} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[is_register $inst] || [[$inst getMaster] isBlock]} {
        return $pin
      }
    } elseif {[get_full_name $pin] ni {clk ring_clk}} {
      return $pin
    }
  }
  fail "a path to [get_full_name [lindex $pins 0]] has no start"
}

proc anatomy {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set start [path_start [[$end path] pins]]
  set start_inst [expr {[$start is_top_level_port] ? "" : [get_full_name [$start instance]]}]
  set cell_delay 0.0
  set wire_delay 0.0
  set logic 0
  set cells 0
  set worst_stage {0.0 0.0 -}
  set buffer_delay 0.0
  set buffers 0
  set launch_delay 0.0
  set in_data 0
  set latencies {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> latency]} {
      lappend latencies $latency
      continue
    }
    if {[string match "*data arrival time*" $line]} {
      set in_data [expr {$in_data ? 2 : 0}]
      continue
    }
    if {$in_data == 2} {
      continue
    }
    if {![regexp {^\s*((?:-?[\d.]+\s+)*)(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} \
            $line -> leading stage time pin cell]} {
      continue
    }
    set numbers [regexp -all -inline {\S+} $leading]
    set is_driver [expr {[llength $numbers] >= 2}]
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {!$in_data} {
      if {$start_inst eq "" || $inst eq $start_inst} {
        set in_data 1
      }
      continue
    }
    if {$is_driver} {
      if {$inst eq $start_inst} {
        set launch_delay $stage
        continue
      }
      set cell_delay [expr {$cell_delay + $stage}]
      incr cells
      if {![string match sg13g2_buf* $cell] && ![string match sg13g2_inv* $cell]} {
        incr logic
      }
      if {[string match sg13g2_buf* $cell]} {
        set buffer_delay [expr {$buffer_delay + $stage}]
        incr buffers
      }
      if {$stage > [lindex $worst_stage 0]} {
        set worst_stage [list $stage [lindex $numbers 0] $cell]
      }
    } else {
      set wire_delay [expr {$wire_delay + $stage}]
    }
  }
  if {!$in_data} {
    fail "the report of the path to [get_full_name [[$end vertex] pin]] has no data path"
  }
  # Launch latency less capture latency: positive skew takes setup margin,
  # negative skew takes hold margin. An input port has no launch latency.
  if {[llength $latencies] == 2} {
    set skew [expr {[lindex $latencies 0] - [lindex $latencies 1]}]
  } elseif {[llength $latencies] == 1 && $start_inst eq ""} {
    set skew [expr {-[lindex $latencies 0]}]
  } else {
    fail "the report of the path to [get_full_name [[$end vertex] pin]] has [llength $latencies] clock latencies"
  }
  return [list $launch_delay $cell_delay $wire_delay $cells $logic $worst_stage $skew \
            [list $buffers $buffer_delay]]
}

# The cause of a class's worst path, by these rules in order: a start at an
# SRAM is its access; a path with no cell after its launch (hold) is
# named so, unless clock skew takes the margin; one stage over 0.6 ns driving over 50 fF is a weak
# cell on a long wire; buffers taking over a quarter of the data path are
# a fanout tree over a long wire; a capture clock over 0.1 ns early (setup)
# or late (hold) is clock skew; wire over a quarter of the data path is
# wire; the rest is logic depth.
proc cause {class anatomy} {
  lassign $anatomy launch cell_delay wire cells logic worst_stage skew buffering
  lassign $worst_stage stage load cell
  lassign $buffering buffers buffer_delay
  if {$class eq "sram_read"} {
    return [format "SRAM access %.2f ns" $launch]
  }
  if {$cells == 0 && !($::delay eq "min" && $skew < -0.1)} {
    return "no cell between the registers"
  }
  if {$stage > 0.6 && $load > 0.05} {
    return [format "wire: %s %.2f ns into %.0f fF" $cell $stage [expr {$load * 1000}]]
  }
  if {$buffer_delay > 0.25 * ($cell_delay + $wire)} {
    return [format "fanout and wire: %d buffers %.2f ns" $buffers $buffer_delay]
  }
  if {($::delay eq "max" && $skew > 0.1) || ($::delay eq "min" && $skew < -0.1)} {
    return [format "clock skew %.2f ns" $skew]
  }
  if {$wire > 0.25 * ($cell_delay + $wire)} {
    return [format "wire %.2f of %.2f ns" $wire [expr {$cell_delay + $wire}]]
  }
  return [format "logic depth %d cells" $logic]
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
set window_ns $::env(CLASS_WINDOW_NS)
set ends [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 \
            -slack_max $window_ns -unique_paths_to_endpoint]
set listed [open $::env(CLASS_ENDPOINTS) w]
foreach {class title} $classes {
  set count($class) 0
  set failing($class) 0
  set tns($class) 0.0
}
foreach end $ends {
  set pins [[$end path] pins]
  set end_pin [[$end vertex] pin]
  set start [path_start $pins]
  set class [path_class $start $end_pin]
  set slack [sta::time_sta_ui [$end slack]]
  incr count($class)
  if {$slack < 0.0} {
    incr failing($class)
    set tns($class) [expr {$tns($class) + $slack}]
  }
  if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack [get_full_name $start] [get_full_name $end_pin] [anatomy $end]]
  }
  puts $listed [format "%-15s %8.3f %s -> %s" $class $slack [get_full_name $start] [get_full_name $end_pin]]
}
close $listed

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set check [expr {$delay eq "max" ? "setup" : "hold"}]
puts "path classes  database  $::env(CLASS_INPUT)"
puts "path classes  corner    $corner, $check, [file tail $::env(CLASS_SDC)], RC from [file tail $::env(CLASS_SPEF)]"
puts [format "path classes  worst     %.3f ns, total negative %.3f ns" \
        [sta::worst_slack -$delay] [sta::total_negative_slack -$delay]]
puts [format "path classes  listed    endpoints within %.2f ns of failing: %d" $window_ns [llength $ends]]
puts ""
puts [format "%-15s %8s %7s %6s %8s %6s %6s %6s %6s  %s" \
        class worst listed fail tns cells logic wire skew "cause / worst endpoint"]
foreach {class title} $classes {
  if {![info exists worst($class)]} {
    puts [format "%-15s %8s %7d %6d %8.3f" $class "> $window_ns" 0 0 0.0]
    continue
  }
  lassign $worst($class) slack start end anatomy
  lassign $anatomy launch cell_delay wire cells logic worst_stage skew
  puts [format "%-15s %8.3f %7d %6d %8.3f %6d %6d %6.2f %6.2f  %s" $class $slack $count($class) \
          $failing($class) $tns($class) $cells $logic $wire $skew [cause $class $anatomy]]
  puts [format "%-15s %8s %7s %6s %8s %6s %6s %6s %6s  %s -> %s" "" "" "" "" "" "" "" "" "" $start $end]
}

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------
# Worst slack of the paths from the inputs and to the outputs of each
# interface, at this corner and check.
proc port_worst {direction ports} {
  set pins [expr {$direction eq "from" ? [all_inputs] : [all_outputs]}]
  set chosen {}
  foreach port $pins {
    foreach pattern $ports {
      if {[string match $pattern [get_full_name $port]]} {
        lappend chosen $port
        break
      }
    }
  }
  if {![llength $chosen]} {
    return [list - 0]
  }
  set found [find_timing_paths -$direction $chosen -path_delay $::delay -group_path_count 1 -sort_by_slack]
  if {![llength $found]} {
    return [list - [llength $chosen]]
  }
  return [list [format %.3f [sta::time_sta_ui [[lindex $found 0] slack]]] [llength $chosen]]
}

puts ""
puts [format "%-10s %-44s %8s %6s %8s %6s" interface ports inputs count outputs count]
foreach {name ports} {
  source  {src_*}
  output  {out_*}
  mesh    {mesh_*}
  ring    {ring_in ring_shift ring_update ring_out ring_rst_n}
  reset   {rst_n}
  scan    {scan_*}
  test    {test_mode}
} {
  lassign [port_worst from $ports] input inputs
  lassign [port_worst to $ports] output outputs
  puts [format "%-10s %-44s %8s %6d %8s %6d" $name $ports $input $inputs $output $outputs]
}
