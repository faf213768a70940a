add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M6 straps are kept sparse, since the spine's horizontal buses need its tracks.
# M8 and M9 carry power alone, at the densest pitch that their wide spacing
# (1.0 um) allows for 1.6 um straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.3
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.3

# vias
# Cut pitches above M5 keep the via arrays inside the rule deck's spacing, which
# pdngen's defaults break on V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# bank straps
# Over the banks, M6 and M7 come from this grid in place of the core's. The
# drop analysis feeds a bank's current into the midpoint of each of its M5
# supply straps, so one VSS and one VDD strap of the widest M6 pass on either
# side of the bank's centre line, 0.308 um from it in both orientations.
# The halo is half the placement halo, so that the core's M5 straps still
# reach the spine's outermost rails (the VSS rails at the bank rows' edges)
# and join them.
set bank_m6_pitch 10.8
set bank_m6_width 0.544
set bank_m6_spacing 0.072
set bank_centre [expr {$bank_height / 2.0}]
set bank_m6_offset [expr {fmod($bank_centre - ($bank_m6_width + $bank_m6_spacing) / 2.0, $bank_m6_pitch)}]
define_pdn_grid -name bank -macro -cells $blocks -voltage_domains CORE \
  -halo [list [lindex $macro_halo 0] [expr {[lindex $macro_halo 1] / 2.0}]]
add_pdn_stripe -grid bank -layer M6 -width $bank_m6_width -spacing $bank_m6_spacing \
  -pitch $bank_m6_pitch -offset $bank_m6_offset -starts_with GROUND
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

pdngen
