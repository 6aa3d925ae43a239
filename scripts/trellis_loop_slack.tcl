source $::env(FLOW_DIR)/platform.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Every path end must be constrained, by no set_max_delay or set_min_delay, and captured one clock
# period after launch for setup and on the launch edge for hold, so that no multicycle path moves it.
# Path ends last only until the next search, so they are judged at once.
proc end_faults {ends} {
  set faults {}
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    if {[$end is_unconstrained]} {
      lappend faults "$pin is unconstrained"
      continue
    }
    if {[$end is_path_delay]} {
      lappend faults "$pin is timed by a path delay"
      continue
    }
    set period [[$end target_clk] period]
    set capture [expr {[$end data_required_time] - [$end target_clk_delay]}]
    if {[$end min_max] eq "max"} {
      set cycles [expr {($capture + [$end margin]) / $period}]
    } else {
      set cycles [expr {($capture - [$end margin]) / $period}]
    }
    set expected [expr {[$end min_max] eq "max" ? 1 : 0}]
    if {abs($cycles - $expected) > 0.5} {
      lappend faults "$pin is captured [format %.2f $cycles] periods after launch instead of $expected"
    }
  }
  return $faults
}

proc report_faults {label faults} {
  foreach fault [lrange $faults 0 2] {
    fail "$label: $fault"
  }
  if {[llength $faults] > 3} {
    fail "$label: [expr {[llength $faults] - 3}] more path ends like these"
  }
}

set corner [setting CORNER ""]
set database [setting DATABASE $::env(BUILD_DIR)/final.odb]
set spef [setting SPEF $::env(BUILD_DIR)/final.spef]
set sdc [setting SDC_FILE constraints/func.sdc]
set output_dir $::env(BUILD_DIR)/targets
file mkdir $output_dir

# one corner a session
if {$corner ni {ss ff} || [get_scenes] ne $corner} {
  fail "the session must load exactly one corner, ss or ff (CORNER '$corner', loaded: [get_scenes])"
  puts "LOOP FAIL"
  exit 1
}

read_db $database
prepare_design

# Placement estimates serve only while developing before routing, so such a run never passes.
if {[setting DEVELOPMENT_PARASITICS ""] eq "placement"} {
  estimate_parasitics -placement
  fail "parasitics estimated from placement, for development only"
} elseif {[file exists $spef]} {
  read_spef $spef
} else {
  fail "no parasitics: $spef is missing"
}

# clock tree
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set direct 0
foreach pin [get_pins -of_objects [get_nets [$clock_net getName]]] {
  if {[get_property $pin is_register_clock]} {
    incr direct
  }
}
if {$direct} {
  fail "no clock tree: clk drives $direct register clock pins directly, so clocks stay ideal"
} else {
  set ::clock_tree_built 1
}

read_sdc $sdc
if {$direct == 0} {
  set_propagated_clock [all_clocks]
}

# state registers of each engine
# Each engine keeps four 16-bit path costs, and every bit is reached from the costs of the cycle before.
set engines {u_trellis_cb u_trellis_cr u_trellis_joint}
set expected_bits 64
set sides [expr {$corner eq "ff" ? {max min} : {max}}]
set loop_pins {}
set guarded {}
set worst {}
foreach engine $engines {
  set starts [get_pins -quiet $engine/u_acs/path_cost*/CLK]
  set ends [get_pins -quiet $engine/u_acs/path_cost*/D]
  if {[llength $starts] != $expected_bits || [llength $ends] != $expected_bits} {
    fail "$engine: [llength $starts] path-cost clock pins and [llength $ends] data pins, expected $expected_bits"
    continue
  }
  set outputs [get_pins -of_objects [get_cells -of_objects $starts] -filter "direction == output"]
  set forward {}
  foreach pin [get_fanout -from $outputs -flat -trace_arcs all] {
    dict set forward [get_full_name $pin] 1
  }
  foreach pin [concat [get_fanin -to $ends -flat -trace_arcs all] $starts] {
    if {[dict exists $forward [get_full_name $pin]] || $pin in $starts} {
      dict set loop_pins [get_full_name $pin] $engine
      lappend guarded $pin
    }
  }

  foreach side $sides {
    set paths [find_timing_paths -from $starts -to $ends -path_delay $side -unconstrained \
      -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] < $expected_bits} {
      fail "$engine $side: [llength $paths] of $expected_bits state bits have a path from the state registers"
    }
    report_faults "$engine $side" [end_faults $paths]
    if {![llength $paths]} {
      continue
    }
    set slack [[lindex $paths 0] slack]
    dict set worst $side $engine $slack
    puts "$engine [expr {$side eq "max" ? "setup" : "hold"}]: [llength $paths] state bits, worst slack [picoseconds $slack] ps"
    report_checks -from $starts -to $ends -path_delay $side -format full_clock -digits 1
  }
}

# predictor port
set predictor_inputs [get_ports -quiet -filter "direction == input" pred_*]
set predictor_outputs [get_ports -quiet -filter "direction == output" pred_*]
if {![llength $predictor_inputs] || ![llength $predictor_outputs]} {
  fail "predictor port: [llength $predictor_inputs] inputs and [llength $predictor_outputs] outputs"
}
set faults {}
set missing {}
set port_worst {}
foreach port $predictor_inputs {
  set paths [find_timing_paths -from $port -path_delay min_max -unconstrained]
  if {[llength $paths] != 2} {
    lappend missing [get_full_name $port]
  }
  lappend faults {*}[end_faults $paths]
  foreach path $paths {
    set key "inputs [$path min_max]"
    if {![dict exists $port_worst $key] || [$path slack] < [lindex [dict get $port_worst $key] 0]} {
      dict set port_worst $key [list [$path slack] [get_full_name [$path pin]]]
    }
  }
}
if {[llength $missing]} {
  fail "predictor inputs: [llength $missing] ports lack a setup or a hold path ([join [lrange $missing 0 2] {, }])"
}
report_faults "predictor inputs" $faults
foreach side {max min} {
  set paths [find_timing_paths -to $predictor_outputs -path_delay $side -unconstrained \
    -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] != [llength $predictor_outputs]} {
    fail "predictor outputs $side: [llength $paths] of [llength $predictor_outputs] ports have a path"
  }
  report_faults "predictor outputs $side" [end_faults $paths]
  if {[llength $paths]} {
    dict set port_worst "outputs $side" [list [[lindex $paths 0] slack] [get_full_name [[lindex $paths 0] pin]]]
  }
}
foreach key [lsort [dict keys $port_worst]] {
  lassign $key direction side
  lassign [dict get $port_worst $key] slack pin
  puts "predictor $direction [expr {$side eq "max" ? "setup" : "hold"}]: worst slack [picoseconds $slack] ps at $pin"
}
lappend guarded {*}[get_fanout -from $predictor_inputs -flat -trace_arcs all]
lappend guarded {*}[get_fanin -to $predictor_outputs -flat -trace_arcs all]
puts "predictor port: [llength $predictor_inputs] inputs and [llength $predictor_outputs] outputs timed"

# objects that an exception must not name
set guarded_names {}
foreach pin $guarded {
  dict set guarded_names pins [get_full_name $pin] 1
  if {![$pin is_top_level_port]} {
    dict set guarded_names cells [get_full_name [$pin instance]] 1
  }
}
foreach net [get_nets -quiet -of_objects $guarded] {
  if {$net eq "NULL"} {
    continue
  }
  dict set guarded_names nets [get_full_name $net] 1
}
# both are timed on clk
dict set guarded_names clocks clk 1

# disabled arcs inside the loop
set disabled {}
foreach edge [sta::disabled_edges_sorted] {
  set from [get_full_name [$edge from_pin]]
  set to [get_full_name [$edge to_pin]]
  if {[dict exists $loop_pins $from] && [dict exists $loop_pins $to]} {
    dict set disabled "$from to $to" [dict get $loop_pins $to]
  }
}
dict for {arc engine} $disabled {
  fail "disabled timing arc in the $engine loop: $arc"
}

# exceptions in the constraints as written, and as the timer holds them
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
  set_case_analysis set_logic_zero set_logic_one set_logic_dc}
set documented {set_case_analysis 0 [get_ports scan_enable]}
set held $output_dir/held_$corner.sdc
write_sdc -no_timestamp $held
foreach file [list $sdc $held] {
  set stream [open $file]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim [regsub -all {\s+} $line " "]]
    if {![regexp {^(\S+)} $line -> command] || $command ni $exceptions} {
      continue
    }
    if {[string map {\{ "" \} ""} $line] eq $documented} {
      continue
    }
    set named {}
    if {$file eq $sdc && [regexp {pred_|trellis|path_cost|u_acs} $line]} {
      lappend named "text"
    }
    set objects {\[get_(pins|cells|nets|ports|clocks)(?: -[a-z_]+)* (?:\{([^\}]*)\}|([^\s\]]+))\]}
    foreach {match kind braced bare} [regexp -all -inline $objects $line] {
      foreach name [split [string trim "$braced $bare"]] {
        switch $kind {
          pins { set hit [expr {[dict exists $guarded_names pins $name] || [dict exists $guarded_names cells [file dirname $name]]}] }
          ports { set hit [string match pred_* $name] }
          default { set hit [dict exists $guarded_names $kind $name] }
        }
        if {$hit} {
          lappend named $name
        }
      }
    }
    if {[llength $named]} {
      fail "[file tail $file] line $number: $command touches the trellis loop or the predictor port ([join [lrange $named 0 2] {, }])"
    }
  }
}

# summary
set summary "TRELLIS_LOOP $corner"
foreach side $sides {
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  if {![dict exists $worst $side] || [dict size [dict get $worst $side]] != [llength $engines]} {
    fail "$label slack missing for some engine"
    append summary " ${label}_slack_ps=none"
    continue
  }
  set slack [tcl::mathfunc::min {*}[dict values [dict get $worst $side]]]
  append summary " ${label}_slack_ps=[picoseconds $slack]"
  if {$slack <= 0} {
    fail "$label slack of the loop is not positive"
  }
}
puts $summary
puts "LOOP [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
