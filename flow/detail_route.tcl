# Before detailed routing: the router's own thread count (ROUTE_THREADS in flow/route.mk)
# Detailed routing is most of the run and scales with threads; the stages before it stay at NUM_CORES, whose
# placement and repair results depend on the count. The router's result depends on its count as well, so
# this one is pinned too.
if {![info exists ::env(ROUTE_THREADS)] || ![string is integer -strict $::env(ROUTE_THREADS)]} {
  error "detail_route: ROUTE_THREADS is not set to a thread count"
}
set_thread_count $::env(ROUTE_THREADS)
puts "detail_route: $::env(ROUTE_THREADS) threads"
