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
set channel 10.0
set input_end [expr {$core_left + 4 * $buffer_width + 2 * $channel + 0.054}]
set bank_end [expr {$input_end + $channel + $bank_width}]
set output_start [expr {$core_right - 2 * $buffer_width - $channel}]

# Keep side pins in the middle band, where M4 is free of macros
set band_bottom [expr {$core_bottom + $bank_height + 2.0}]
set band_top [expr {$core_top - $bank_height - 2.0}]

proc ports_like {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# Clock at the southwest corner
place_pin -pin_name core_clk -layer M5 -location [list [expr {$core_left + 1.0}] 0] -force_to_die_boundary

# Resets and phase beside the clock
set_io_pin_constraint -pin_names [ports_like {core_rst_n cfg_rst_n cfg_phase}] \
    -region [format "bottom:%.2f-%.2f" [expr {$core_left + 2.0}] [expr {$core_left + 12.0}]]

# AXI4-Lite south, east of the input buffers
set_io_pin_constraint -pin_names [ports_like {s_axi_*}] \
    -region [format "bottom:%.2f-%.2f" $input_end $output_start]

# Input stream west
set_io_pin_constraint -pin_names [ports_like {in_*}] \
    -region [format "left:%.2f-%.2f" $band_bottom $band_top]

# Output stream east
set_io_pin_constraint -pin_names [ports_like {out_*}] \
    -region [format "right:%.2f-%.2f" $band_bottom $band_top]

# Test and scan north, over the logic between the tap bank and the outputs
set_io_pin_constraint -pin_names [ports_like {test_mode scan_en scan_in* scan_out*}] \
    -region [format "top:%.2f-%.2f" $bank_end $output_start]
