# ----------------------------------------------------------------------------
# scan_reset_flop.tcl  Bad input: a reset driver swapped to a scan flop
# ----------------------------------------------------------------------------
read_db $::env(BAD_SOURCE_DB)
set block [ord::get_db_block]

set inst [$block findInst {writer_rst_n$_DFF_P_}]
if {$inst eq "NULL"} {
  error "scan_reset_flop.tcl: no flop writer_rst_n in $::env(BAD_SOURCE_DB)"
}
regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] writer_rst_n__scan]
foreach pin {D CLK QN} {
  [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
}
[$scan findITerm SE] connect [[$block findBTerm scan_en] getNet]
$scan setLocation {*}[$inst getLocation]
$scan setPlacementStatus PLACED
odb::dbInst_destroy $inst

write_db $::env(BAD_DB)
