# ============================================================================
# eco2_timing.tcl  Slack of the paths through the nets of ECO 2
# ============================================================================
# Times one database at one corner in a session of its own, with the
# extracted parasitics of that corner, or with the placement estimate where
# ECO2_TIMING_SPEF is "estimate". Setup is reported at the slow corner and
# hold at the fast one.
foreach lib $::env(ECO2_TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO2_TIMING_INPUT)
set ::clock_tree_built 1

proc fail {message} {
  puts "FAIL eco2 timing: $message"
  exit 1
}

if {$::env(ECO2_TIMING_SPEF) eq "estimate"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  if {![file exists $::env(ECO2_TIMING_SPEF)]} {
    fail "$::env(ECO2_TIMING_SPEF) does not exist"
  }
  read_spef $::env(ECO2_TIMING_SPEF)
  set parasitics "extracted"
}
read_sdc $::env(ECO2_TIMING_SDC)
set corner $::env(ECO2_TIMING_CORNER)
puts "eco2 timing  database $::env(ECO2_TIMING_INPUT)  corner $corner  $parasitics  [file tail $::env(ECO2_TIMING_SDC)]"

proc figure {name value} {
  if {$value eq "" || [string is alpha $value]} {
    fail "no figure for $name"
  }
  puts [format "point  %-44s %8.3f" $name $value]
}

proc pin_of {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} {
    fail "no pin $name"
  }
  return $found
}

proc worst {paths} {
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------
if {$corner eq "fast"} {
  figure "hold worst" [sta::worst_slack -min]
  figure "hold from scan_in" [worst [find_timing_paths -path_delay min -from [get_ports scan_in*] -group_path_count 1]]
  figure "hold at range_error_set_reg D" [worst [find_timing_paths -path_delay min \
    -to [pin_of $::env(ECO2_TARGET)/D] -group_path_count 1]]
  report_checks -path_delay min -from [get_ports scan_in*] -format full -digits 3
  exit 0
}

# ----------------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------------
figure "setup worst" [sta::worst_slack -max]
figure "range_error_set_reg D" [get_property [pin_of $::env(ECO2_TARGET)/D] slack_max]

# The term's last gate takes release 2.0's D function on B1 and the compare
# on A1 and A2. It exists only after the ECO.
set next_net [get_nets -quiet eco2_next_n]
if {[llength $next_net]} {
  set last [get_cells -of_objects [get_pins -of_objects $next_net -filter "direction == output"]]
  set last_name [get_full_name $last]
  figure "new term (compare to D)" [worst [find_timing_paths -path_delay max \
    -through [get_pins [list $last_name/A1 $last_name/A2]] -group_path_count 1]]
  figure "spliced D input (f to D)" [worst [find_timing_paths -path_delay max \
    -through [get_pins $last_name/B1] -group_path_count 1]]
}

foreach bit {14 15 16 17 18 19 20 21 22} {
  figure "p_x_edge\[$bit\] Q" [get_property [pin_of [format {u_coord_gen.p_x_edge\[%d\]_reg/Q} $bit]] slack_max]
}
foreach bit {0 1 2 3 4 5} {
  figure "p_beats_m1\[$bit\] Q" [get_property [pin_of [format {u_coord_gen.p_beats_m1\[%d\]_reg/Q} $bit]] slack_max]
}

set enable_pin [pin_of $::env(ECO2_LOAD_GATE)/GATE]
set enable_net [get_nets -of_objects $enable_pin]
set enable_driver [get_pins -of_objects $enable_net -filter "direction == output"]
figure "retire gate enable driver" [get_property $enable_driver slack_max]
figure "retire gate enable (gating check)" [get_property $enable_pin slack_max]

# Position loop: the step clamp's compare reads p_x_edge
figure "position loop p_x_edge to c_x" [worst [find_timing_paths -path_delay max \
  -from [get_cells u_coord_gen.p_x_edge*_reg] -to [get_cells u_coord_gen.c_x*_reg] -group_path_count 1]]

# ----------------------------------------------------------------------------
# Capacitance nearest its limit
# ----------------------------------------------------------------------------
# Release 2.0's sign-off found this bank write address register's output
# within 1% of its limit, so it is the first that a change of wiring nearby
# can break.
set heavy_pin [pin_of {u_line_buffer.u_bank_even_hi.write_address\[2\]_reg/Q}]
set heavy_net [get_nets -of_objects $heavy_pin]
figure "bank write address Q load fF" [expr {1e15 * [$heavy_net capacitance [sta::cmd_scene] max]}]
report_check_types -max_capacitance -max_slew -max_fanout -violators

report_checks -path_delay max -to [pin_of $::env(ECO2_TARGET)/D] -format full -fields {cap slew} -digits 3
if {[llength $next_net]} {
  report_checks -path_delay max -through [get_pins [list $last_name/A1 $last_name/A2]] -format full -fields {cap slew} -digits 3
}
