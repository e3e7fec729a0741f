set withdrawn {fakeram_256x128}

lassign $argv platform_dir output
set wanted [lrange $argv 2 end]

# LEF: every MACRO of CLASS BLOCK
set lef_of [dict create]
foreach path [lsort [glob -directory $platform_dir/lef *.lef]] {
  set channel [open $path r]
  set name ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} continue
    if {$name ne "" && [regexp {^\s*CLASS\s+BLOCK\s*;} $line]} {
      dict lappend lef_of $name $path
      set name ""
    }
  }
  close $channel
}

# LIBERTY: the file that defines a cell of that name
set lib_of [dict create]
set lib_files [glob -nocomplain $platform_dir/lib/*/*.lib]
foreach hit [split [exec grep -H -E {^\s*cell\s*\(} {*}[lsort $lib_files]] "\n"] {
  if {[regexp {^([^:]+):\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $hit -> path name]} {
    if {[dict exists $lef_of $name]} {
      dict lappend lib_of $name $path
    }
  }
}

# GDS: a stream that holds a structure of that name
set gds_of [dict create]
set gds_files [glob -nocomplain $platform_dir/gds/*.gds]
dict for {name files} $lef_of {
  if {![llength $gds_files]} break
  if {![catch {exec grep -l -a -F $name {*}[lsort $gds_files]} found]} {
    dict set gds_of $name [split $found "\n"]
  }
}

set kit_macros {}
foreach name [lsort [dict keys $lef_of]] {
  if {$name ni $withdrawn} {
    lappend kit_macros $name
  }
}

# SELECTION
set lefs {}
set libs {}
set gds {}
set without_gds {}
foreach name $wanted {
  if {$name in $withdrawn} {
    puts stderr "ERROR: macro $name is withdrawn from the memory release and must not be used"
    exit 1
  }
  if {![dict exists $lef_of $name]} {
    puts stderr "ERROR: macro $name has no LEF in $platform_dir/lef"
    exit 1
  }
  if {![dict exists $lib_of $name]} {
    puts stderr "ERROR: macro $name has no Liberty view in $platform_dir/lib"
    exit 1
  }
  if {[llength [dict get $lef_of $name]] > 1 || [llength [dict get $lib_of $name]] > 1} {
    puts stderr "ERROR: macro $name is defined more than once in the kit"
    exit 1
  }
  lappend lefs {*}[dict get $lef_of $name]
  lappend libs {*}[dict get $lib_of $name]
  if {[dict exists $gds_of $name]} {
    lappend gds {*}[dict get $gds_of $name]
  } else {
    lappend without_gds $name
  }
}

set withdrawn_libs {}
foreach name $withdrawn {
  if {[dict exists $lib_of $name]} {
    lappend withdrawn_libs {*}[dict get $lib_of $name]
  }
}

set channel [open $output w]
puts $channel "# Written by flow/tech/macros.tcl from $platform_dir"
puts $channel "WITHDRAWN_MACROS = $withdrawn"
puts $channel "WITHDRAWN_LIBS = $withdrawn_libs"
puts $channel "KIT_MACROS = $kit_macros"
puts $channel "MACRO_NAMES = $wanted"
puts $channel "MACRO_LEFS = $lefs"
puts $channel "MACRO_LIBS = $libs"
puts $channel "MACRO_GDS = $gds"
puts $channel "MACRO_WITHOUT_GDS = $without_gds"
close $channel

puts "macros: [join $wanted {, }] from [llength $kit_macros] in the kit, withdrawn: [join $withdrawn {, }]"
if {[llength $without_gds]} {
  puts "no GDS in the kit for: [join $without_gds {, }]"
}
