# Pin placement for ccf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Take the macro rows from the masters, which are not placed yet
set db [ord::get_db]
set buffer [$db findMaster fakeram_256x64]
set bank [$db findMaster fakeram7_64x256]
set buffer_width [expr {double([$buffer getWidth]) / $dbu}]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set channel $::env(CCF_PAIR_CHANNEL)
set input_end [expr {$core_left + 4 * $buffer_width + 2 * $channel + $::env(CCF_PAIR_GAP)}]
set bank_end [expr {$input_end + $::env(CCF_BANK_CHANNEL) + $::env(CCF_TB0_SHIFT) + $bank_width}]
set output_start [expr {$core_right - 2 * $buffer_width - $channel}]

# Keep side pins in the middle band, where M4 is free of macros
# IB4 to IB7 stand on the strip of port cells, as the macro placement puts
# them, so the band starts above whichever south macro reaches higher.
set buffer_height [expr {double([$buffer getHeight]) / $dbu}]
set row_height 0.27
set strip_height [expr {ceil(($::env(MACRO_ROWS_HALO_Y) + $::env(CCF_PORT_ROWS) * $row_height) / $row_height - 1e-6) * $row_height}]
set band_bottom [expr {$core_bottom + max($bank_height, $strip_height + $buffer_height) + 2.0}]
set band_top [expr {$core_top - $bank_height - 2.0}]

proc ports_like {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_name $port]
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Clock at the southwest corner
set clock_x [expr {$core_left + 1.0}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary

# Find the rows between the tap banks and the output buffers
# Rows stop a halo short of each macro side. The tap banks share their
# columns, as do the output buffer pairs, so one stretch serves both edges.
set halo $::env(MACRO_ROWS_HALO_X)
set rows_start [expr {$bank_end + $halo}]
set rows_end [expr {$output_start - $halo}]
set track [expr {double([[[$db getTech] findLayer M5] getPitch]) / $dbu}]

# Space pins at whole tracks, from the west end of a stretch
proc spread_pins {names y start end track} {
    set pitch [expr {floor(($end - $start) / [llength $names] / $track) * $track}]
    if {$pitch < 2 * $track} {
        utl::error FLW 931 [format "%d pins do not fit in %.2f um" [llength $names] [expr {$end - $start}]]
    }
    set first [expr {$start + $pitch / 2}]
    set x $first
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    puts [format "pins: %d pins at %.3f um pitch from %.2f to %.2f um, in front of rows from %.2f to %.2f um" \
        [llength $names] $pitch $first [expr {$x - $pitch}] $start $end]
}

# Resets, phase and AXI4-Lite east of the clock, in one run of pins
# The run ends within 70 um of the clock pin, at a whole number of tracks
# per pin, so that each pin keeps a port cell in front of it in the strip.
set axi [ports_like {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
set south [concat {core_rst_n cfg_rst_n cfg_phase} $axi]
set south_reach 70.0
set pitch [expr {floor($south_reach / ([llength $south] + 1) / $track) * $track}]
set x $clock_x
foreach name $south {
    set x [expr {$x + $pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
}
puts [format "pins: %d pins at %.3f um pitch east of core_clk, the last %.2f um from it" \
    [llength $south] $pitch [expr {$x - $clock_x}]]

# Stream pins where release 1.2 placed them
# The input stream is on the west edge and the output stream on the east,
# in the middle band. Left to the pin placer they would follow each new
# global placement, and the chip's abstract would change with the layout.
set die_right [expr {double([[$block getDieArea] xMax]) / $dbu}]
set table [open [file join [file dirname [info script]] .. $::env(CCF_STREAM_PINS)]]
set stream 0
while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign $line name layer edge y
    if {$y < $band_bottom || $y > $band_top} {
        utl::error FLW 933 "stream pin $name at $y um lies outside the middle band"
    }
    set x [expr {$edge eq "west" ? 0 : $die_right}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr stream
}
close $table
if {$stream != [llength [get_ports {in_* out_*}]]} {
    utl::error FLW 934 "$stream stream pins in the table for [llength [get_ports {in_* out_*}]] ports"
}

# Test and scan north, between the tap bank and the outputs
# Chains are numbered from west to east, so each chain's pins sit together
# in the same order.
set test [list test_mode scan_en]
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $test [expr {double([[$block getDieArea] yMax]) / $dbu}] $rows_start $rows_end $track
