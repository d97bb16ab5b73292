# Spare cell groups for ccf

set block [ord::get_db_block]
set db [ord::get_db]

# Read the groups from the spare cell table
set group_count ""
set roles {}
set table [open [file join [file dirname [info script]] .. $::env(CCF_SPARES)]]
foreach line [split [read $table] "\n"] {
    switch -- [lindex $line 0] {
        groups {set group_count [lindex $line 1]}
        cell {lappend roles [lindex $line 1] [lindex $line 2]}
    }
}
close $table
if {![string is integer -strict $group_count] || $group_count < 1 || $group_count > 100} {
    utl::error FLW 971 "$::env(CCF_SPARES) gives no group count from 1 to 100"
}
foreach {role cell} $roles {
    set master($role) [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master($role) eq "NULL"} {
        utl::error FLW 972 "no master ${cell}_ASAP7_75t_L for the spare $role"
    }
}

# Create each group with every input on its own tie cell
# This runs after the floorplan's tie repair, which would otherwise give
# every input a tie cell of its own. Every cell but the flops is do-not-touch,
# so that buffer removal and repair keep the open buffer and gates. The flops
# stay free, because a do-not-touch flop stops the tree builder.
set cells 0
for {set group 0} {$group < $group_count} {incr group} {
    set prefix [format spare_%02d $group]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    foreach {role cell} $roles {
        set inst [odb::dbInst_create $block $master($role) ${prefix}_$role]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal] || [string match TIE* $cell]} {
                $iterm connect $tie_net
            }
        }
        if {![string match SDF* $cell]} {
            $inst setDoNotTouch 1
        }
        incr cells
    }

    # Keep repair off the tie net, whose fanout it would otherwise split
    $tie_net setDoNotTouch 1
}
puts "spare_cells: $group_count groups of [expr {[llength $roles] / 2}] cells, $cells cells"
