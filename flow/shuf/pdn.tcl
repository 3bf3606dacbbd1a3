# ----------------------------------------------------------------------------
# pdn.tcl  Top level power grid, M1 to M7
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The M5 straps continue the partitions' own, in phase with the first placed
# partition, so the M5 tracks above its pins stay free. M6 and M7 cross
# everything and are the level's supply pins.
source [file join [file dirname [info script]] straps.tcl]

set first_partition ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "shuf_port"} {
    set first_partition $inst
    break
  }
}
# pdngen counts the offset from the first M5 track past the core edge and one
# strap width (seen as 1.212 um for a core edge at 1.08 um). post_pdn.tcl
# checks the result.
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($strap_dbu)}]
set strap_origin [expr {0.012 + ceil(($core_left + $strap_width - 0.012) / 0.048 - 1e-6) * 0.048}]
set partition_left [expr {[lindex [$first_partition getLocation] 0] / double($strap_dbu)}]
set strap_offset [expr {fmod($partition_left + $strap_lead_first - $strap_origin + 100 * $strap_pitch, $strap_pitch)}]
# With -starts_with GROUND pdngen still puts the power strap at the offset
# and the ground strap one width and gap before it.
if {$strap_lead eq "GROUND"} {
  set strap_offset [expr {fmod($strap_offset + $strap_width + $strap_spacing, $strap_pitch)}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 \
  -width   $strap_width \
  -spacing $strap_spacing \
  -pitch   $strap_pitch \
  -offset  $strap_offset \
  -starts_with $strap_lead
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 12.8 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array puts cuts 34 nm apart where the rules want 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The top's M6 straps land on each partition's M5 supply pins.
define_pdn_grid -name partition -macro -cells shuf_port -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAM's supply pins run east-west on M4, so the top's M5 straps over it
# take them up.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
