# Routing obstructions over the partitions on M2 to M5
#
# The top's wires may cross a partition only on M6 and M7. With M2 to M5 open
# where the abstracts leave tracks free, two bits of lane 0's read bus were
# routed through lane 1 at y 110 um and ended in shorts with its obstructions
# that the router's later 57 passes did not mend. A strip of 1.5 um along the north and
# south edges stays open for the partitions' pins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set edge [ord::microns_to_dbu 1.5]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach layer {M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [expr {[$box yMin] + $edge}] [$box xMax] [expr {[$box yMax] - $edge}]
    incr count
  }
}
utl::info FLW 986 "$count routing obstructions over the partitions"
