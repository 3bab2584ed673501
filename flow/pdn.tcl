# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M7 ladder and the M8/M9 mesh
# The rails climb to narrow M7 straps, and M7 joins M8. A stack from a rail straight to
# M9 would be blocked wherever an M8 strap runs along the rail, and its pads on M7 would
# be as wide as the M9 strap, over the deck's 640 nm for M7. The M7 straps sit 2.7 um
# apart because a rail end in a channel, 10 um from a stack, dropped 8% in analysis.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

# Vias
# Stacks from the rails keep two cuts across, so that their M3 to M5 pads block few
# tracks. V6 and V7 arrays need a 78 nm cut pitch and V8 arrays 114 nm for the deck,
# wider than pdngen's own.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -max_columns 2 -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -voltage_domains CORE \
  -halo "$::env(MACRO_BACK_HALO) $::env(MACRO_END_HALO)"
add_pdn_connect -grid sram -layers {M4 M7} -max_columns 2 -cut_pitch 0.078

# Sheet resistance of M8 and M9, which the platform leaves at zero, for the flow's own
# drop analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
