# Power grid: M1 and M2 rails, M5 and M6 straps, M7, M8 and M9 straps with the block pins on M9

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and block pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 and M9 carry nothing else, and M9 has 0.4 ohm a square: they are as wide as the deck allows (2 um) and as
# close as its 1 um spacing for wide metal, with margin, so that the drop between bumps stays small. M7 straps
# run under every M9 pair: at 1.2 GHz the drop at the block's west end came within 0.1% of the limit with every
# second pair.
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 2.656 -pitch 6.4 -offset 3.728
add_pdn_stripe -grid core_grid -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 3.2
add_pdn_stripe -grid core_grid -layer M9 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 3.2
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# M6 reaches the M9 straps through M7 straps under them (M7 is at most 0.64 um wide), and M8. pdngen's default cut
# arrays break the deck's V6 spacing (45 nm between 32 nm cuts) and its rules between M8 and M9, so each connection
# above M6 gets a wider cut pitch.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their supply pins run on M4. Each macro counts at 3 mW, and with the core's M5 straps alone an 8.4 um wide
# macro met them at two points a net, so the register file took 8 mV of drop in its own vias. M5 straps at a third of
# the core's pitch run over every macro and join the core's M6 straps.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.300
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
