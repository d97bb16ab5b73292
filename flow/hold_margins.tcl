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
