# Filling the port cell strip

set block [ord::get_db_block]

# Find the strip's top, the lowest edge of IB4 to IB7
set strip_top ""
foreach inst [$block getInsts] {
    if {[regexp {^u_input/u_ib[4-7]/u_macro$} [string map {\\ {}} [$inst getName]]]} {
        set bottom [[$inst getBBox] yMin]
        if {$strip_top eq "" || $bottom < $strip_top} {
            set strip_top $bottom
        }
    }
}
if {$strip_top eq ""} {
    utl::error FLW 961 "the south input buffers are not placed"
}

# Take the strip's hard blockages off
# They kept the placer and repair out of the strip, but filler placement
# obeys them too, and rows left with gaps break the n-well between the port
# cells and the tap cells.
set removed 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [[$blockage getBBox] yMax] <= $strip_top} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "strip_fill: $removed strip blockages taken off before filling"
if {$removed == 0} {
    utl::error FLW 962 "no hard blockage found in the port cell strip"
}
