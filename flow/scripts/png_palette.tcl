# PALETTE
# The GUI writes 24-bit colour, which keeps a PNG of a layout near 1 MB. The picture is read back as
# PPM and written with a 216-colour palette (six levels a channel), which keeps it near 150 kB.
proc write_palette_png {picture output} {
  set channel [open $picture rb]
  set data [read $channel]
  close $channel
  file delete $picture
  if {![regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height]} {
    error "$picture is not a PPM picture"
  }

  for {set value 0} {$value < 256} {incr value} {
    lappend level [expr {($value * 5 + 127) / 255}]
  }
  set palette {}
  for {set index 0} {$index < 216} {incr index} {
    lappend palette [expr {$index / 36 * 51}] [expr {$index / 6 % 6 * 51}] [expr {$index % 6 * 51}]
  }

  set stride [expr {3 * $width}]
  set start [string length $header]
  set pixels {}
  for {set row 0} {$row < $height} {incr row} {
    binary scan [string range $data $start [expr {$start + $stride - 1}]] cu* values
    set line [list 0]
    foreach {red green blue} $values {
      lappend line [expr {[lindex $level $red] * 36 + [lindex $level $green] * 6 + [lindex $level $blue]}]
    }
    append pixels [binary format cu* $line]
    incr start $stride
  }

  set channel [open $output wb]
  puts -nonewline $channel [binary format cu8 {137 80 78 71 13 10 26 10}]
  puts -nonewline $channel [png_chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
  puts -nonewline $channel [png_chunk PLTE [binary format cu* $palette]]
  puts -nonewline $channel [png_chunk IDAT [zlib compress $pixels 9]]
  puts -nonewline $channel [png_chunk IEND ""]
  close $channel
}

proc png_chunk {type body} {
  return [binary format I [string length $body]]$type$body[binary format I [zlib crc32 $type$body]]
}
