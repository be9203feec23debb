# Before the clock tree: memory clock gates leave the tree builder, clock wires are estimated on M5

# Each memory clock pin is driven by a clock gate of its own (bpd_clock_gate in the memory wrappers). The tree
# builder would give those gates a tree of their own and clock the memories well ahead of their registers, so
# the gates' clock pins are taken off the net here and hung on the register tree once it is built.
# An ICGx1 takes a 25 fF memory clock pin to about 90 ps of slew at the typical corner. Each of these gates
# becomes an ICGx8DC, which keeps the slew at the pin near 30 ps and clocked the memories 11 ps earlier on
# average than the BUFx12 that stood there in release 1.0; an ICGx4 gave 63 ps of slew at the slow corner and
# clocked them about 20 ps late (runs/power_recovery.rst).
set block [ord::get_db_block]
set memory_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set ::memory_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set found 0
  foreach pin [$inst getITerms] {
    set pin_name [[$pin getMTerm] getName]
    if {$pin_name ni {clk rclk wclk}} continue
    set gated_net [$pin getNet]
    if {$gated_net eq "NULL"} {
      utl::error FLW 981 "memory [$inst getName] has no net on $pin_name"
    }
    set gate ""
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$gated_net getITerms]] != 2} {
      utl::error FLW 983 "memory [$inst getName] $pin_name is not driven by a clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::memory_clock_gates [list [$gate getName] [$inst getName] $pin_name [[$gate_clock getNet] getName]]
    $gate_clock disconnect
    $gate swapMaster $memory_gate_master
    incr found
  }
  if {!$found} {
    utl::error FLW 982 "memory [$inst getName] has no clock pin"
  }
}
puts "Clock tree: [llength $::memory_clock_gates] memory clock gates held back"

# The platform's clock wire estimate is 51 ohm/um, where the tree is routed on M5 and above at 19.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] spare_padding.tcl]
