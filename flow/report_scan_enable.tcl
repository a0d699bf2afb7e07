# ============================================================================
# report_scan_enable.tcl  Scan enable tree timing at one corner
# ============================================================================
# One corner and one mode are loaded in each session, as sign-off times
# them, because a pin's arrival and slew are otherwise the worst over the
# corners, and a second SDC read on top of the first would merge the modes.
set ::clock_tree_built 1
set corner $::env(SE_CORNER)
set sdc $::env(SE_SDC)
set mode [lindex [split [file tail $sdc] .] end-1]
set port_name $::env(SCAN_ENABLE)

proc fail {message} {
  puts "FAIL scan enable: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries, database and parasitics
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(SE_INPUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

set spef [file join [file dirname $::env(SE_INPUT)] final_$corner.spef]
if {![file exists $spef]} {
  fail "$spef does not exist"
}
read_spef $spef
read_sdc $sdc

set out [open $::env(SE_REPORT) w]
puts $out [format "%-16s %s" database $::env(SE_INPUT)]
puts $out [format "%-16s %s" parasitics $spef]
puts $out [format "%-16s %s" constraints $sdc]
puts $out [format "%-16s %s" corner $corner]
puts $out [format "%-16s %s" mode $mode]

# ----------------------------------------------------------------------------
# Worst slack over the design
# ----------------------------------------------------------------------------
proc worst_end {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no timed path for find_timing_paths $args"
  }
  set end [lindex $ends 0]
  return [format "%9.3f  %s" [sta::time_sta_ui [$end slack]] [get_full_name [[$end vertex] pin]]]
}

puts $out [format "%-16s %s" setup [worst_end -path_delay max]]
puts $out [format "%-16s %s" hold [worst_end -path_delay min]]

# The functional constraints hold scan_en low, so its tree has no arrival
# there and is measured in shift alone.
if {$mode ne "shift"} {
  close $out
  exit 0
}

# ----------------------------------------------------------------------------
# Tree from the port
# ----------------------------------------------------------------------------
# Buffers and inverters are followed from the port's net. Every other input
# pin on the way is a load, with its stage count and its inversion parity.
set port [$block findBTerm $port_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "port $port_name has no net"
}

set repeaters [dict create]
proc repeater_kind {master} {
  global repeaters
  set name [$master getName]
  if {![dict exists $repeaters $name]} {
    set lib_cell [get_lib_cells -quiet */$name]
    set kind ""
    if {[llength $lib_cell] && [get_property $lib_cell is_buffer]} {
      set kind buffer
    } elseif {[llength $lib_cell] && [get_property $lib_cell is_inverter]} {
      set kind inverter
    }
    dict set repeaters $name $kind
  }
  return [dict get $repeaters $name]
}

set buffers [dict create]
set load_kinds [dict create]
set loads {}
set drivers [list $port_name]
set front [list [list [$port getNet] 0 0]]
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net depth parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set repeater [repeater_kind $master]
      if {$repeater eq ""} {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set kind "[$master getName]/[[$iterm getMTerm] getName]"
        lappend loads [list $name $kind $depth $parity]
        dict incr load_kinds $kind
        continue
      }
      dict incr buffers [$master getName]
      set inverts [expr {$repeater eq "inverter"}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend drivers [string map {\\ ""} "[$inst getName]/[[$output getMTerm] getName]"]
          lappend next [list [$output getNet] [expr {$depth + 1}] [expr {$parity ^ $inverts}]]
        }
      }
    }
  }
  set front $next
}
if {![llength $loads]} {
  fail "no load found behind $port_name"
}

# A tree net without extracted parasitics would be timed from estimates.
# The timer lists driver pins without the escapes that OpenDB names keep.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set missing 0
foreach line [split $unannotated "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && $pin in $drivers} {
    incr missing
  }
}
if {$missing} {
  fail "tree drivers without parasitics in $spef: $missing"
}

set buffer_count [tcl::mathop::+ 0 {*}[dict values $buffers]]
set depths [lmap load $loads {lindex $load 2}]
puts $out [format "%-16s %d  %s" loads [llength $loads] $load_kinds]
puts $out [format "%-16s %d  %s" buffers $buffer_count $buffers]
puts $out [format "%-16s %d" depth_max [tcl::mathfunc::max {*}$depths]]
puts $out [format "%-16s %d" depth_min [tcl::mathfunc::min {*}$depths]]

# ----------------------------------------------------------------------------
# Setup and hold at the scan enable pins
# ----------------------------------------------------------------------------
set load_pins [lmap load $loads {get_pins [lindex $load 0]}]
puts $out [format "%-16s %s" se_setup [worst_end -path_delay max -to $load_pins]]
puts $out [format "%-16s %s" se_hold [worst_end -path_delay min -to $load_pins]]

# ----------------------------------------------------------------------------
# Slew at the loads
# ----------------------------------------------------------------------------
# The pins of one cell's input share a limit, so it is read from the
# timer's own slew check on one of them.
set limits [dict create]
foreach load $loads pin $load_pins {
  set kind [lindex $load 1]
  set name [get_full_name $pin]
  if {[dict exists $limits $kind]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  sta::redirect_string_begin
  report_check_types -max_slew -verbose -digits 4 -net $net -max_count [llength [get_pins -of_objects $net]]
  set text [sta::redirect_string_end]
  set start [string first "Pin $name " $text]
  if {$start < 0 || ![regexp -start $start {max slew\s+([0-9.]+)} $text -> limit]} {
    fail "no slew limit found for $kind at $name"
  }
  dict set limits $kind $limit
}

set slews {}
set over 0
set worst_slew -1.0
foreach load $loads pin $load_pins {
  set kind [lindex $load 1]
  set slew [get_property $pin slew_max]
  set limit [dict get $limits $kind]
  lappend slews $slew
  if {$slew > $limit} {
    incr over
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
    set worst_slew_limit $limit
  }
}
puts $out [format "%-16s %9.3f  %s" slew_worst $worst_slew $worst_slew_pin]
puts $out [format "%-16s %9.3f" slew_limit $worst_slew_limit]
puts $out [format "%-16s %d" slew_over $over]

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# Insertion is the tree's own delay, so the OCV derates that the slack above
# carries are removed first. Each load edge is taken against the port edge
# that launched it, which is the other one behind an odd count of inverters.
unset_timing_derate
set port_pin [sta::find_pin $port_name]

# A property read alone, after the derates changed, returned no arrival at
# some loads, so a full search is run first.
sta::worst_slack -max

proc arrival {pin side edge} {
  set value [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no $side $edge arrival at [get_full_name $pin] ($value)"
  }
  return $value
}

set listing [open [file rootname $::env(SE_REPORT)]_loads.txt w]
puts $listing [format "%5s %9s %9s %7s  %s" depth late early slew pin]
set late_worst -1e9
set early_worst 1e9
foreach load $loads pin $load_pins slew $slews {
  lassign [lrange $load 2 3] depth parity
  set name [get_full_name $pin]
  set late -1e9
  set early 1e9
  foreach edge {rise fall} source {fall rise} {
    if {!$parity} {
      set source $edge
    }
    set late [expr {max($late, [arrival $pin max $edge] - [arrival $port_pin max $source])}]
    set early [expr {min($early, [arrival $pin min $edge] - [arrival $port_pin min $source])}]
  }
  puts $listing [format "%5d %9.3f %9.3f %7.3f  %s" $depth $late $early $slew $name]
  if {$late > $late_worst} {
    set late_worst $late
    set late_pin $name
  }
  if {$early < $early_worst} {
    set early_worst $early
    set early_pin $name
  }
}
close $listing
puts $out [format "%-16s %9.3f  %s" insertion_max $late_worst $late_pin]
puts $out [format "%-16s %9.3f  %s" insertion_min $early_worst $early_pin]
close $out
