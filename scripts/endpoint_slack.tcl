# Endpoint slack of a flow stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CCF_STAGE)
set out $::env(CCF_OUT)
puts "endpoint_slack: stage $stage, into $out"

# Load the stage as its repair saw it
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
switch -glob $stage {
  4_* {
    estimate_parasitics -placement
  }
  5_* {
    if {![grt::have_routes]} {
      puts "endpoint_slack: FAIL, $stage.odb holds no global routes"
      exit 1
    }
    estimate_parasitics -global_routing
  }
  6_* {
    set spef $::env(RESULTS_DIR)/$stage.spef
    if {![file exists $spef]} {
      puts "endpoint_slack: FAIL, no $spef"
      exit 1
    }
    read_spef $spef
  }
  default {
    puts "endpoint_slack: FAIL, stage $stage is not timed here"
    exit 1
  }
}

# Write setup at the slow corner and hold at the fast one, one line an endpoint
set table [open $out w]
puts $table "side\tslack_ps\tendpoint\tstartpoint"
foreach {delay side corner} {max setup slow min hold fast} {
  set paths [find_timing_paths -path_delay $delay -corner $corner \
    -group_path_count 10000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "endpoint_slack: FAIL, no $side paths at $corner"
    exit 1
  }
  set worst 1e30
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    puts $table [join [list $side [format %.3f $slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]] \t]
  }
  puts [format "endpoint_slack: %d %s endpoints at %s, worst %.3f ps" [llength $paths] $side $corner $worst]
}
close $table
puts "endpoint_slack: PASS"
