# =============================================================================
# scenes.tcl
# ASAP7 slow and fast corners, and timing scenes by mode
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries of both corners
# -----------------------------------------------------------------------------
# RVT first: it gives the units and the flops. The macros have one typical
# view, which serves both corners.
foreach {corner corner_code} {slow SS fast FF} {
  set corner_libraries($corner) {}
  foreach vt {RVT LVT SLVT} {
    lappend corner_libraries($corner) \
      $library_dir/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_220123.lib \
      $library_dir/asap7sc7p5t_AO_${vt}_${corner_code}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner_code}_nldm_220122.lib.gz \
      $library_dir/asap7sc7p5t_OA_${vt}_${corner_code}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_code}_nldm_211120.lib.gz
  }
  lappend corner_libraries($corner) \
    $library_dir/fakeram_256x64.lib \
    $library_dir/fakeram7_256x32.lib
  foreach library $corner_libraries($corner) {
    read_liberty $library
  }
}

# Cells that layout steps may not add
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# -----------------------------------------------------------------------------
# Scenes
# -----------------------------------------------------------------------------
# Each mode reads its own constraints, and gets one scene at each corner,
# named MODE_CORNER. The design must be loaded first.
proc define_mode_scenes {design modes {corners {slow fast}}} {
  global corner_libraries
  foreach mode $modes {
    read_sdc -mode $mode constraints/${design}_${mode}.sdc
  }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
    }
  }
}

# The port delays count from the registers' mean clock arrival, which the
# wires move. Read before any parasitics, the constraints chose a reference
# register that the estimated wires then clocked 18 ps after the mean, so
# hold repair saw 42 ps on input paths that sign-off timed at 25 ps (run
# record 22). They are read again once the parasitics are in place, and the
# reference of each mode is kept for later use.
proc read_mode_constraints {design modes} {
  global port_reference
  foreach mode $modes {
    read_sdc -mode $mode constraints/${design}_${mode}.sdc
    set port_reference($mode) $::outside
  }
}

# -----------------------------------------------------------------------------
# Timing summary
# -----------------------------------------------------------------------------
# One line a scene, then the worst setup paths at the slow corner and the
# worst hold paths at the fast corner of each mode.
proc report_scenes {file modes} {
  set report [open $file w]
  puts $report [format "%-12s %12s %12s %12s %12s" scene "setup slack" "setup TNS" "hold slack" "hold TNS"]
  foreach mode $modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts $report [format "%-12s %12.1f %12.1f %12.1f %12.1f" $scene \
        [sta::worst_slack -max -scene $scene] \
        [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] \
        [sta::total_negative_slack -min -scene $scene]]
    }
  }
  close $report
  foreach mode $modes {
    report_checks -path_delay max -scenes ${mode}_slow -group_path_count 3 \
      -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -scenes ${mode}_fast -group_path_count 2 -digits 1 >> $file
  }
}
