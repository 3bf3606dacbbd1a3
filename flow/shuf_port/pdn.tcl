# ----------------------------------------------------------------------------
# pdn.tcl  Port partition power grid, M1 to M5
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M5 straps are the partition's supply pins. The top crosses them with its
# own M6 and M7 straps, so they run the full core height at a fixed pitch. The
# pin placement reads the same strap settings to keep signal pins off them.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 \
  -width   $::env(PORT_STRAP_WIDTH) \
  -spacing $::env(PORT_STRAP_SPACING) \
  -pitch   $::env(PORT_STRAP_PITCH) \
  -offset  $::env(PORT_STRAP_OFFSET)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
