set macro_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}

# cell and macro libraries of the named corners
# SS, TT and FF are the platform's WC, TT and BC sets, in the three flavours that synthesis used.
# The macros have one typical view, read into every corner and derated in the SDC.
proc read_libraries {corners} {
  global macro_masters
  set platform $::env(FLOW_HOME)/platforms/asap7
  set tags {ss SS tt TT ff FF}

  # known liberty messages, and the macro views read once a corner
  foreach id {1212 1111 1140} {
    if {[info commands suppress_message] ne ""} {
      suppress_message STA $id
    } else {
      suppress_msg $id
    }
  }

  define_corners {*}$corners
  foreach corner $corners {
    if {![dict exists $tags $corner]} {
      error "no library set for corner $corner (one of [dict keys $tags])"
    }
    set tag [dict get $tags $corner]
    foreach flavour {L R SL} {
      foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_${release}.lib*]
        if {[llength $files] != 1} {
          error "expected one Liberty file for $group ${flavour}VT $tag, found [llength $files]"
        }
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
  }
}
