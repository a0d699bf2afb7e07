# ============================================================================
# check_views.tcl  Hand-off views as a chip-level timer reads them
# ============================================================================
# Every line that starts with "view " is a record for check_views.py. Any
# other line is a message of the timer and counts against the section that
# the last "section" line opened.
set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)

proc section {title script} {
  puts "section $title"
  if {[catch {uplevel 1 $script} message]} {
    puts "error $message"
  }
}

# The models of two modes describe one cell with different arcs, and the
# timer compares every library it reads with the first one. Each mode's
# models are therefore read in a session of their own, and only the first
# session reads the netlists, parasitics and constraints.
if {$::env(VIEW_DESIGN)} {
  foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
  }

  # --------------------------------------------------------------------------
  # Netlists
  # --------------------------------------------------------------------------
  # The netlist with supplies is read first, so that the plain one is linked
  # for the parasitics and constraints below.
  foreach file [list $name.pwr.v $name.v] {
    section "netlist $file" {
      read_verilog $views/$file
      link_design $name
      foreach port [get_ports *] {
        puts "view port $file [get_full_name $port] [get_property $port direction]"
      }
    }
  }

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------
  foreach corner {slow typ fast} {
    section "spef $corner" {
      read_spef $views/${name}_$corner.spef
    }
  }

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------
  foreach mode {func shift} {
    set sdc $views/$name.$mode.sdc
    section "sdc $mode" {
      read_sdc $sdc
      set handle [open $sdc]
      set text [read $handle]
      close $handle
      foreach {match pattern} [regexp -all -inline {get_pins \{([^\}]*)\}} $text] {
        foreach pin [get_pins -quiet $pattern] {
          if {[get_property [get_cells -of_objects $pin] is_hierarchical]} {
            puts "view hierarchical $mode [get_full_name $pin]"
          } else {
            puts "view leaf $mode [get_full_name $pin]"
          }
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# Each corner has a library name of its own, so the three load side by side,
# and apart from the netlist's module of the same name.
foreach library $::env(VIEW_LIBRARIES) {
  section "liberty $library" {
    read_liberty $views/$library.lib
    foreach pin [get_lib_pins $library/$name/*] {
      puts "view libport $library [get_name $pin] [get_property $pin direction]"
    }
  }
}

puts "view done"
