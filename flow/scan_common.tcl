# ======================================================================
# scan_common.tcl
# Net and synchronizer helpers of the scan stitch
# ======================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ---- synchronizer first stages ---------------------------------------
set sync_prefixes {}
set handle [open $out/1_synth.sync.txt]
foreach line [split [read $handle] \n] {
  if {$line ne ""} {
    lappend sync_prefixes $line
  }
}
close $handle

proc is_sync_first {name} {
  global sync_prefixes
  foreach prefix $sync_prefixes {
    if {$name eq $prefix || [string first "$prefix\$" $name] == 0 || [string first "$prefix\[" $name] == 0} {
      return 1
    }
  }
  return 0
}
