source $::env(FLOW_DIR)/platform.tcl
fconfigure stdout -buffering line

proc fail {message} {
  puts "FAIL $message"
  puts "HOLD CELLS FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set database [setting DATABASE $::env(BUILD_DIR)/final.odb]
set spef [setting SPEF $::env(BUILD_DIR)/final.spef]
set mode [setting ECO_MODE func]
set output $::env(BUILD_DIR)/power/hold_cells_$mode.txt
file mkdir [file dirname $output]
if {[get_scenes] ne "ff"} {
  fail "the session must load the ff corner alone (loaded: [get_scenes])"
}
foreach file [list $database $spef constraints/$mode.sdc] {
  if {![file exists $file]} {
    fail "missing input $file"
  }
}

read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# clock branch of a sequential cell: the gate above it, or the free tree
proc clock_driver {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return free
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return free
    }
    set net "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set net [$pin getNet]
      }
    }
  }
  return free
}

proc branch {pin} {
  if {[get_property $pin is_port]} {
    return [list port ""]
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set kind flop
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set gate [clock_driver $iterm]
      if {$gate eq "free"} {
        return [list "$kind on free tree" ""]
      }
      return [list "$kind behind gate" $gate]
    }
  }
  return [list $kind ""]
}

# each hold cell by its worst min path at ff
set cells 0
set unmatched 0
set hold_cells [get_cells -hierarchical -filter "ref_name =~ HB*"]
foreach cell [get_cells -hierarchical -filter "ref_name !~ HB*"] {
  if {[string match hold* [get_full_name $cell]]} {
    lappend hold_cells $cell
  }
}
foreach cell $hold_cells {
  incr cells
  set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  set ends [expr {$input eq "" ? "" : [find_timing_paths -path_delay min -through $input]}]
  if {![llength $ends]} {
    incr unmatched
    continue
  }
  set end [lindex $ends 0]
  lassign [branch [get_property $end startpoint]] launch launch_gate
  lassign [branch [get_property $end endpoint]] capture capture_gate
  if {$launch_gate ne "" && $launch_gate eq $capture_gate} {
    set key "$launch -> $capture, same gate"
  } elseif {$launch_gate ne "" && $capture_gate ne ""} {
    set key "$launch -> $capture, other gate"
  } else {
    set key "$launch -> $capture"
  }
  # the path's first point is the launch clock pin, or the input port at its delay
  set launch_arrival [get_property [lindex [get_property $end points] 0] arrival]
  set skew [expr {1e12 * [$end target_clk_delay] - $launch_arrival}]
  if {![info exists count($key)]} {
    set count($key) 0
    set skew_sum($key) 0.0
  }
  incr count($key)
  set skew_sum($key) [expr {$skew_sum($key) + $skew}]
}
if {$cells == 0} {
  fail "no hold cells in $database"
}

set report [open $output w]
proc line {args} {
  puts $::report [format {*}$args]
  puts [format {*}$args]
}
line "hold cells at ff in $mode by the clock branches of their worst min path"
line "skew: mean capture clock arrival less launch clock arrival or input delay"
line "%-58s %8s %10s" "launch -> capture" cells "skew (ps)"
foreach key [lsort [array names count]] {
  line "%-58s %8d %10.1f" $key $count($key) [expr {$skew_sum($key) / $count($key)}]
}
line "%-58s %8d" "on no timed path" $unmatched
line "%-58s %8d" "hold cells" $cells
close $report
puts "HOLD CELLS PASS"
