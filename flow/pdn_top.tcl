# ==============================================================================
# pdn_top.tcl : top power grid on M7 to M9 over the tiles
# ==============================================================================

# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 carry no resistance in the platform
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 8.64 -offset 2.16
# Straps of 1 um and wider need 1 um of spacing on M8 and M9. M9 pairs repeat
# at half the bump pitch, so every bump's pad covers a strap of its own rail.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 17.28 -offset 4.32
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 25.0 -offset 8.64

# Stock via arrays break the deck's cut spacing above M6.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles join from M7 onto their M6 pins
define_pdn_grid -name tiles -macro -cells nassa_tile -voltage_domains CORE \
  -orient {R0 MX} -halo {1 1 1 1}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
