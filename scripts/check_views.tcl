# Interface timing of ccf, flat or from a hand-off view

# Read one corner's libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CCF_CORNER)
set mode $::env(CCF_MODE)
set work $::env(CCF_WORK)
foreach lib [lsort [glob $platform/lib/NLDM/*_LVT_${corner}_*.lib* $platform/lib/NLDM/*_SLVT_${corner}_*.lib*]] {
  read_liberty $lib
}

# Interface groups compared in each mode
set groups(func) {
  "input stream" {in_*}
  "output stream" {out_*}
  "AXI4-Lite" {s_axi_*}
  "cfg_phase" {cfg_phase}
}
set groups(shift) {
  "test" {test_mode scan_en scan_in* scan_out*}
}
set budget_file $work/budgets_${mode}_[string tolower $corner].tcl

if {$::env(CCF_PART) eq "flat"} {
  puts "check_views: flat timing of the layout, $mode mode at $corner"
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

  # Read the layout, its parasitics and the constraints as after the tree
  # The parasitics go in first, so that the port budgets take their
  # reference register from the extracted tree, and again after the loads.
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_L_*.lef $platform/lef/asap7sc7p5t_28_SL_*.lef]] {
    read_lef $lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  read_def $::env(CCF_DEF)
  read_spef $::env(CCF_SPEF)

  # Hold the clock gates' test enable low before the budgets are set
  # The kit's clock gate model passes no clock edge while an enable is held
  # high, as scan_en is in shift, which would leave the gated registers
  # unclocked and out of the budgets' reference. The gate delays the clock
  # alike whichever enable opens it.
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "name == SE"]
  }
  set ::clock_tree_built 1
  read_sdc $::env(CCF_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CCF_SPEF)

  # Read back the port budgets as the constraints set them
  # The written constraints name every port and reference register alone, so
  # they are run in a second interpreter that only records the budgets.
  set written $work/flat_${mode}_[string tolower $corner].sdc
  write_sdc $written
  set budgets [dict create clocks {} ports {}]

  proc record_delay {direction args} {
    global budgets
    set value [lindex $args 0]
    set sides {max min}
    set reference ""
    set clock ""
    for {set i 1} {$i < [llength $args] - 1} {incr i} {
      switch -- [lindex $args $i] {
        -clock { set clock [lindex $args [incr i]] }
        -reference_pin { set reference [lindex $args [incr i]] }
        -max { set sides max }
        -min { set sides min }
        -clock_fall - -network_latency_included - -source_latency_included {
          error "check_views: [lindex $args $i] on a port budget is not handled"
        }
      }
    }
    foreach port [lindex $args end] {
      dict set budgets ports $port direction $direction
      foreach side $sides {
        dict set budgets ports $port $side [list clock $clock value $value reference $reference]
      }
    }
  }

  proc record_load {args} {
    global budgets
    foreach port [lindex $args end] {
      dict set budgets ports $port load [lindex $args end-1]
    }
  }

  proc record_driver {args} {
    global budgets
    set cell [lindex $args [expr {[lsearch $args -lib_cell] + 1}]]
    set pin [lindex $args [expr {[lsearch $args -pin] + 1}]]
    foreach port [lindex $args end] {
      dict set budgets ports $port driver [list $cell $pin]
    }
  }

  proc record_uncertainty {args} {
    global budgets
    set side [string range [lindex $args 0] 1 end]
    dict set budgets clocks [lindex $args end] uncertainty_$side [lindex $args 1]
  }

  proc record_clock {args} {
    global budgets
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    dict set budgets clocks $name port [get_name [get_ports -quiet [lindex $args end]]]
  }

  set reader [interp create -safe]
  foreach command {get_clocks get_ports get_pins get_cells get_nets get_lib_cells} {
    $reader alias $command apply {{args} { return [lindex $args end] }}
  }
  $reader alias set_input_delay record_delay input
  $reader alias set_output_delay record_delay output
  $reader alias set_load record_load
  $reader alias set_driving_cell record_driver
  $reader alias set_clock_uncertainty record_uncertainty
  $reader alias create_clock record_clock
  $reader eval {proc unknown {args} {}}
  set file [open $written]
  $reader eval [read $file]
  close $file
  interp delete $reader

  # Take each clock's period, and its arrival at the reference register
  # A generated clock also records the spread of its source latency. Flat
  # timing credits that spread on a path that the clock both launches and
  # captures, as it does an input budget on cfg_clk, which the view session
  # must then credit too.
  dict for {name entry} [dict get $budgets clocks] {
    set clock [get_clocks $name]
    dict set budgets clocks $name period [format %.3f [sta::time_sta_ui [$clock period]]]
    if {![dict exists $entry port]} {
      dict set budgets clocks $name port ""
    }
    dict set budgets clocks $name source_spread 0.0
    if {[get_property $clock is_generated]} {
      set source [lindex [$clock sources] 0]
      with_output_to_variable text [list report_arrival -digits 4 $source]
      if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "check_views: no rising arrival of $name at its source [get_full_name $source]"
      }
      dict set budgets clocks $name source_spread [format %.4f [expr {$late - $early}]]
      puts "check_views: $name leaves [get_full_name $source] at $early to $late ps"
    }
  }
  dict for {port entry} [dict get $budgets ports] {
    foreach side {max min} {
      if {![dict exists $entry $side]} continue
      set clock [dict get $entry $side clock]
      set reference [dict get $entry $side reference]
      if {$reference eq "" || [dict exists $budgets clocks $clock late]} continue
      with_output_to_variable text [list report_arrival -digits 4 [get_pins $reference]]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "check_views: no rising arrival of $clock at $reference"
      }
      dict set budgets clocks $clock early $early
      dict set budgets clocks $clock late $late
      puts "check_views: $clock reaches the reference register at $early to $late ps"
    }
  }
  set file [open $budget_file w]
  puts $file [list set budgets $budgets]
  close $file

  # Write a netlist that holds the block as one cell, with the same ports
  set widths {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      set width [expr {[dict exists $widths $base] ? max([lindex [dict get $widths $base] 1], $index + 1) : $index + 1}]
      dict set widths $base [list $direction $width]
    } else {
      dict set widths $name [list $direction 0]
    }
  }
  set names [lsort [dict keys $widths]]
  set file [open $work/ccf_view.v w]
  puts $file "module ccf_view ([join $names {, }]);"
  foreach name $names {
    lassign [dict get $widths $name] direction width
    puts $file "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
  }
  puts $file "  [[ord::get_db_block] getName] u_ccf ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
} else {
  puts "check_views: timing from the view $::env(CCF_LIBERTY), $mode mode at $corner"
  read_liberty $::env(CCF_LIBERTY)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(CCF_LEF)
  read_verilog $work/ccf_view.v
  link_design ccf_view
  source $budget_file

  # Derate the view as one more cell of the chip
  # The model holds the block's delays without on-chip variation, so the
  # chip's 5% late and early derate applies to its arcs as to any cell. Its
  # setup and hold arcs already hold the block's own derated clock and data.
  set_timing_derate -cell_delay -late 1.05 [get_cells u_ccf]
  set_timing_derate -cell_delay -early 0.95 [get_cells u_ccf]

  # Clock the block at its clock pin
  # The view holds the block's tree, so the clock reaches its pin with no
  # latency.
  set block_clock ""
  dict for {name clock} [dict get $budgets clocks] {
    if {[dict get $clock port] ne ""} {
      set block_clock $name
    }
  }
  set clock [dict get $budgets clocks $block_clock]
  create_clock -name $block_clock -period [dict get $clock period] [get_ports [dict get $clock port]]
  set_propagated_clock [get_clocks $block_clock]
  set_clock_uncertainty -setup [dict get $clock uncertainty_setup] [get_clocks $block_clock]
  set_clock_uncertainty -hold [dict get $clock uncertainty_hold] [get_clocks $block_clock]
  set clock_port [dict get $clock port]
  if {[dict exists $budgets ports $clock_port driver]} {
    lassign [dict get $budgets ports $clock_port driver] cell pin
    set_driving_cell -lib_cell $cell -pin $pin [get_ports $clock_port]
  }

  # Set each compared port's budget against the clock pin
  # A budget counts from the reference register's clock, at its late arrival
  # for setup and its early one for hold, as flat timing takes it. The view
  # cannot carry the reconvergence credit that flat timing gives a path whose
  # clock shares a branch with that register. A budget on the divided clock
  # is a path of as many block clock periods as the divided period holds.
  foreach {group patterns} $groups($mode) {
    foreach port [get_ports $patterns] {
      set name [get_name $port]
      if {![dict exists $budgets ports $name]} continue
      set entry [dict get $budgets ports $name]
      set direction [dict get $entry direction]
      foreach side {max min} {
        if {![dict exists $entry $side]} continue
        set budget_clock [dict get $budgets clocks [dict get $entry $side clock]]
        foreach key {uncertainty_setup uncertainty_hold} {
          if {[dict get $budget_clock $key] != [dict get $clock $key]} {
            error "check_views: $name has a budget on a clock of other uncertainty"
          }
        }
        set arrival [dict get $budget_clock [expr {$side eq "max" ? "late" : "early"}]]
        set value [dict get $entry $side value]
        if {$direction eq "input"} {
          set credit [dict get $budget_clock source_spread]
          set arrival [expr {$side eq "max" ? $arrival - $credit : $arrival + $credit}]
          set_input_delay -clock $block_clock -$side [expr {$value + $arrival}] $port
        } else {
          set_output_delay -clock $block_clock -$side [expr {$value - $arrival}] $port
        }
        set periods [expr {round([dict get $budget_clock period] / [dict get $clock period])}]
        if {$periods > 1} {
          set ends [expr {$direction eq "input" ? "-from" : "-to"}]
          set_multicycle_path -setup $periods $ends $port
          set_multicycle_path -hold [expr {$periods - 1}] $ends $port
        }
      }
      if {[dict exists $entry load]} {
        set_load [dict get $entry load] $port
      }
      if {[dict exists $entry driver]} {
        lassign [dict get $entry driver] cell pin
        set_driving_cell -lib_cell $cell -pin $pin $port
      }
    }
  }
}

# Worst slack of the paths that start or end at one port
proc worst_slack {port direction delay} {
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst none
  foreach path [find_timing_paths $ends $port -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Earliest and latest arrival at an output, from the rising edges of every clock
# Clocks rise together at time 0, so the arrivals of a divided clock include
# its source latency and compare with those from the block's clock pin.
proc output_arrival {port} {
  with_output_to_variable text [list report_arrival -digits 4 $port]
  set early none
  set late none
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([v^])\) (.*)$} $line -> clock edge times]} continue
    foreach {match low high} [regexp -all -inline {(-?[0-9.]+):(-?[0-9.]+)} $times] {
      if {$edge ne "^"} {
        error "check_views: [get_name $port] is reached from a falling edge of $clock"
      }
      set early [expr {$early eq "none" ? $low : min($early, $low)}]
      set late [expr {$late eq "none" ? $high : max($late, $high)}]
    }
  }
  return [list $early $late]
}

# Write the worst setup and hold slack of every compared port
# Outputs also get their earliest and latest arrival.
set file [open $::env(CCF_RESULT) w]
foreach {group patterns} $groups($mode) {
  set ports [get_ports $patterns]
  puts "check_views: timing $group, [llength $ports] ports"
  foreach port $ports {
    set direction [get_property $port direction]
    foreach {check delay} {setup max hold min} {
      set slack [worst_slack $port $direction $delay]
      puts $file [join [list $group [get_name $port] $direction $check \
          [expr {$slack eq "none" ? $slack : [format %.2f $slack]}]] \t]
    }
    if {$direction eq "output"} {
      lassign [output_arrival $port] early late
      foreach {check time} [list early $early late $late] {
        puts $file [join [list $group [get_name $port] $direction $check \
            [expr {$time eq "none" ? $time : [format %.2f $time]}]] \t]
      }
    }
  }
}
close $file

# Report the worst paths of the traced ports in full
# CCF_TRACE names ports whose setup and hold paths are written out with the
# clock paths expanded, for a comparison of the flat and the view session.
if {[info exists ::env(CCF_TRACE)] && $::env(CCF_TRACE) ne ""} {
  set file [open $::env(CCF_RESULT).paths w]
  foreach port [get_ports $::env(CCF_TRACE)] {
    set ends [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      with_output_to_variable text [list report_checks $ends $port -path_delay $delay \
          -format full_clock_expanded -fields {slew cap} -digits 2]
      puts $file $text
    }
  }
  close $file
}
