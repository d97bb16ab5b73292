# Worst paths of one mode and corner

set mode $::env(CCF_MODE)
set corner $::env(CCF_CORNER)
set out $::env(CCF_OUT)
set count $::env(CCF_PATHS)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
file mkdir $out
puts "path_report: $mode at $corner, $count paths a side, into $out"

# Read the libraries of this corner
# Sign-off keeps its own copy of a library where it has edited one (the
# clock gates lose the conditions on their clock arcs), and that copy is read
# in place of the kit's file. Where the kit ships two releases of a library,
# the first is read, as in sign-off.
set copies ""
if {[info exists ::env(CCF_LIBERTY_COPIES)]} {
  set copies $::env(CCF_LIBERTY_COPIES)
}
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {[llength $found] == 0} {
      puts "path_report: FAIL, no $group $vt library at $corner"
      exit 1
    }
    set library [lindex $found 0]
    set copy $copies[regsub {\.gz$} $library ""]
    if {$copies ne "" && [file exists $copy]} {
      set library $copy
    }
    lappend libraries $library
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_64x256.lib
foreach library $libraries {
  read_liberty $library
}
set copied [expr {$copies eq "" ? 0 : [llength [lsearch -all -glob $libraries $copies*]]}]
puts "path_report: [llength $libraries] libraries at $corner, $copied of them sign-off's copies"

# Read the routed layout
set layout $::env(CCF_LAYOUT)
puts "path_report: layout $layout"
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  read_def $layout
}

# Read the parasitics ahead of the constraints
# The port budgets refer to a register near the mean clock arrival, which the
# constraints choose from the timed tree, so the wires must be known by then.
puts "path_report: parasitics $::env(CCF_SPEF)"
read_spef $::env(CCF_SPEF)

# Read the constraints of the mode as after the tree
set ::clock_tree_built 1
set role [dict get {SS slow TT typical FF fast} $corner]
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_MODE $mode SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
puts "path_report: constraints $::env(CCF_SDC)"
read_sdc $::env(CCF_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ps -capacitance fF

# Check that every net that carries a signal has its parasitics
# Unread inputs, unused outputs and tie cells drive no timed load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare] || ![regexp {Found (\d+) partially} $annotation]} {
  puts "path_report: FAIL, cannot read the parasitic annotation report"
  exit 1
}
set missing 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string map {\\ ""} [string trim $line]]
  if {$name eq "" || [string match "Found *" $name]} continue
  set object [get_ports -quiet $name]
  if {[llength $object]} {
    set net [get_nets -quiet $name]
  } else {
    set object [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $object]
  }
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
  with_output_to_variable value { report_constant $object }
  if {[regexp {\s[01]\s*$} $value]} continue
  puts "path_report: no parasitics on the net of $name"
  incr missing
}
if {$missing > 0} {
  puts "path_report: FAIL, $missing loaded nets without parasitics"
  exit 1
}
puts "path_report: $bare unannotated drivers, none of them loaded"

# Name the kind of a path's start or end
proc kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    return macro
  }
  if {[get_property $cell is_clock_gate]} {
    return clock_gate
  }
  return register
}

proc cell_of {pin} {
  if {[get_property $pin is_port]} {
    return -
  }
  get_property [get_cells -of_objects $pin] ref_name
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  get_full_name $clock
}

# Write the worst slack of each side
set summary [open $out/worst.tsv w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "layout\t$layout"
puts $summary "parasitics\t$::env(CCF_SPEF)"
puts $summary "constraints\t$::env(CCF_SDC)"
foreach clock [all_clocks] {
  puts $summary "period_[get_full_name $clock]\t[get_property $clock period]"
}

# Write one line for each endpoint, with its worst path
set table [open $out/endpoints.tsv w]
puts $table "side\tslack_ps\tendpoint\tend_kind\tend_cell\tcapture_clock\tstartpoint\tstart_kind\tstart_cell\tlaunch_clock"
foreach {delay side} {max setup min hold} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "path_report: FAIL, no $side paths"
    exit 1
  }
  set worst 1e30
  foreach path $paths {
    set slack [get_property $path slack]
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {$slack < $worst} {
      set worst $slack
    }
    puts $table [join [list $side [format %.3f $slack] \
      [get_full_name $end] [kind $end] [cell_of $end] [clock_name [get_property $path endpoint_clock]] \
      [get_full_name $start] [kind $start] [cell_of $start] [clock_name [get_property $path startpoint_clock]]] \t]
  }
  puts $summary "worst_${side}_ps\t[format %.3f $worst]"
  puts $summary "endpoints_$side\t[llength $paths]"
  puts [format "path_report: %d %s endpoints, worst slack %.3f ps" [llength $paths] $side $worst]

  # Write the worst paths in full, in text and for the summary
  set options [list -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  report_checks {*}$options -format full_clock_expanded -fields {slew cap fanout net} -digits 1 > $out/${side}_paths.rpt
  report_checks {*}$options -format json > $out/${side}_paths.json

  # Write the fanout and cell type at each pin of those paths
  array unset seen
  set pins [open $out/${side}_pins.tsv w]
  puts $pins "pin\tdirection\tfanout\tcell\tbuffer\tinverter"
  foreach path [find_timing_paths {*}$options] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[info exists seen($name)]} continue
      set seen($name) 1
      set direction [get_property $pin direction]
      set fanout 0
      if {[get_property $pin is_port]} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects $pin]
      }
      if {$direction eq "output" || [get_property $pin is_port]} {
        if {[llength $net]} {
          set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
                            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
      }
      if {[get_property $pin is_port]} {
        puts $pins [join [list $name $direction $fanout - 0 0] \t]
      } else {
        set cell [get_cells -of_objects $pin]
        puts $pins [join [list $name $direction $fanout [get_property $cell ref_name] \
          [get_property $cell is_buffer] [get_property $cell is_inverter]] \t]
      }
    }
  }
  close $pins
}
close $table
close $summary
puts "path_report: PASS, $mode at $corner written"
