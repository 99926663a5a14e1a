# Scan replacement, then every cell of the top into the fence that the
# floorplan drew above lanes 0 and 1. The fence holds for global placement
# only (place_top_unfence.tcl).
source $::env(LSP_SCRIPTS)/scan_replace.tcl

set block [ord::get_db_block]
set group [$block findGroup top_logic]
if {$group eq "NULL"} {
  utl::error FLW 915 "No fence top_logic in the floorplan"
}
set fenced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  $group addInst $inst
  incr fenced
}
utl::info FLW 914 "$fenced cells of the top in the fence"
