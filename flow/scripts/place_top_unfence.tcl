# Scan chains, then the fence goes. It only has to hold the top's logic
# together through global placement: the detailed placer keeps every cell that
# is not in a fence out of it, and the buffers of timing-driven placement,
# repair and the clock tree join no group. Legalisation moves cells only
# locally, so the logic stays where global placement put it.
source $::env(LSP_SCRIPTS)/scan_stitch.tcl

set block [ord::get_db_block]
set group [$block findGroup top_logic]
set region [$block findRegion top_logic]
if {$group eq "NULL" || $region eq "NULL"} {
  utl::error FLW 916 "No fence top_logic after global placement"
}
set members [llength [$group getInsts]]
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
utl::info FLW 917 "Fence top_logic released from $members cells"
