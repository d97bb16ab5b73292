# Scan flop swap for ccf

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the flops to replace
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# Take the path exceptions off these flops
# A removed instance leaves every exception that names it behind with an
# empty list, which the timer then drops and write_sdc leaves out. The
# constraints are read again below and set them on the scan flops.
set flop_cells [get_cells [lmap inst $flops {$inst getName}]]
if {[llength $flop_cells] != [llength $flops]} {
    utl::error FLW 912 "[llength $flops] flops to replace, but the timer finds [llength $flop_cells]"
}
unset_path_exceptions -from $flop_cells
unset_path_exceptions -through $flop_cells
unset_path_exceptions -to $flop_cells

# Replace each DFFHQN by the SDFH of the same drive and Vt
# The SDFH has two more pins than the DFFHQN, so swapMaster refuses it. A new
# instance takes the old one's name and nets instead, and scan_en drives SE
# at once. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst $flops {
    regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $term] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Report what is left
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "scan_insert: $swapped flops swapped for scan flops, $plain plain flops left"
if {$plain > 0} {
    utl::error FLW 911 "$plain flops have no scan twin"
}

# Read the constraints again, to set the exceptions on the scan flops
read_sdc $::env(CCF_SDC)

# Add the spare cell groups, after the floorplan's tie repair
source [file join [file dirname [info script]] spare_cells.tcl]
