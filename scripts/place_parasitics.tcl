# ----------------------------------------------------------------------------
# place_parasitics.tcl  Netlist and placement parasitics of a placed database
# ----------------------------------------------------------------------------

# Run under openroad with PLACE_DB (a placed .odb) and PLACE_OUT (a path
# without suffix). Writes PLACE_OUT.v and PLACE_OUT.spef, so that a placed
# hierarchy can be timed flat before it is routed and extracted.

foreach name {PLACE_DB PLACE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "place_parasitics: $name is not set"
    exit 1
  }
}
if {![file readable $::env(PLACE_DB)]} {
  puts "place_parasitics: cannot read $::env(PLACE_DB)"
  exit 1
}
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

# Any corner serves, since only the wires are estimated
foreach library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib* $platform/lib/NLDM/fakeram_256x128.lib] {
  if {![string match *SRAM* $library] && ![string match *250407* $library]} {
    read_liberty $library
  }
}
read_db $::env(PLACE_DB)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PLACE_OUT).spef
write_verilog $::env(PLACE_OUT).v
puts "place_parasitics: wrote $::env(PLACE_OUT).v and $::env(PLACE_OUT).spef (placement estimate)"
exit 0
