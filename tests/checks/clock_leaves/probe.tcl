# One case of tests/checks/clock_leaves/run.sh: PROBE_CASE names it, PROBE_ODB the database (after the clock tree).
# Prints a CHECK line and exits 1 when the procedure under test failed.
#   as_built  farthest_clock_sink against flow/cts_post.tcl's bound, on the database as it is
#   one_far   one register's clock pin is moved to the leaf whose buffer is farthest from it, then the check
#   mended    the same move, then mend_far_clock_sinks, then the check
source [file join [file dirname [info script]] .. .. .. flow clock_leaves.tcl]
set case $::env(PROBE_CASE)
set reach 25
if {[catch {
  read_db $::env(PROBE_ODB)
  set block [ord::get_db_block]
  if {$case in {one_far mended}} {
    # The first register sink of the first leaf of the tree with the most leaves, hung on the leaf of the same
    # tree and depth whose buffer lies farthest from it
    set leaves [clock_leaf_list $block]
    set count [dict create]
    foreach leaf $leaves {
      dict incr count [lindex $leaf 1]
    }
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    set sink ""
    foreach leaf $leaves {
      lassign $leaf net root depth xy
      if {$root ne $largest} continue
      foreach iterm [clock_leaf_sinks $net] {
        if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
          set sink $iterm
          break
        }
      }
      if {$sink ne ""} break
    }
    if {$sink eq ""} {
      error "no leaf of $largest has a register sink"
    }
    set far ""
    set far_distance 0
    foreach other $leaves {
      lassign $other other_net other_root other_depth other_xy
      if {$other_root ne $root || $other_depth != $depth} continue
      set distance [clock_leaf_distance [clock_leaf_xy $sink] $other_xy]
      if {$distance > $far_distance} {
        set far $other_net
        set far_distance $distance
      }
    }
    $sink disconnect
    $sink connect $far
    puts [format "moved [[$sink getInst] getName] to [$far getName], %.1f um from its buffer" \
      [expr {double($far_distance) / [$block getDbUnitsPerMicron]}]]
    if {$case eq "mended"} {
      mend_far_clock_sinks $block $reach 22
    }
  }
  # The bound of flow/cts_post.tcl: the reach and 2 um for pin offsets and legalization
  lassign [farthest_clock_sink $block] distance name
  set result [format "farthest clock sink %.1f um from its leaf buffer (%s), bound %.1f um" $distance $name [expr {$reach + 2}]]
  if {$distance > $reach + 2} {
    error $result
  }
} message]} {
  puts "CHECK FAIL $case: $message"
  exit 1
}
puts "CHECK PASS $case: $result"
exit 0
