set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)

proc read_corner_libs {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach path [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
      if {![string match *FAKE* $path]} {
        read_liberty $path
      }
    }
  }

  # Macro views as the flow found them in the kit
  set macro_list [open $::env(HANDOFF_MACROS)]
  set macro_libs {}
  foreach line [split [read $macro_list] \n] {
    if {[regexp {^MACRO_LIBS\s*=\s*(.*)$} $line -> macro_libs]} break
  }
  close $macro_list
  if {![llength $macro_libs]} {
    error "no MACRO_LIBS in $::env(HANDOFF_MACROS)"
  }
  foreach path $macro_libs {
    read_liberty $path
  }
}

# Fill, tap and decap cells have supply pins only.
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} continue
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal
        }
      }
      if {!$signal} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

switch $view {
  lef {
    read_db $::env(HANDOFF_ODB)
    write_abstract_lef -bloat_occupied_layers $out/rxv_top.lef
  }

  netlist {
    read_db $::env(HANDOFF_ODB)
    set physical [physical_only_masters]
    write_verilog -remove_cells $physical $out/rxv_top.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out/rxv_top_pg.v
  }

  spef {
    read_corner_libs SS
    read_db $::env(HANDOFF_ODB)
    set platform $::env(FLOW_HOME)/platforms/asap7
    if {$::env(HANDOFF_PARASITICS) eq "extracted"} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $out/rxv_top.spef

      # OpenRCX only warns when the database has no routing.
      if {![file exists $out/rxv_top.spef]} {
        error "nothing extracted from $::env(HANDOFF_ODB), which may not be routed"
      }
    } elseif {$::env(HANDOFF_PARASITICS) eq "placement"} {
      puts "WARNING rxv_top.spef holds placement estimates, for trials only"
      source $platform/setRC.tcl
      estimate_parasitics -placement -spef_file $out/rxv_top.spef
    } else {
      error "HANDOFF_PARASITICS is $::env(HANDOFF_PARASITICS), not extracted or placement"
    }
  }

  lib {
    set corner $::env(HANDOFF_CORNER)
    read_corner_libs [string toupper $corner]
    read_db $::env(HANDOFF_ODB)
    set ::clock_tree_built 1
    read_spef $::env(HANDOFF_SPEF)
    read_sdc $::env(HANDOFF_SDC)

    # The SDC sets port loads after the SPEF, and OpenSTA times them only once the SPEF is read again.
    read_spef $::env(HANDOFF_SPEF)

    # The constraints the model is written from are kept with the logs, so that the view check can
    # show they hold no input driver. write_timing_model would add its delay to every arc.
    write_sdc -no_timestamp $out/logs/lib_$corner.sdc
    write_timing_model -library_name rxv_top_$corner -cell_name rxv_top $out/rxv_top_$corner.lib
  }

  sdc {
    set mode $::env(HANDOFF_MODE)
    read_corner_libs SS
    read_db $::env(HANDOFF_ODB)
    set ::clock_tree_built 1
    read_spef $::env(HANDOFF_SPEF)

    # Shift is written as the flow times it. scan_en stays free, with each domain's budget from its
    # own clock, because an ASAP7 clock gate with its test enable held at 1 passes no rising edge in
    # OpenSTA and every flop behind it would go unclocked. Only scan_mode is held.
    if {$mode eq "shift"} {
      unset -nocomplain ::SCAN_CASE ::env(SCAN_CASE)
    }
    read_sdc $::env(HANDOFF_SDC)
    if {$mode eq "shift"} {
      set_case_analysis 1 [get_ports scan_mode]
    }
    write_sdc -no_timestamp $out/rxv_top_$mode.sdc
  }

  default {
    error "HANDOFF_VIEW is $view, not lef, netlist, spef, lib or sdc"
  }
}
