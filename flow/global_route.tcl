# ============================================================================
# global_route.tcl  Global route, routed repair and antenna repair
# ============================================================================
set ::clock_tree_built 1
set stage_input 6_post_cts.odb
set stage_sdc $::env(SDC_FLOW)
source $::env(FLOW_DIR)/load.tcl

# The kit's Metal5 capacitance is about half of what the extraction gives
# (0.086 against 0.19 fF/um on the W1K derivative's run K3), which hides
# long Metal5 nets from the repair below. A release may give fitted values
# in LAYER_RC_TCL; releases 1.0 to 3.0 keep the kit's.
if {[info exists ::env(LAYER_RC_TCL)]} {
  source $::env(LAYER_RC_TCL)
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(REPORT_DIR)

# Metal2 carries the cell pin access and Metal3 the row-crossing escapes, so
# the lower layers keep more of their tracks free than the upper ones.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow is counted from the router's own report and stops the stage, so
# that detailed routing never starts on a congested plan. An incremental
# route prints no report, and there the router's own error on congestion
# stops the stage.
proc stop_with_database {message} {
  puts "\[ERROR FLOW\] $message"
  write_db $::env(BUILD_DIR)/7_grt_failed.odb
  exit 1
}

proc reroute_changes {} {
  global_route -start_incremental
  detailed_placement
  if {[catch {global_route -end_incremental} message]} {
    stop_with_database "incremental global route: $message"
  }
}

# Setup repair can string a chain of rebuffer cells in series on one net and
# then fail on the path through it (the W1K derivative's run K2: 23 buffers
# within 20 um ahead of a lane's adder, -0.08 ns). Where GRT_CHAIN_CELLS is
# set, chains of that many buffers or more that lie within a box of
# GRT_CHAIN_SPAN_UM half-perimeter are taken out after each setup repair.
# Repeaters along a long wire span more and stay. Releases 1.0 to 3.0 leave
# it unset.
proc remove_buffer_chains {} {
  if {![info exists ::env(GRT_CHAIN_CELLS)]} {
    return
  }
  set block [ord::get_db_block]
  set next [dict create]
  set fed [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0
          && [string match rebuffer* [[lindex $loads 0] getName]]} {
        dict set next [$inst getName] [[lindex $loads 0] getName]
        dict set fed [[lindex $loads 0] getName] 1
      }
    }
  }
  set names {}
  dict for {head load} $next {
    if {[dict exists $fed $head]} {
      continue
    }
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] < $::env(GRT_CHAIN_CELLS)} {
      continue
    }
    set xs {}
    set ys {}
    foreach name $chain {
      lassign [[$block findInst $name] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])
                    / double([$block getDbUnitsPerMicron])}]
    if {$span <= $::env(GRT_CHAIN_SPAN_UM)} {
      lappend names {*}$chain
    }
  }

  # remove_buffers with no names strips every buffer, the clock tree too
  puts "buffer chains: [llength $names] buffers removed"
  if {[llength $names]} {
    remove_buffers {*}$names
    reroute_changes
    estimate_parasitics -global_routing
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $reports/7_congestion.rpt -verbose
set log [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
  stop_with_database "no overflow total in the global route report"
}
puts "global route overflow $overflow"
if {$overflow > 0} {
  stop_with_database "global route overflow $overflow"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
reroute_changes
estimate_parasitics -global_routing
remove_buffer_chains

repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -allow_setup_violations
reroute_changes
estimate_parasitics -global_routing

# The hold buffers took the lane select paths from -0.003 to -0.135 ns, so
# setup is repaired once more on the rerouted nets. The electrical repair
# then runs again with the wider margins, because on the long nets to the
# banks the extracted slew and load came out up to 35% above this stage's
# estimate.
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
reroute_changes
estimate_parasitics -global_routing
remove_buffer_chains

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $reports/7_antennas.txt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_stage 7_grt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_grt_electrical.txt
source $::env(FLOW_DIR)/report_timing.tcl

global_connect
write_db $::env(BUILD_DIR)/7_grt.odb.tmp
