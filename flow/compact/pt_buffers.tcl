# PT_IN PORT BUFFERS
# Each pt_in pin's buffer goes next to the stage 1 gate that it drives, so that the wire of about 95 um
# from the south pins hangs on the fabric's driver. Left at the pins by global placement, the buffers
# drove it and took 0.49 mW of switching (compact_2). Detailed placement legalizes them outside the fence.
set block [ord::get_db_block]

set moved 0
foreach bterm [$block getBTerms] {
  if {![string match {pt_in\[*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} continue
  set load ""
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set load [$iterm getInst] }
  }
  if {$load eq ""} continue
  lassign [$load getLocation] x y
  $buffer setLocation $x $y
  incr moved
}
if {$moved != 576} {
  utl::error FLW 906 "$moved pt_in port buffers found next to a load, expected 576"
}
puts "pt_in port buffers: $moved moved next to stage 1"
