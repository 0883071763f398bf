# ASAP7 views for the project's own openroad stages

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_vts {L R SL}

proc read_kit_lefs {{extra_lefs {}}} {
  global kit_dir kit_vts
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $kit_vts {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# ss is the setup corner (SS, 0.63 V, 100 C), ff the hold corner (FF, 0.77 V, 25 C),
# tt the typical one that simulation with delays and power read
proc kit_liberty_files {corner} {
  global kit_dir kit_vts
  set process [dict get {ss SS ff FF tt TT} $corner]
  set files {}
  foreach vt $kit_vts {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_${date}.lib.gz
    }
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  return $files
}

# corners is a list of ss and ff, extra_libs a dict of corner to macro views.
# The kit's SIMPLE libraries put timing groups on output pins, which OpenSTA
# reports thousands of times (STA-1212) and ignores. The fast RVT SIMPLE file
# is a later release that groups the XOR and half-adder arcs differently from
# the slow one, which OpenSTA reports for every cell (STA-1111).
proc read_kit_libs {corners {extra_libs {}}} {
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    set files [kit_liberty_files $corner]
    if {[dict exists $extra_libs $corner]} {
      lappend files {*}[dict get $extra_libs $corner]
    }
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

proc set_kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

proc set_kit_parasitics {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}

# Parasitics of the routed wires, written once and read into every corner,
# because the kit has one set of extraction rules
proc extract_kit_parasitics {spef corners} {
  global kit_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
