# The top's global route goes on with congestion (-allow_congestion in
# GLOBAL_ROUTE_ARGS), but the flow's incremental route after power recovery
# has no such leave and stops on the same congestion (GRT-0116). It gets it
# here, so that the band's remaining overflow reaches detailed routing.
if {[info commands ::lsp_global_route] eq ""} {
  rename ::global_route ::lsp_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::lsp_global_route {*}$args
  }
}
