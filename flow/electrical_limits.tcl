# Slew, capacitance and fanout of every pin against its limit, at every loaded corner
#
# Sourced by flow/electrical_eco.tcl and flow/electrical_check.tcl once parasitics are read for each corner.
# The limits are the Liberty views' (and any that the constraints set), as report_check_types gives them. Its
# verbose report of the worst pins of each kind is read back; a report that cannot be read stops the caller.

# Pins of each kind above the share 'fraction' of their limit at any corner: a list of
# {pin kind corner value limit}, worst share first. At most 'count' pins of a kind are read at a corner; if
# the last one read is still above the share, more may lie beyond it, and the call stops, unless 'complete' is 0
# (the worst pins only).
proc electrical_pins {fraction {count 3000} {complete 1}} {
  set found {}
  foreach corner $::env(CORNERS) {
    foreach kind {slew capacitance fanout} {
      sta::redirect_string_begin
      set failed [catch {report_check_types -max_$kind -max_count $count -verbose -corner $corner} message]
      set text [sta::redirect_string_end]
      if {$failed} {
        utl::error FLW 1110 "max $kind report at corner $corner: $message"
      }
      set entries [electrical_parse $text $kind $corner]
      if {$kind eq "slew" && ![llength $entries]} {
        utl::error FLW 1100 "no max slew check read at corner $corner"
      }
      if {$complete && [llength $entries] >= $count} {
        lassign [lindex $entries end] pin - - value limit
        if {$value > $fraction * $limit} {
          utl::error FLW 1101 "more than $count pins within [expr {100.0 * (1 - $fraction)}]% of their max $kind limit at\
            corner $corner: read more"
        }
      }
      foreach entry $entries {
        lassign $entry pin - - value limit
        if {$limit > 0 && $value > $fraction * $limit} {
          lappend found $entry
        }
      }
    }
  }
  return [lsort -decreasing -command electrical_share_compare $found]
}

proc electrical_share_compare {a b} {
  set share_a [expr {[lindex $a 3] / [lindex $a 4]}]
  set share_b [expr {[lindex $b 3] / [lindex $b 4]}]
  return [expr {$share_a < $share_b ? -1 : ($share_a > $share_b ? 1 : 0)}]
}

# Entries of one verbose report: each pin's block is
#   Pin NAME [^v] (corner C)
#   max KIND  LIMIT
#   KIND      VALUE
# A block that lacks either line stops the caller.
proc electrical_parse {text kind corner} {
  set entries {}
  set pin ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^Pin (\S+)} $line -> name]} {
      if {$pin ne ""} {
        utl::error FLW 1102 "max $kind report at corner $corner: no value read for $pin"
      }
      set pin $name
      set limit ""
    } elseif {$pin ne "" && [regexp "^max $kind\\s+(\[-0-9.eE+\]+)" $line -> number]} {
      set limit $number
    } elseif {$pin ne "" && [regexp "^$kind\\s+(\[-0-9.eE+\]+)" $line -> number]} {
      if {$limit eq ""} {
        utl::error FLW 1103 "max $kind report at corner $corner: no limit read for $pin"
      }
      lappend entries [list $pin $kind $corner $number $limit]
      set pin ""
    }
  }
  if {$pin ne ""} {
    utl::error FLW 1102 "max $kind report at corner $corner: no value read for $pin"
  }
  return $entries
}

# One line for a log
proc electrical_format {entry} {
  lassign $entry pin kind corner value limit
  return [format "%-50s %-11s %-5s %9.2f of %9.2f (%5.1f%%)" $pin $kind $corner $value $limit \
    [expr {100.0 * $value / $limit}]]
}
