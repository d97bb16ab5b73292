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
set skew_limit 60.0

# Sort the clock pins of registers and macros by clock
set divider_pins {}
set group(core_clk) {}
set group(cfg_clk) {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    puts "clock_report: FAIL, $name has no clock"
    exit 1
  }
  set clock [get_name [lindex $clocks 0]]
  if {[string match "u_clocks/div_q*" $name]} {
    lappend divider_pins $pin
  } elseif {[info exists group($clock)]} {
    lappend group($clock) $pin
  } else {
    puts "clock_report: FAIL, $name is clocked by $clock, which the report does not know"
    exit 1
  }
}

# Report insertion and skew of each group
set failed 0
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    puts "clock_report: FAIL, no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return $value
}

puts [format "%-10s %7s %10s %10s %10s %10s" clock sinks earliest latest mean skew]
foreach clock {core_clk cfg_clk} {
  set count [llength $group($clock)]
  if {$count == 0} {
    puts "clock_report: FAIL, no sinks on $clock"
    exit 1
  }
  set earliest 1e9
  set latest -1e9
  set sum 0.0
  set latest_pin ""
  set earliest_pin ""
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
  puts [format "FIGURE clock_%s_insertion_ps %.1f" $clock $latest]
  puts [format "FIGURE clock_%s_skew_ps %.1f" $clock $skew]
  if {$latest > $limit($clock)} {
    puts [format "clock_report: %s insertion %.1f ps over %.1f ps" $clock $latest $limit($clock)]
    set failed 1
  }
  if {$skew > $skew_limit} {
    puts [format "clock_report: %s skew %.1f ps over %.1f ps" $clock $skew $skew_limit]
    set failed 1
  }
}

# List the divider apart
foreach pin $divider_pins {
  puts [format "divider    %s %.1f ps" [get_full_name $pin] [arrival $pin]]
}
if {[llength $divider_pins] != 1} {
  puts "clock_report: FAIL, expected one divider flop, found [llength $divider_pins]"
  exit 1
}

if {$failed} {
  puts "clock_report: FAIL"
  exit 1
}
puts "clock_report: PASS"
