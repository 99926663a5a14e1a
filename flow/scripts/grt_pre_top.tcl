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

# Slew margin of the top's global route; the repair ECO, which sources this
# file too (LSP_ECO_ROUND), keeps its own. With none, the routed top of the
# views run missed the slew limit on 38 pins, by up to 85 ps at the ends of
# lane 2's read bus at the fit engine, and the ECO's repair of them on
# estimated wires left 10 pins and -77.9 ps of setup after its first round.
# With global route's repair aiming 30% under the limit, 22 pins missed it
# once routed, none of them on the read data (lane 2's offer bus by up to
# 31 ps, scan_out[8] by 115 ps), and setup rose from +30.8 to +46.7 ps. (A
# hold margin of 25 ps there, against the flow's 10, found 3,353 endpoints
# to buffer, so hold stays with the ECO.)
if {![info exists ::env(LSP_ECO_ROUND)]} {
  set ::env(SLEW_MARGIN) 30
}
