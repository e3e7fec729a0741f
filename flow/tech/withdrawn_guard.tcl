yosys -import

set withdrawn $::env(WITHDRAWN_MACROS)

proc withdrawn_references {withdrawn} {
  set found {}
  foreach name $withdrawn {
    # a model of the macro in the RTL, as opposed to the black box read from its Liberty
    foreach module [split [string trim [tee -q -s result.string select -list-mod =$name =A:blackbox %d]] "\n"] {
      if {$module eq $name} {
        lappend found "a module named $name"
      }
    }
    foreach cell [split [string trim [tee -q -s result.string select -list =*/t:$name]] "\n"] {
      if {$cell ne ""} {
        lappend found "instance $cell of $name"
      }
    }
  }
  return $found
}

# A standalone run reads the RTL itself, with every cell and macro of the kit known as a black box.
# The withdrawn macros' Liberty is read too, so that their instances elaborate and can be named.
if {[info exists ::env(WITHDRAWN_STANDALONE)]} {
  foreach lib [concat $::env(LIB_FILES) $::env(WITHDRAWN_LIBS)] {
    read_liberty -lib -overwrite $lib
  }
  read_slang -D SYNTHESIS --ignore-assertions --top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
}

set found [withdrawn_references $withdrawn]
if {[llength $found]} {
  foreach line $found {
    puts "ERROR: withdrawn macro referenced: $line"
  }
  error "[llength $found] reference(s) to the withdrawn macro(s) [join $withdrawn {, }]; use fakeram_256x64 pairs"
}
puts "No reference to the withdrawn macro(s) [join $withdrawn {, }]"
