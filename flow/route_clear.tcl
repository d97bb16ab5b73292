# Global routing close

# Take the hold margins of the repair off the clock pins before the stage's constraints are written
source [file join [file dirname [info script]] hold_margins.tcl]
clear_hold_margins
