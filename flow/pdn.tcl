# Strap pitch for the 3% drop of each rail (21 mV at 0.7 V). The logic is
# taken at 80 mW over the 19,000 um2 beside the macros, doubled for uneven
# density, so J = 12 uA/um2. The block is fed along its M7 straps, and a
# strap of resistance r per um that carries the current of a strip of width w
# between feeds at pitch p drops J w r p^2 / 8:
#   M1 and M2 rails, 28 ohm/um together, w 0.27, p 10.8 (M5):   1.2 mV
#   M5 at 0.216 um, 2.1 ohm/um, w 10.8, p 10.8 (M6):             4.0 mV
#   M6 at 0.288 um, 1.3 ohm/um, w 10.8, p 10.8 (M7):             2.5 mV
# which leaves about half of the budget for vias and the macros, whose
# 3 mW (1.5 mW for a 64x256) enter over every strap that crosses them.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7} {
  set strap [set [string tolower $layer]_strap]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the 45 nm cut spacing of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# upright macros: horizontal M4 supply rows under the M5 straps
define_pdn_grid -name upright_macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo [lrepeat 4 $macro_halo] -default
add_pdn_connect -grid upright_macros -layers {M4 M5}

# rotated macros: their M4 supply rows run north to south, so they are
# reached from the M6 straps through stacked vias
define_pdn_grid -name rotated_macros -voltage_domains CORE -macro -orient {R90 R270 MXR90 MYR90} \
  -halo [lrepeat 4 $macro_halo] -default
add_pdn_connect -grid rotated_macros -layers {M4 M6}

pdngen
