source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/checks.tcl

# One part of the power recovery on the extracted ECO route, in one corner and one mode. The kit's
# flavours of a cell differ only in their implant layers, so a swap keeps every wire and the ECO
# route's SPEF still holds.
set step $::env(ECO_POWER)
set mode $::env(ECO_MODE)
set corner $::env(CORNER)
set build $::env(BUILD_DIR)
set swap_file $build/eco_power_swaps.txt
file mkdir $build/reports
set report [open $build/reports/eco_power_${step}_${corner}_$mode.txt w]

proc note {line} {
  puts $::report $line
  puts "power: $line"
}

load_checkpoint $::env(ECO_INPUT)
set block [ord::get_db_block]

# The SPEF holds only routed nets, and a net without wires would be timed without its load.
proc wired_nets {} {
  set wired 0
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      incr wired
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  if {$unrouted} {
    utl::error FLW 40 "$unrouted signal nets without wires"
  }
  return $wired
}
set wired [wired_nets]

# parasitics and constraints
# The constraints take their port reference registers from the clock arrivals as they are read,
# so the parasitics come first, and they are read again after the constraints' loads.
set ::clock_tree_built 1
set spef $build/$::env(ECO_SPEF).spef
read_spef $spef
read_constraints constraints/$mode.sdc
read_spef $spef
set scene [sta::cmd_scene]

# flavours
set order [lmap vt $::env(RECOVERY_VT_ORDER) { string map {VT ""} $vt }]
set library_cells [dict create]
proc library_cell {name} {
  if {![dict exists $::library_cells $name]} {
    dict set ::library_cells $name [lindex [get_lib_cells -quiet */$name] 0]
  }
  dict get $::library_cells $name
}
proc slower_master {master} {
  if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $master -> base tag]} {
    return ""
  }
  set index [lsearch -exact $::order $tag]
  if {$index < 0 || $index == [llength $::order] - 1} {
    return ""
  }
  return ${base}_ASAP7_75t_[lindex $::order [expr {$index + 1}]]
}

proc infinite {value} {
  expr {![string is double -strict $value] || abs($value) > 1e20}
}

# figures
proc standard_cell_counts {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag
    dict incr counts $tag
    dict incr counts all
  }
  return $counts
}

proc leakage {} {
  set by_flavour [dict create]
  foreach cell [get_cells *] {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> tag]} continue
    set watts [lindex [sta::instance_power $cell $::scene] 2]
    if {[dict exists $by_flavour $tag]} {
      set watts [expr {$watts + [dict get $by_flavour $tag]}]
    }
    dict set by_flavour $tag $watts
  }
  set design [sta::design_power $::scene]
  dict set by_flavour all [expr {[lindex $design 2] - [lindex $design 18]}]
  dict set by_flavour macro [lindex $design 18]
  return $by_flavour
}

proc figures {label} {
  set counts [standard_cell_counts]
  set power [leakage]
  note [format "%-7s setup %.1f ps, hold %.1f ps" $label [worst_slack max] [worst_slack min]]
  set line [format "%-7s cells %d:" $label [dict get $counts all]]
  foreach tag $::order {
    set count [expr {[dict exists $counts $tag] ? [dict get $counts $tag] : 0}]
    append line [format " %s %d (%.1f%%)" $tag $count [expr {100.0 * $count / [dict get $counts all]}]]
  }
  note $line
  set line [format "%-7s leakage at %s: standard cells %.3f mW" $label $::corner [expr {1e3 * [dict get $power all]}]]
  foreach tag $::order {
    set watts [expr {[dict exists $power $tag] ? [dict get $power $tag] : 0}]
    append line [format ", %s %.3f" $tag [expr {1e3 * $watts}]]
  }
  append line [format ", SRAMs %.3f" [expr {1e3 * [dict get $power macro]}]]
  note $line
  return [list $counts $power]
}

proc worst_slack {min_max} {
  sta::time_sta_ui [sta::worst_slack_cmd $min_max]
}

proc endpoint_slacks {min_max} {
  set slacks [dict create]
  foreach pin [sta::endpoints] {
    dict set slacks [get_full_name $pin] [get_property $pin slack_$min_max]
  }
  return $slacks
}

# Cells that load a net on a hold path with less than one and a half times the hold margin keep
# their flavour: a slower flavour has less input capacitance, so the net's driver gets faster.
# Swapping every other cell of the repaired tree to RVT took at most 2.3 ps of hold off any path
# at FF.
proc hold_limit {} {
  expr {1.5 * $::env(HOLD_MARGIN)}
}

proc hold_limited_cells {} {
  set limit [hold_limit]
  set cells [dict create]
  foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    set slack ""
    foreach pin $pins {
      if {[get_property $pin direction] eq "output"} {
        set slack [get_property $pin slack_min]
      }
    }
    if {$slack eq ""} {
      foreach port [get_ports -quiet -of_objects $net] {
        if {$port ne "NULL"} {
          set slack [get_property $port slack_min]
        }
      }
    }
    if {$slack eq "" || [infinite $slack] || $slack >= $limit} continue
    foreach pin $pins {
      if {[get_property $pin direction] eq "input"} {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  return $cells
}

if {$step eq "limits"} {
  set cells [dict keys [hold_limited_cells]]
  set handle [open $build/eco_power_hold_$mode.txt w]
  puts -nonewline $handle [join [lsort $cells] \n]
  close $handle
  note "[llength $cells] cells load nets on hold paths below [hold_limit] ps at $corner in $mode"
  close $report
  exit
}

if {$step eq "check"} {
  set after [figures after]
  set hold_after [endpoint_slacks min]

  # the input's flavours, from the list of swaps
  set handle [open $swap_file]
  set swaps [split [string trim [read $handle]] \n]
  close $handle
  foreach swap $swaps {
    lassign [split $swap " "] name from to
    replace_cell [sta::find_instance $name] [library_cell $from]
  }
  read_spef $spef
  set before [figures before]
  set hold_before [endpoint_slacks min]

  # No endpoint may lose hold slack where it ends below the hold margin. A hundredth of a
  # picosecond, below the reports' resolution, allows for the order of the timing updates.
  set failures 0
  dict for {name slack} $hold_after {
    set old [dict get $hold_before $name]
    if {[infinite $slack] || [infinite $old]} continue
    if {$slack < $old - 0.01 && $slack < $::env(HOLD_MARGIN)} {
      incr failures
      if {$failures <= 20} {
        note [format "hold at %s: %s %.2f ps before, %.2f ps after" $corner $name $old $slack]
      }
    }
  }
  note "[llength $swaps] swaps, $failures endpoints lost hold slack below $::env(HOLD_MARGIN) ps at $corner in $mode"
  close $report
  if {$failures} {
    utl::error FLW 41 "the flavour swaps cost hold at $failures endpoints at $corner in $mode"
  }
  exit
}

# candidates
# Registers, clock gates, ties, hold delay cells and every cell on a clock net keep their flavour, so
# that the clock tree and its loads keep their timing and the hold repair stays as it was.
set kept [hold_limited_cells]
foreach limits_mode {func shift} {
  set handle [open $build/eco_power_hold_$limits_mode.txt]
  foreach name [split [read $handle] \n] {
    dict set kept $name 1
  }
  close $handle
}
foreach cell [all_registers -cells] {
  dict set kept [get_full_name $cell] 1
}
set candidates {}
set outputs [dict create]
set masters [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  dict set masters $name $master
  if {[dict exists $kept $name] || [regexp {^(HB|ICG|TIE|TAPCELL|FILLER|DECAP)} $master]} continue
  if {[slower_master $master] eq "" || [[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
  set clocked 0
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[llength [get_property $pin clocks]]} {
      set clocked 1
    }
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
  if {$clocked || ![llength $pins]} continue
  lappend candidates $cell
  dict set outputs $name $pins
}
note "[llength $candidates] candidates of [dict size $masters] cells, [dict size $kept] kept for hold or as registers"

set start [figures before]
set setup_start [worst_slack max]
set slew_start [sta::max_slew_violation_count]
set capacitance_start [sta::max_capacitance_violation_count]
set margin $::env(SETUP_MARGIN)

# Paths below the setup margin give back the swaps of the pass on them, those of the slowest
# stages first, until the estimate covers the miss. A stage returned to the faster flavour gains
# about a fifth of its delay at SS (the kit's tables). A path that still misses with no swapped
# stage gives back the swapped drivers of its cells' other inputs: the timer carries the worst
# slew of every input to a cell's output.
proc revert {cells} {
  foreach name $cells {
    replace_cell [sta::find_instance $name] [library_cell [dict get $::swapped $name]]
    dict unset ::swapped $name
    dict set ::frozen $name 1
  }
}

proc input_drivers {cell} {
  set drivers {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return $drivers
}

proc setup_misses {} {
  set chosen [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $::margin -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set miss [expr {$::margin - [sta::time_sta_ui [$path_end slack]]}]
    if {$miss <= 0} continue
    # the path's pins run from its end to its start
    set pins [[$path_end path] pins]
    set stages {}
    set nearby {}
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
      set pin [lindex $pins $index]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      lappend nearby {*}[input_drivers $cell]
      if {![dict exists $::swapped $name]} continue
      set delay 0.0
      foreach edge [get_timing_edges -from [lindex $pins [expr {$index + 1}]] -to $pin] {
        set delay [expr {max($delay, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
      }
      lappend stages [list $name $delay]
    }
    set gained 0.0
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      lassign $stage name delay
      if {$gained >= $miss} break
      dict set chosen $name 1
      set gained [expr {$gained + 0.2 * $delay}]
    }
    if {![llength $stages]} {
      foreach name $nearby {
        if {[dict exists $::swapped $name]} {
          dict set chosen $name 1
        }
      }
    }
  }
  return [dict keys $chosen]
}

# Slew and capacitance misses give back the swaps of their net's driver and of the cells that
# drive its inputs.
proc drive_misses {} {
  tee -variable text -quiet { report_check_types -max_slew -max_capacitance -violators }
  set chosen [dict create]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [sta::find_pin $pin]
    if {$pin eq "NULL"} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      foreach name [concat [list [get_full_name $cell]] [input_drivers $cell]] {
        if {[dict exists $::swapped $name]} {
          dict set chosen $name 1
        }
      }
    }
  }
  return [dict keys $chosen]
}

# passes
# Each pass swaps every candidate with at least the margin and the pass's guard of setup slack one
# step slower, and then gives back what the paths and drivers cannot afford. The guards halve, so
# that the cells with most slack move first and a path rarely takes many swaps in one pass. A cell
# given back keeps its flavour from then on.
set frozen [dict create]
foreach guard {240 120 60 30 15 0} {
  set chosen {}
  foreach cell $candidates {
    set name [get_full_name $cell]
    if {[dict exists $frozen $name] || [slower_master [get_property $cell ref_name]] eq ""} continue
    set slack ""
    foreach pin [dict get $outputs $name] {
      set value [get_property $pin slack_max]
      if {$slack eq "" || (![infinite $value] && ([infinite $slack] || $value < $slack))} {
        set slack $value
      }
    }
    if {[infinite $slack] || $slack >= $margin + $guard} {
      lappend chosen $cell
    }
  }
  set swapped [dict create]
  foreach cell $chosen {
    set master [get_property $cell ref_name]
    dict set swapped [get_full_name $cell] $master
    replace_cell $cell [library_cell [slower_master $master]]
  }
  set count [dict size $swapped]

  set returned 0
  while {1} {
    set cells [setup_misses]
    if {![llength $cells]} {
      set cells [drive_misses]
    }
    if {![llength $cells]} break
    revert $cells
    incr returned [llength $cells]
  }
  note [format "guard %3d ps: %6d swapped, %5d given back, worst setup %.1f ps" $guard $count $returned \
    [worst_slack max]]
}

# result
set setup_end [worst_slack max]
set end [figures after]
set swaps {}
set steps [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set from [dict get $masters $name]
  set to [get_property $cell ref_name]
  if {$from eq $to} continue
  lappend swaps "$name $from $to"
  regexp {_ASAP7_75t_([A-Z]+)$} $from -> old
  regexp {_ASAP7_75t_([A-Z]+)$} $to -> new
  dict incr steps "$old to $new"
}
set line "[llength $swaps] cells swapped:"
dict for {key count} $steps {
  append line " $key $count,"
}
note [string trimright $line ,]
set counts [lindex $end 0]
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
note [format "SLVT %.1f%% of cells after, the specification's limit %s%%" [expr {100.0 * $slvt / [dict get $counts all]}] \
  $::env(SLVT_LIMIT_PCT)]

# The passes give back every swap on a path below the margin, so a worse slack here is a fault of
# the session.
if {$setup_end < min($margin, $setup_start) - 0.01} {
  utl::error FLW 42 [format "setup %.1f ps after the swaps, %.1f ps before" $setup_end $setup_start]
}
if {[sta::max_slew_violation_count] > $slew_start || [sta::max_capacitance_violation_count] > $capacitance_start} {
  utl::error FLW 43 "the swaps added slew or capacitance misses"
}
if {[wired_nets] != $wired} {
  utl::error FLW 44 "the swaps changed the wired nets"
}

set handle [open $swap_file w]
puts -nonewline $handle [join $swaps \n]
close $handle
close $report
write_db $build/$::env(ECO_OUTPUT).odb
