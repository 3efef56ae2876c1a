set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# Suffixes of a flavour in cell and LEF names
array set flavour_suffix {LVT L SLVT SL RVT R}

# The merged library that Yosys hands to ABC drops every INVBUF cell when
# that file comes first, and ABC then crashes in stime (status B). INVBUF
# therefore never leads the list.
proc liberty_files {corner flavours} {
  set files {}
  foreach flavour $flavours {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
      set found [glob -nocomplain $::kit_lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
      if {[llength $found] != 1} {
        error "expected one $group $flavour $corner library, found: $found"
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}

proc macro_liberty {master} {
  return $::kit_lib_dir/$master.lib
}

proc cell_lef {flavour} {
  return $::kit_dir/lef/asap7sc7p5t_28_$::flavour_suffix($flavour)_1x_220121a.lef
}

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
