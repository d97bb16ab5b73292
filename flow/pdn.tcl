# Power grid for ccf

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Each layer runs across the one below, from the rails up to the block's
# supply pins on M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Pitches and offsets are the layout's figures.
lassign $::env(CCF_PDN_M5) m5_pitch m5_offset
lassign $::env(CCF_PDN_M6) m6_pitch m6_offset
lassign $::env(CCF_PDN_M7) m7_pitch m7_offset
lassign $::env(CCF_PDN_M89) m89_pitch m89_offset
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $m89_pitch -offset $m89_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $m89_pitch -offset $m89_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts of the upper via arrays wider than the default, which
# breaks the kit's V6 spacing and its M8 to M9 via rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The SRAMs' supply pins run along M4 across the whole macro. Their own M5,
# M6 and M7 straps carry the macro current to the core grid's M8, and the M5
# straps are counted so that they keep 1.2 um clear of the signal pins at
# either side edge, whichever way the macro faces. The grids reach 1 um
# above and below a macro, so that the rails at the row halo get their vias.
foreach {master straps} {fakeram_256x64 7 fakeram7_64x256 15} {
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {2.0 1.0 2.0 1.0}
    add_pdn_stripe -grid $master -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5 -number_of_straps $straps
    add_pdn_stripe -grid $master -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
    add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.5
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
    add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $master -layers {M7 M8}
}
