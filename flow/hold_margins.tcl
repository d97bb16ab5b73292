# Hold margins of the repair sessions

# Pins of the endpoint kinds that take a hold margin of their own
proc hold_margin_pins {kind} {
    set pins {}
    switch $kind {
        scan {
            foreach pin [get_pins -hierarchical */SI] {
                if {![string match spare_* [get_full_name $pin]]} {
                    lappend pins $pin
                }
            }
        }
        sram {
            set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
            foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
                if {![get_property $pin is_clock]} {
                    lappend pins $pin
                }
            }
        }
        inputs {
            # Leave out the ports whose paths the constraints except, since
            # taking the margin off again takes their exceptions with it
            foreach port [all_inputs -no_clocks] {
                if {[lsearch -exact {test_mode scan_en core_rst_n cfg_rst_n} [get_name $port]] < 0} {
                    lappend pins $port
                }
            }
        }
        default {
            utl::error FLW 931 "no endpoint kind $kind"
        }
    }
    if {[llength $pins] == 0} {
        utl::error FLW 932 "no pins of endpoint kind $kind"
    }
    return $pins
}

# Set each kind's margin against the repair's own
# A flop's data and scan inputs share one clock pin, so a margin set as
# uncertainty on clock pins would move both. A minimum delay on the kind's
# own pins moves its hold requirement alone, by the difference between its
# margin and the repair's. It stands for the repair only and must be taken
# off before the stage writes its constraints.
# Paths from the input ports take theirs from the ports.
proc set_hold_margins {repair_margin margins} {
    set ::hold_margin_exceptions {}
    foreach {kind margin} $margins {
        set pins [hold_margin_pins $kind]
        set side [expr {$kind eq "inputs" ? "-from" : "-to"}]
        set_min_delay $side $pins [expr {$margin - $repair_margin}]
        lappend ::hold_margin_exceptions [list $side $pins]
        puts "hold_margins: $kind, [llength $pins] pins at $margin ps, other endpoints at $repair_margin ps"
    }
}

proc unset_hold_margins {} {
    foreach exception $::hold_margin_exceptions {
        unset_path_exceptions {*}$exception
    }
    set ::hold_margin_exceptions {}
}

# Report the endpoints that a hold repair left below their margin
# The repair refuses a buffer that would leave less than its setup reserve,
# so an endpoint whose setup slack is within the reserve can stay short of
# its hold margin. Each is listed with its hold and setup slack at the
# corner that binds, so that a short one shows why.
proc report_hold_short {stage repair_margin margins} {
    array set kind_margin $margins
    set pin_kind [dict create]
    foreach kind [array names kind_margin] {
        if {$kind eq "inputs"} {
            continue
        }
        foreach pin [hold_margin_pins $kind] {
            dict set pin_kind [get_full_name $pin] $kind
        }
    }
    set widest $repair_margin
    foreach kind [array names kind_margin] {
        set widest [expr {max($widest, $kind_margin($kind))}]
    }
    set paths [find_timing_paths -path_delay min -slack_max $widest \
        -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
    set short 0
    set by_kind [dict create]
    set ::hold_short_ends {}
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set kind [expr {[dict exists $pin_kind $end] ? [dict get $pin_kind $end] : "other"}]
        set margin [expr {$kind eq "other" ? $repair_margin : $kind_margin($kind)}]
        set hold [get_property $path slack]
        if {$hold >= $margin} {
            continue
        }
        incr short
        dict incr by_kind $kind
        set setup_paths [find_timing_paths -path_delay max -to [get_property $path endpoint] -group_path_count 1]
        set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : "inf"}]
        lappend ::hold_short_ends [list $end $kind $hold $margin $setup]
        if {$short <= 40} {
            puts [format "hold_short: %s %s %-6s hold %6.1f ps (margin %g) setup %s ps" $stage $end $kind $hold $margin \
                [expr {$setup eq "inf" ? "none" : [format %.1f $setup]}]]
        }
    }
    puts "hold_short: $stage $short endpoints below their hold margin after the repair\
        ([join [lmap {kind count} $by_kind {string cat $kind " " $count}] {, }])"
}

# Free the LVT delay cells for the hold repair alone
# The platform bars every xp cell, the delay cells HB1 to HB4 among them, so
# that hold was padded with chains of BUFx2 and BUFx4. One delay cell stands
# for two to four of those. They stay barred for every other repair.
proc free_delay_cells {} {
    set ::delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
    if {[llength $::delay_cells] == 0} {
        utl::error FLW 933 "no delay cells in the libraries"
    }
    unset_dont_use $::delay_cells
}

proc bar_delay_cells {} {
    set_dont_use $::delay_cells
}
