source [file join [file dirname [info script]] png_palette.tcl]
read_db $::env(RXV_ODB)
set block [ord::get_db_block]

# UNIT COLOURS
# Highlight group of the GUI for each unit, and the colour a group shows over
# the gray of a cell
set unit_group {
  u_rx_ingress      2
  u_stream_delay    2
  u_core_reset_sync 2
  u_seg_aligner     0
  u_icrc_check      1
  u_ctx_store       4
  u_rc_check        8
  u_desc_queue      3
  u_event_counters  13
  u_pt_pipe         12
  u_pt_reset_sync   12
  u_reg_bridge      7
  u_reg_reset_sync  7
}
set macro_group 15

set legend {
  #26e9ea "stream pipeline"
  #2ae52b "segment aligner"
  #e5e52b "ICRC"
  #e4292a "context store"
  #e5a42b "checker"
  #e924ea "descriptor queue"
  #905d3a "event counters"
  #e7b8c2 "pass-through"
  #4040ff "register bridge"
  #56d1c6 "macros"
  #a0a0a0 "flow buffers"
}

# ECO CELLS
# With RXV_IMAGE_MARKED, a file of cell names, only those cells are coloured, over the gray of the rest.
set marked [dict create]
if {[info exists ::env(RXV_IMAGE_MARKED)] && $::env(RXV_IMAGE_MARKED) ne ""} {
  set channel [open $::env(RXV_IMAGE_MARKED) r]
  foreach name [split [string trim [read $channel]] "\n"] {
    dict set marked $name 1
  }
  close $channel
  set legend [list #e4292a "ECO cells ([dict size $marked])" #56d1c6 "macros" #a0a0a0 "release 1.0 cells"]
}

# NAMED CELLS
# Flops and macros keep the hierarchy path in their flat names
# (u_ctx_store.u_hot_b0.u_macro). Synthesized logic has anonymous names
# (_12345_), and the cells that the flow adds (clkbuf_*, hold*, place*,
# input*, output*) name no unit.
set cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ne "CORE" && $type ne "BLOCK"} {
    continue
  }
  set id [$inst getId]
  set name [$inst getName]
  lappend cells $inst
  if {[regexp {^(u_[A-Za-z0-9_]+)(\.|/|\\\[)} $name -> unit]} {
    if {![dict exists $unit_group $unit]} {
      error "layout image: no colour for unit $unit ($name)"
    }
    set group($id) [dict get $unit_group $unit]
  } elseif {[regexp {^_[0-9]+_} $name]} {
    set anonymous($id) 1
  } else {
    set flow_cell($id) 1
  }
}

# NET GRAPH
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set id [[$iterm getInst] getId]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $id
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $id
    }
  }
  if {$driver eq ""} {
    continue
  }
  foreach sink $sinks {
    lappend drivers_of($sink) $driver
    lappend sinks_of($driver) $sink
  }
}

# ANONYMOUS LOGIC
# A synthesized cell takes the unit of the nearest named cell that it drives,
# searched breadth first backwards through logic and flow buffers. A cell that
# drives only ports takes the unit of its drivers. Flow buffers pass the search
# on but stay gray.
set unit_of [array get group]
set frontier [array names group]
foreach direction {drivers_of sinks_of} {
  while {[llength $frontier] > 0} {
    set next {}
    foreach id $frontier {
      if {![info exists ${direction}($id)]} {
        continue
      }
      set label [dict get $unit_of $id]
      foreach neighbour [set ${direction}($id)] {
        if {![dict exists $unit_of $neighbour]} {
          dict set unit_of $neighbour $label
          lappend next $neighbour
        }
      }
    }
    set frontier $next
  }
  set frontier [dict keys $unit_of]
}

set unattributed 0
foreach id [array names anonymous] {
  if {[dict exists $unit_of $id]} {
    set group($id) [dict get $unit_of $id]
  } else {
    incr unattributed
  }
}
puts "layout image: [array size group] cells in unit colours, [array size flow_cell] flow cells in gray, $unattributed synthesized cells without a unit"

# PICTURE
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set channel [file tempfile picture layout.ppm]
close $channel

set view {
  foreach inst $cells {
    set id [$inst getId]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      gui::highlight_inst [$inst getName] $macro_group
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      regexp {u_(static|hot)_(b[0-9])_?(lo|hi)?} [$inst getName] -> store bank half
      add_label -position [list $x [expr {$y + 2}]] -anchor center -color white -size 9 $store
      add_label -position [list $x [expr {$y - 2}]] -anchor center -color white -size 9 [string trim "$bank $half"]
    } elseif {[dict size $marked]} {
      if {[dict exists $marked [$inst getName]]} {
        gui::highlight_inst [$inst getName] 4
      }
    } elseif {[info exists group($id)]} {
      gui::highlight_inst [$inst getName] $group($id)
    }
  }

  set y [expr {$die_height - 4}]
  foreach {colour text} $legend {
    add_label -position [list [expr {$die_width + 3}] $y] -anchor "left center" -color $colour -size 11 $text
    set y [expr {$y - 6}]
  }

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area [list -2 -2 [expr {$die_width + 40}] [expr {$die_height + 2}]] -width 800 $picture
}
gui::show $view false

write_palette_png $picture $::env(RXV_IMAGE)
