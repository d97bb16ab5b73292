# Synthesis of ccf
# Run as: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT first so that it sets the units, then SLVT
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}

# Read the macros last, since they have a typical view only
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Read the layout views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# Bar cells
# Every flop must be a DFFHQN, whose scan twin SDFH replaces it after the floorplan.
set_dont_use $::env(DONT_USE_CELLS)

# Keep registers by name for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# Price the leakage of SLVT so that it stays well under a third of the cells
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Read the design and constraints
read_rtl -top ccf {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Build, with the inner stages kept for the equivalence checker
synthesize -stages $out_dir/stages

# Write results
write_netlist $out_dir/ccf.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
