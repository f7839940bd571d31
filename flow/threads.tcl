# ======================================================================
# threads.tcl
# Thread count by command in the routed stages
# ======================================================================
# The router's commands (pin_access, detailed_route) run at the level's
# THREADS, and every other command of a routed stage at one thread.
#
# Run c16 routed the partition five times from one clock tree database at
# 7 threads, and no two routes agreed. Probes from that database (record
# c16, section 4) found the cause ahead of the router: two runs of the
# route stage cut before detailed_route gave the same database after
# pin_access and different ones before the router at 7 threads, and the
# same one at one thread; two detailed routes at 7 threads from that one
# database gave the same routed database.
#
# Sourced after flow/setup.tcl, which sets the level's thread count.

proc router_threads_only {} {
  set_thread_count 1
  foreach command {pin_access detailed_route} {
    if {[llength [info commands ::threads_$command]]} {
      continue
    }
    rename ::$command ::threads_$command
    proc ::$command {args} [format {
      set_thread_count $::env(THREADS)
      set code [catch {::threads_%s {*}$args} result options]
      set_thread_count 1
      return -options $options $result
    } $command]
  }
}

router_threads_only
