# Colusa-BPD scan port buffers, sourced by flow/scan_stitch.tcl and flow/cts_post.tcl
#
# The scan stitch wires the scan ports after the flow has buffered its ports, so without this the ports met
# flops directly; 8 of them still did in the first whole sign-off run, where hold buffers happened to cover
# the rest (runs/first_signoff.rst).

# True when an instance pin belongs to a buffer or HB delay cell
proc scan_port_is_buffer {iterm} {
  expr {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] in {A Y}}
}

# Puts a BUFx4 between every scan port and the logic, unless the port's net already joins the port to a single
# buffer; returns the number of buffers added
proc buffer_scan_ports {block} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set core [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 977 "scan port [$bterm getName] has no net"
    }
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] == 1 && [llength $iterms] == 1 && [scan_port_is_buffer [lindex $iterms 0]]} {
      continue
    }
    # The port keeps its own net, which the netlist writer names after the port bit; the logic moves to an
    # inner net whose name is no port's (full pass 5 moved the port instead, and its inner net was written
    # as the port bit, so each scan_in bit had two drivers: runs/second_signoff.rst)
    # A second call (after repair) may meet a port that the first already buffered: names get a suffix
    set base [regsub -all {[][]} [$bterm getName] {_}]
    set suffix 0
    while {[$block findNet "scan_port_net_$base"] ne "NULL" || [$block findInst "scan_port_buffer_$base"] ne "NULL"} {
      set base "[regsub {_r[0-9]+$} $base {}]_r[incr suffix]"
    }
    set inner_net [odb::dbNet_create $block "scan_port_net_$base"]
    if {$inner_net eq "NULL"} {
      utl::error FLW 978 "cannot create the inner net of [$bterm getName]"
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner_net
    }
    set name "scan_port_buffer_$base"
    set buffer [odb::dbInst_create $block $master $name]
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner_net
    } else {
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $net
    }
    # At the pin, inside the core; the next legalization moves it onto a site
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}
