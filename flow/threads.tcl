# ======================================================================
# threads.tcl
# Thread count of the detailed router in the routed stages
# ======================================================================
# The routed stages (route, route mend, ECO, fix-up, clock ECO) run at one
# thread (THREADS=1 from make), and detailed_route alone at the level's
# count (ROUTER_THREADS).
#
# Run c16 routed the partition four times from one clock tree database at
# 7 threads, and no two routes agreed. In probes from that database (record
# c16, section 4), the route stage cut before detailed_route gave different
# databases on two runs at 7 threads and the same one on two runs at one
# thread, and four detailed routes at 7 threads from that one database
# gave the same routed database. Raising the count only around the router
# after a start at 7 threads (commit 3b8860b, with pin_access at 7) did not
# repeat, so the stage now starts at one thread, as the probes did.
#
# Sourced after flow/setup.tcl.

if {![info exists ::env(ROUTER_THREADS)] || ![string is integer -strict $::env(ROUTER_THREADS)]} {
  utl::error FLW 940 "ROUTER_THREADS is not set"
}
if {$::env(THREADS) != 1} {
  utl::error FLW 941 "a routed stage starts at one thread, not $::env(THREADS)"
}
if {![llength [info commands ::threads_detailed_route]]} {
  rename ::detailed_route ::threads_detailed_route
  proc ::detailed_route {args} {
    set_thread_count $::env(ROUTER_THREADS)
    set code [catch {::threads_detailed_route {*}$args} result options]
    set_thread_count 1
    return -options $options $result
  }
}
