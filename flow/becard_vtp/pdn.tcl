# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid. The met5 straps run on over the SRAMs as the chip's straps
# would, and are sized for the drop limit with 6 mW in each SRAM.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 40.48 -offset 20.24
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 27.2 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAM supply is on four upright met4 bars, which the met5 straps land on.
# Under and over each macro the met4 straps stop 5 um short of it, where the
# rows also end, so that the data pins' met4 drops have room to turn. Over
# the macros the straps ran down to 0.6 um from the edge, four port-1 data
# pins of the candidate store lay under a VDD strap there, and run 19's
# router left its last violations on them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -orient R0 -halo {0 5 0 5} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_supplies
