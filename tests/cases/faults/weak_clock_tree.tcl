# Weak clock tree fault

# Swap every buffer of the clock trees for the smallest buffer, so that the
# insertion delay and the skew grow past their targets.
# The layout's build folder comes from its figures (CCF_BUILD_DIR).
read_db $::env(CCF_BUILD_DIR)/orfs/results/asap7/ccf/base/6_final.odb
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match clock_trunk_buffer* $name]} {
        continue
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    $inst setDoNotTouch 0
    $inst swapMaster $weak
    incr swapped
}
puts "weak_clock_tree: $swapped clock buffers swapped for BUFx2_ASAP7_75t_L"
write_db $::env(CCF_BUILD_DIR)/orfs/results/asap7/ccf/base/6_final.odb
