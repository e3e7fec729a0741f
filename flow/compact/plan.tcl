# GEOMETRY OF THE COMPACT DERIVATIVE
# Lengths are in um. The procedures of release 1.0's plan (flow/hooks/plan.tcl) stand: two pairs of
# static-context macros in a row, each pair facing across a 12 um channel, and the hot-state pairs
# centred under the static channels. The static pairs face by half rather than by bank (plan_macros).
#
# South to north: a strip for the test and pass-through port buffers, the hot-state row, the stream
# band, the fences of pass-through stages 1 and 2 one above the other, the static-context row and a
# strip for the pt_out port buffers. The fences span the pt pins (0.20 to 0.99 of the width) outside
# the macro channels, and each holds its 576 flops and the reset gates in front of them (about 260 um2
# of cells in 22 rows, about 70% full). The bus crosses the die between the pt_in pins and stage 1,
# where the fabric's own driver carries it, and the block drives only the short wires from stage 1 to
# stage 2 and from stage 2 to the pt_out pins. The pt_in wire of about 95 um also gives those inputs
# their hold time.
source $::env(RXV_HOOKS)/plan.tcl

set ::compact_row 0.27          ;# row height
set ::compact_port_rows 6       ;# strip at the north and south edges for the pt port buffers
set ::compact_stage_rows 22     ;# fence of a pass-through stage
set ::compact_gap_rows 4        ;# between a macro row and its neighbours (the halo is 1 um)

# Lower edges of the macro rows, and the stage fences as {y0 y1}.
proc compact_rows {core static_height hot_height} {
  lassign $core x0 y0 x1 y1
  set port [expr {$::compact_port_rows * $::compact_row}]
  set gap [expr {$::compact_gap_rows * $::compact_row}]
  set band [expr {$::compact_stage_rows * $::compact_row}]
  set hot_y [expr {$y0 + $port + $gap}]
  set static_y [expr {$y1 - $port - $gap - $static_height}]
  # fences on the row grid, stage 2 next to the static row and stage 1 below it
  set top [expr {$y0 + floor(($static_y - $gap - $y0) / $::compact_row + 1e-6) * $::compact_row}]
  set middle [expr {$top - $band}]
  return [dict create hot_y $hot_y static_y $static_y \
    stage1 [list [expr {$middle - $band}] $middle] stage2 [list $middle $top]]
}

# {name {master orientation x y} ...}; the lower-left corner of each macro, as placed.
proc plan_macros {core static_size hot_size} {
  lassign $static_size static_width static_height
  lassign $hot_size hot_width hot_height
  set rows [compact_rows $core $static_height $hot_height]
  set half [expr {$::plan_channel / 2.0}]
  set static_y [dict get $rows static_y]
  set hot_y [dict get $rows hot_y]

  # The S3 capture register takes bits 63:0 from u_static_b0_lo or u_static_b1_lo by the bank, and
  # bits 127:64 from the two high halves, which also share their write data. Each channel therefore
  # holds one half: the low halves face across the west channel and the high halves the east one.
  set result {}
  foreach part {lo hi} center [plan_channel_centers $core] {
    lappend result u_static_b0_$part [list fakeram_256x64 MY [expr {$center - $half - $static_width}] $static_y]
    lappend result u_static_b1_$part [list fakeram_256x64 R0 [expr {$center + $half}] $static_y]
  }
  foreach bank {0 1} center [plan_channel_centers $core] {
    set low [expr {2 * $bank}]
    set high [expr {2 * $bank + 1}]
    lappend result u_hot_b$low [list fakeregfile_128x64 MY [expr {$center - $half - $hot_width}] $hot_y]
    lappend result u_hot_b$high [list fakeregfile_128x64 R0 [expr {$center + $half}] $hot_y]
  }
  return $result
}
