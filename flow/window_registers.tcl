# ============================================================================
# window_registers.tcl  Registers of the window block, found by their clocks
# ============================================================================
# Sourced by the window-advance loop report and the path class report after
# the database and libraries are read. Sets window, records, staging and
# control to lists of register cells.

proc is_clock_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] && ![is_clock_gate $inst]}]
}

proc is_buffer_or_inverter {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

# Registers below a clock gate, through the tree buffers after it
proc gated_registers {gate} {
  set registers {}
  set nets [list [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [get_cells [$inst getName]]
      if {[is_register $inst]} {
        lappend registers $cell
      } elseif {[is_buffer_or_inverter $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

# A clock tree that clones a gate names the copies GATE_clone_N, and each
# copy clocks a share of the gate's registers, so every pattern takes them.
proc registers_behind {patterns} {
  set registers {}
  foreach pattern $patterns {
    foreach gate [get_cells ${pattern}*] {
      if {![is_clock_gate [sta::sta_to_db_inst $gate]]} {
        continue
      }
      lappend registers {*}[gated_registers $gate]
    }
  }
  return $registers
}

# Flat synthesis names a register after one of the nets on its output, so
# the window registers carry lane names and the release pointers top-level
# ones. Gated registers are therefore found through their clock gate.
# The window registers and the settled flag load together.
set window [registers_behind u_window.u_window_gate.u_cell]
set records [registers_behind u_window.g_record*.u_record_gate.u_cell]
set staging [registers_behind {u_window.g_parity*.g_word*.u_word_gate.u_cell
                               u_window.g_parity*.g_start*.u_start_gate.u_cell}]

# Issue, credit, stall and slot state on the free-running clock
set control {}
foreach cell [get_cells {u_window.* release_slot_even* release_slot_odd*}] {
  if {[is_register [sta::sta_to_db_inst $cell]] && $cell ni $window && $cell ni $records && $cell ni $staging} {
    lappend control $cell
  }
}

# Every register below one of the block's gates must be in one of the sets
foreach gate [get_cells u_window.*] {
  if {![is_clock_gate [sta::sta_to_db_inst $gate]]} {
    continue
  }
  foreach register [gated_registers $gate] {
    if {$register ni $window && $register ni $records && $register ni $staging} {
      fail "[get_full_name $register] below [get_full_name $gate] is in no set of the window block"
    }
  }
}
