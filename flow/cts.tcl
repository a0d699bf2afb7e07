# ============================================================================
# cts.tcl  Clock tree synthesis and SRAM clock pins
# ============================================================================
set stage_input 5_place.odb
set stage_sdc $::env(SDC_FLOW)
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# A bank's read access leaves about 1 ns for the wire to its capture
# registers and their setup, so its clock pins must not be later than the
# capture clock. The tree builder would give the macros a tree of their own,
# balanced to the registers through a chain of delay buffers. Instead every
# SRAM's clock pins are taken off the clock before the tree is built and
# driven afterwards from the tree net one level above the clock gate of its
# read-capture registers, which puts them about a leaf buffer, the gate and
# the gated branch ahead of those registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set capture_gate ""
  foreach iterm [$macro getITerms] {
    if {$capture_gate ne "" || ![string match *_DOUT* [[$iterm getMTerm] getName]]
        || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [[$flop getMaster] findMTerm CLK] ne "NULL"} {
        set capture_gate [[[$flop findITerm CLK] getNet] getFirstDriverInst]
        break
      }
    }
  }
  if {$capture_gate in {"" NULL} || ![string match *slgcp* [[$capture_gate getMaster] getName]]} {
    puts "\[ERROR FLOW\] no read-capture clock gate found for [$macro getName]"
    exit 1
  }
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend pins $iterm
    }
  }
  lappend macro_clocks [list $macro $pins $capture_gate]
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# Liberty limits every pin to a fanout of 8, clock nets included, so leaf
# clusters hold at most 8 sinks and long trunks are buffered at a fixed
# distance.
set balance {}
if {!$::env(CTS_BALANCE_GATED)} {
  set balance -no_insertion_delay
}
clock_tree_synthesis \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -tree_buf $::env(CTS_TREE_BUF) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUF) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  {*}$balance \
  -apply_ndr none

# ----------------------------------------------------------------------------
# Tree nets over the fanout limit
# ----------------------------------------------------------------------------
# Where a gated branch is compact, the builder leaves out the buffers of its
# middle levels, and one buffer drove all 16 leaf buffers of each strip
# writer slot. The loads of such a net are split by position into groups of
# at most 8, each behind a buffer like the driver.
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstDriverInst]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
      || [[$driver getMaster] getName] ni $::env(CTS_BUF_LIST)} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set buffer [odb::dbInst_create $block [$driver getMaster] clock_split_$split]
    set branch [odb::dbNet_create $block clock_split_net_$split]
    $branch setSigType CLOCK
    set x 0
    set y 0
    foreach load $group {
      set iterm [lindex $load 1]
      lassign [$iterm getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
  puts [format "clock net %-48s %d loads split over %d buffers" [$net getName] [llength $loads] $groups]
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the tree
# ----------------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own beside its clock pins, fed from
# the net above its capture gate's leaf buffer. Hung on that net directly,
# the pins of a bank saw 210 ps of slew at the typical corner.
set buffer_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUF)]
set index 0
foreach entry $macro_clocks {
  lassign $entry macro pins capture_gate
  set gate_net [[$capture_gate findITerm CLK] getNet]
  set tree_net $gate_net
  set leaf [$gate_net getFirstDriverInst]
  if {$leaf ne "NULL" && [string match sg13g2_buf* [[$leaf getMaster] getName]]} {
    set tree_net [[$leaf findITerm A] getNet]
  }
  if {[llength [$tree_net getITerms]] >= $fanout_limit + 1} {
    set tree_net $gate_net
  }
  if {[llength [$tree_net getITerms]] >= $fanout_limit + 1} {
    puts "\[ERROR FLOW\] no tree net with room for the clock buffer of [$macro getName]"
    exit 1
  }

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm X] connect $net
  set box [[lindex $pins 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  foreach iterm $pins {
    $iterm connect $net
  }
  puts [format "macro %-44s clock buffer on %s" [$macro getName] [$tree_net getName]]
  incr index
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
write_db $::env(BUILD_DIR)/6_cts.odb.tmp
