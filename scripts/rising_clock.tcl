# A flop or clock gate counts as clocked only with a rising clock edge at its pin, early and late.
# A gate held open by case analysis still lists its clock but passes only the falling edge, and a
# port without a clock still brings an unclocked arrival, so neither the clocks nor the arrival of
# the pin tell.
proc no_rising_clock {pins} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set clocked 0
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
          set clocked 1
        }
      }
      $paths finish
      if {!$clocked} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}
