# Hold margins of the repair sessions

# Give the scan inputs a hold margin of their own
# A flop's data and scan inputs share one clock pin, so a margin set as
# uncertainty on clock pins would move both. A minimum delay on the scan
# input pins moves their hold requirement alone, by the difference between
# their margin and the repair's. It stands for the repair only and must be
# taken off before the stage writes its constraints.
proc set_scan_hold_margin {repair_margin scan_margin} {
    set ::scan_hold_pins {}
    foreach pin [get_pins -hierarchical */SI] {
        if {![string match spare_* [get_full_name $pin]]} {
            lappend ::scan_hold_pins $pin
        }
    }
    if {[llength $::scan_hold_pins] == 0} {
        utl::error FLW 931 "no scan inputs for their hold margin"
    }
    set_min_delay -to $::scan_hold_pins [expr {$scan_margin - $repair_margin}]
    puts "hold_margins: [llength $::scan_hold_pins] scan inputs at $scan_margin ps, other endpoints at $repair_margin ps"
}

proc unset_scan_hold_margin {} {
    unset_path_exceptions -to $::scan_hold_pins
    set ::scan_hold_pins {}
}
