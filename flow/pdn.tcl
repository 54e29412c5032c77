# ==============================================================================
#  pdn.tcl  power grid from M1 rails to M9 block pins
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------
# Strap sizes follow the IR estimate at the floorplan. M9 straps are the
# block's supply pins.
#       layer  width  spacing  pitch   offset
set straps {
        M5     0.120  0.072     5.400   0.300
        M6     0.288  0.096     5.400   0.513
        M7     0.544  0.096    10.800   1.000
        M8     1.600  0.320    10.800   2.000
        M9     1.600  0.320    10.800   4.000
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Default cut arrays break via spacing above M6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
#  SRAM grid
# ------------------------------------------------------------------------------
# M5 straps across each macro join its M4 supply rails to the M6 straps.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
