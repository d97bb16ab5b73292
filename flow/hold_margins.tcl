# Hold margins by endpoint class

# The margin of a class is added to the 8 ps hold uncertainty on the clock
# pins of its registers, gates and macros, for the repair session only. The
# tree column covers the 90th percentile of the class's gap between the
# placement estimate behind the tree and sign-off, since the repair after
# global routing takes the rest. The route column is 8 ps in hand, as much
# again as the uncertainty, plus the 99th percentile of the gap between the
# global routing estimate and sign-off. Both were measured per endpoint with
# make hold_gap. Unit patterns run in order, and the first match wins.
set ::hold_margin_classes {
    {SRAM            macro           7  20}
    {"register side" {u_regs/* u_clocks/*}   1  20}
    {lanes           {u_lane0/* u_lane1/*}   2  16}
    {window          {u_window/*}            6  18}
    {"sequencer and taps" {u_sequencer/* u_taps/*} 2  14}
    {"output stage"  {u_output/* u_round/*}  2  17}
    {"input capture" {*}                     2  14}
}
set ::hold_uncertainty 8

proc hold_margin_pins {} {
    set classes {}
    foreach class $::hold_margin_classes {
        dict set classes [lindex $class 0] {}
    }
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set is_macro [expr {[get_property $cell is_memory] || [get_property $cell is_macro]}]
        foreach class $::hold_margin_classes {
            lassign $class label patterns
            if {$patterns eq "macro"} {
                set match $is_macro
            } else {
                set match 0
                foreach pattern $patterns {
                    if {!$is_macro && [string match $pattern $name]} {
                        set match 1
                        break
                    }
                }
            }
            if {$match} {
                dict lappend classes $label $pin
                break
            }
        }
    }
    return $classes
}

# Set the hold uncertainty of each class for one repair, tree or route
proc apply_hold_margins {stage} {
    set column [dict get {tree 2 route 3} $stage]
    dict for {label pins} [hold_margin_pins] {
        set margin [lindex [lsearch -inline -index 0 $::hold_margin_classes $label] $column]
        if {[llength $pins] == 0} {
            puts "hold_margins: no clock pins in class $label"
            continue
        }
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + $margin}] $pins
        puts [format "hold_margins: %-20s %5d clock pins, %2d ps after the %s" $label [llength $pins] $margin $stage]
    }
}

# Take the class uncertainties off again, so that the stage's constraints stay as written
proc clear_hold_margins {} {
    set pins [all_registers -clock_pins]
    unset_clock_uncertainty -hold $pins
    puts "hold_margins: class margins removed from [llength $pins] clock pins"
}
