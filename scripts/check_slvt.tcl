set limit_pct 32.0

proc fail {message} {
  puts "FAIL check-slvt $message"
  exit 1
}

# READ DESIGN
if {[info exists ::env(SLVT_ODB)] && $::env(SLVT_ODB) ne ""} {
  set source_file $::env(SLVT_ODB)
  if {![file readable $source_file]} {
    fail "cannot read $source_file"
  }
  if {[catch {read_db $source_file} message]} {
    fail "cannot read $source_file ($message)"
  }
} elseif {[info exists ::env(SLVT_DEF)] && $::env(SLVT_DEF) ne ""} {
  set source_file $::env(SLVT_DEF)
  if {![info exists ::env(SLVT_LEFS)] || [llength $::env(SLVT_LEFS)] == 0} {
    fail "SLVT_DEF needs SLVT_LEFS"
  }
  foreach lef $::env(SLVT_LEFS) {
    if {[catch {read_lef $lef} message]} {
      fail "cannot read $lef ($message)"
    }
  }
  if {![file readable $source_file]} {
    fail "cannot read $source_file"
  }
  if {[catch {read_def $source_file} message]} {
    fail "cannot read $source_file ($message)"
  }
} else {
  fail "no database given (set SLVT_ODB, or SLVT_DEF and SLVT_LEFS)"
}

set block [[[ord::get_db] getChip] getBlock]
if {$block eq "NULL" || $block eq ""} {
  fail "$source_file holds no block"
}

# COUNT CELLS
# Fill and decap (CORE SPACER), taps (CORE WELLTAP) and antenna diodes carry
# no logic and are left out of both counts. Tie cells are counted.
set counted_types {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU}
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

set total 0
set slvt 0
set lvt 0
set rvt 0
set other 0
set physical 0
set macros 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]

  if {[lsearch -exact $counted_types $type] >= 0} {
    incr total
    if {[string match *_SL $name]} {
      incr slvt
    } elseif {[string match *_L $name]} {
      incr lvt
    } elseif {[string match *_R $name]} {
      incr rvt
    } else {
      incr other
    }
  } elseif {[lsearch -exact $physical_types $type] >= 0 || [string match ENDCAP* $type]} {
    incr physical
  } else {
    incr macros
  }
}

# REPORT
puts "check-slvt design [$block getName] from $source_file"
puts "check-slvt standard cells $total (SLVT $slvt, LVT $lvt, RVT $rvt, other $other)"
puts "check-slvt left out $physical fill, decap and tap cells, $macros macros and pads"

if {$total == 0} {
  fail "no standard cells in $source_file"
}

set share_pct [expr {100.0 * $slvt / $total}]
set summary [format "SLVT share %.2f%% (%d of %d standard cells, limit %.0f%%)" $share_pct $slvt $total $limit_pct]

if {$share_pct > $limit_pct} {
  fail $summary
}
puts "PASS check-slvt $summary"
exit 0
