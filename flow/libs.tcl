# ======================================================================
# libs.tcl
# ASAP7 library, LEF and corner lists
# ======================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# The first flavour gives the flops, ties and clock buffers
set vt_tags      {L R SL}
set vt_names     {L LVT R RVT SL SLVT}

set corner_codes {slow SS typical TT fast FF}

# DFFHQx4 and DFFLQx4 have no scan twin; scan flops enter only by swap
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

proc cell_libs {corner} {
  global lib_dir vt_tags vt_names corner_codes
  set code [dict get $corner_codes $corner]
  set files {}
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib.gz
    }
  }
  return $files
}

proc cell_lefs {} {
  global lef_dir vt_tags
  set files [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach tag $vt_tags {
    lappend files $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $files
}

# A hardened partition is read from its committed views, so that the top
# builds at the same commit as the partition without waiting for it; the
# partition's [[rebuilt]] entries check that its rebuild gives the same files
set committed_views [file normalize [file join [file dirname [info script]] .. views]]

# Kit SRAMs have one typical view, used at every corner
proc macro_lib {name corner} {
  global lib_dir committed_views
  if {[string match fakeram* $name]} {
    return $lib_dir/$name.lib
  }
  set code [dict get {slow ss typical tt fast ff} $corner]
  return $committed_views/${name}_$code.lib
}

proc macro_lef {name} {
  global lef_dir committed_views
  if {[string match fakeram* $name]} {
    return $lef_dir/$name.lef
  }
  return $committed_views/$name.lef
}
