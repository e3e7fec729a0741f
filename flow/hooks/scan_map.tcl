# Scan twin of each flop master: DFFHQNx1 -> SDFHx1 and so on. Both have D, CLK and QN.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
    return "SDFH$drive$flavour"
  }
  if {[regexp {^DFFLQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
    return "SDFL$drive$flavour"
  }
  return ""
}
