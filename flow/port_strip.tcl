# Port cell strip for ccf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the strip under IB4 to IB7, from the west core edge to TB1
set strip_top ""
set strip_right ""
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    if {[regexp {^u_input/u_ib[4-7]/u_macro$} $name]} {
        if {$strip_top eq "" || [$box yMin] < $strip_top} {
            set strip_top [$box yMin]
        }
    } elseif {[regexp {^u_taps/u_tb1/u_macro$} $name]} {
        set strip_right [$box xMin]
    }
}
if {$strip_top eq "" || $strip_right eq ""} {
    utl::error FLW 951 "the south input buffers or TB1 are not placed"
}
if {$strip_top <= [$core yMin]} {
    utl::error FLW 952 "the south input buffers stand flush with the core edge, so there is no strip"
}

# Keep every cell but the port cells out of the strip
# The blockage is hard, so that the placer cannot pull the read selects of
# IB4 to IB7 under the macros and repair puts nothing there either. It is
# made after the tap cells, because row cutting removes the rows under a
# hard blockage. The port cells are fixed inside it before global placement.
set strip [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double($strip_right) / $dbu}] [expr {double($strip_top) / $dbu}]]
create_blockage -region $strip

# Count the rows that the strip keeps
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $strip_top && [$box xMin] < $strip_right} {
        incr rows
    }
}
puts [format "port_strip: hard blockage %.2f %.2f %.2f %.2f over %d rows" {*}$strip $rows]
if {$rows == 0} {
    utl::error FLW 953 "the strip holds no rows"
}
