# Clock insertion and skew report

# Read the slow corner and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/*_LVT_SS_*.lib* $platform/lib/NLDM/*_SLVT_SS_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

set layout $::env(CCF_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef [list $platform/lef/asap7_tech_1x_201209.lef \
                 $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef] {
    read_lef $lef
  }
  read_def $layout
}
read_sdc $::env(CCF_SDC)
source $platform/setRC.tcl

# Take parasitics from the routing when there is some
if {[info exists ::env(CCF_SPEF)] && $::env(CCF_SPEF) ne ""} {
  read_spef $::env(CCF_SPEF)
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Limits of the specification, in ps
set limit(core_clk) 380.0
set limit(cfg_clk) 450.0
set cfg_target 380.0
set skew_limit 60.0

proc fail {text} {
  puts "clock_report: FAIL, $text"
  exit 1
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Find the cfg_clk gate
# cfg_clk must be generated on the output of a clock gate whose clock is core_clk.
if {[llength [get_clocks -quiet cfg_clk]] != 1} {
  fail "the constraints define no cfg_clk"
}
set cfg_sources [get_property [get_clocks cfg_clk] sources]
if {[llength $cfg_sources] != 1} {
  fail "cfg_clk has [llength $cfg_sources] source pins, not one"
}
set cfg_source [lindex $cfg_sources 0]
set cfg_gate [get_cells -of_objects $cfg_source]
set cfg_cell [get_lib_cells -of_objects $cfg_gate]
if {[get_property $cfg_cell is_clock_gate] != 1 || [get_property $cfg_source direction] ne "output"} {
  fail "cfg_clk is generated on [get_full_name $cfg_source] ([get_name $cfg_cell]), not on a clock gate output"
}
set gate_clock_pin ""
foreach pin [get_pins -of_objects $cfg_gate] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq "core_clk"} {
      set gate_clock_pin $pin
    }
  }
}
if {$gate_clock_pin eq ""} {
  fail "the cfg_clk gate [get_full_name $cfg_gate] has no pin clocked by core_clk"
}

# Sort the clock pins of registers and macros by clock
# Spare flops for changes in metal keep their clock on their group's tie cell
# until a change uses them, and are counted apart.
set divider_pins {}
set group(core_clk) {}
set group(cfg_clk) {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 && [string match spare_* $name]} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match TIE* [get_name [get_lib_cells -of_objects [get_cells -of_objects $drivers]]]]} {
      incr spare_flops
      continue
    }
  }
  if {[llength $clocks] == 0} {
    fail "$name has no clock"
  }
  set clock [get_name [lindex $clocks 0]]
  if {![info exists group($clock)]} {
    fail "$name is clocked by $clock, which the report does not know"
  }
  lappend group($clock) $pin
  if {[string match "u_clocks/div_q*" $name]} {
    lappend divider_pins $pin
  }
}
set group(both) [concat $group(core_clk) $group(cfg_clk)]
if {$spare_flops > 0} {
  puts "clock_report: $spare_flops spare flops apart, their clocks tied low until a change in metal uses them"
}

# Check the divider, an ordinary core_clk sink
if {[llength $divider_pins] != 1} {
  fail "expected one divider flop u_clocks/div_q, found [llength $divider_pins]"
}
set divider_pin [lindex $divider_pins 0]
if {[lsearch -exact $group(core_clk) $divider_pin] < 0} {
  fail "the divider [get_full_name $divider_pin] is not clocked by core_clk"
}

# Report insertion and skew of each group
set failed 0
puts [format "%-10s %7s %10s %10s %10s %10s" clock sinks earliest latest mean skew]
foreach clock {core_clk cfg_clk both} {
  set count [llength $group($clock)]
  if {$count == 0} {
    fail "no sinks on $clock"
  }
  set earliest 1e9
  set latest -1e9
  set sum 0.0
  foreach pin $group($clock) {
    set value [arrival $pin]
    set sum [expr {$sum + $value}]
    if {$value > $latest} {
      set latest $value
      set latest_pin [get_full_name $pin]
    }
    if {$value < $earliest} {
      set earliest $value
      set earliest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]
  puts [format "%-10s %7d %10.1f %10.1f %10.1f %10.1f" $clock $count $earliest $latest [expr {$sum / $count}] $skew]
  puts "  earliest $earliest_pin"
  puts "  latest   $latest_pin"
  if {$clock ne "both"} {
    puts [format "FIGURE clock_%s_insertion_ps %.1f" $clock $latest]
    puts [format "FIGURE clock_%s_skew_ps %.1f" $clock $skew]
    if {$latest > $limit($clock)} {
      puts [format "clock_report: %s insertion %.1f ps over %.1f ps" $clock $latest $limit($clock)]
      set failed 1
    }
  } else {
    puts [format "FIGURE clock_both_skew_ps %.1f" $skew]
  }
  if {$clock eq "cfg_clk"} {
    set verdict [expr {$latest <= $cfg_target ? "meets" : "misses"}]
    puts [format "  insertion %.1f ps %s the %.1f ps target, limit %.1f ps" $latest $verdict $cfg_target $limit($clock)]
  }
  if {$skew > $skew_limit} {
    puts [format "clock_report: %s skew %.1f ps over %.1f ps" $clock $skew $skew_limit]
    set failed 1
  }
}

# List the divider and the cfg_clk gate apart
set divider_arrival [arrival $divider_pin]
set gate_arrival [arrival $gate_clock_pin]
puts [format "divider       %-40s %7.1f ps, in core_clk" [get_full_name $divider_pin] $divider_arrival]
puts [format "cfg_clk gate  %-40s %7.1f ps" [get_full_name $gate_clock_pin] $gate_arrival]
puts [format "FIGURE clock_divider_ps %.1f" $divider_arrival]
puts [format "FIGURE clock_cfg_gate_ps %.1f" $gate_arrival]

# List the stream port registers against the mean core_clk arrival
# The stream budgets count from the mean arrival of the core_clk registers,
# which the constraints take from the same registers. A clock gate leads its
# registers by the branch behind it, so its own pin is listed apart.
set core_pins [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
set mean [expr {[tcl::mathop::+ {*}[lmap pin $core_pins {arrival $pin}]] / [llength $core_pins]}]
puts ""
puts [format "mean core_clk arrival %.1f ps over %d register and macro clock pins" $mean [llength $core_pins]]
puts [format "FIGURE clock_core_clk_mean_ps %.1f" $mean]
set stream_inputs [get_ports {in_valid in_data[*] in_chain[*] in_gain[*] in_slot_start out_ready}]
set stream_pins [dict create]
foreach end [get_fanout -from $stream_inputs -endpoints_only] {
  set cell [get_cells -of_objects $end]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock] || ([get_property $cell is_clock_gate] && [get_property $pin is_clock])} {
      dict set stream_pins [get_full_name $pin] [list $pin [get_property $cell is_clock_gate]]
    }
  }
}
if {[dict size $stream_pins] == 0} {
  fail "no register captures a stream input"
}
set earliest 1e9
puts [format "%-50s %10s %10s" "stream port register" "arrival" "to mean"]
foreach name [lsort [dict keys $stream_pins]] {
  lassign [dict get $stream_pins $name] pin is_gate
  set value [arrival $pin]
  set kind [expr {$is_gate ? "  clock gate" : ""}]
  puts [format "%-50s %10.1f %+10.1f%s" $name $value [expr {$value - $mean}] $kind]
  if {!$is_gate} {
    set earliest [expr {min($earliest, $value - $mean)}]
  }
}
puts [format "FIGURE clock_stream_registers_to_mean_ps %.1f" $earliest]

# Compare launch and capture clock arrivals on crossing paths
# Each endpoint gives up to 1000 paths, so that every startpoint that reaches it is seen.
proc clock_pin_of {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

puts ""
puts [format "%-20s %7s %13s %13s" crossing pairs "launch after" "launch before"]
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
               -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
  set seen [dict create]
  set gate_seen [dict create]
  set late -1e9
  set early -1e9
  foreach path $paths {
    set launch [clock_pin_of [get_property $path startpoint]]
    set capture [get_property $path endpoint_clock_pin]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    set key "[get_full_name $launch] [get_full_name $capture]"
    if {[dict exists $seen $key] || [dict exists $gate_seen $key]} {
      continue
    }

    # Count enables of clock gates apart
    # A gate's clock pin leads its flops by the branch behind it, by design,
    # and sign-off times the enable with the gate's own check.
    if {[string match ICG* [get_property [get_cells -of_objects $capture] ref_name]]} {
      dict set gate_seen $key 1
      continue
    }
    dict set seen $key 1
    set difference [expr {[arrival $launch] - [arrival $capture]}]
    if {$difference > $late} {
      set late $difference
      set late_pair $key
    }
    if {-$difference > $early} {
      set early [expr {-$difference}]
      set early_pair $key
    }
  }
  set pairs [dict size $seen]
  if {$pairs == 0} {
    fail "no register path from $from to $to"
  }
  puts [format "%-20s %7d %13.1f %13.1f" "$from -> $to" $pairs $late $early]
  puts "  [dict size $gate_seen] more pairs end on a clock gate's enable and are not compared"
  puts "  launch after capture   [join $late_pair { -> }]"
  puts "  launch before capture  [join $early_pair { -> }]"
  set worst [expr {max($late, $early)}]
  puts [format "FIGURE clock_%s_to_%s_difference_ps %.1f" $from $to $worst]
  if {$worst > $skew_limit} {
    puts [format "clock_report: %s -> %s clock arrival difference %.1f ps over %.1f ps" $from $to $worst $skew_limit]
    set failed 1
  }
}

if {$failed} {
  puts "clock_report: FAIL"
  exit 1
}
puts "clock_report: PASS"
