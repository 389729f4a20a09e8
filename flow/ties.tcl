# Shared ties at the SRAM pins

# Repair gives every tied SRAM pin (masks, delay select, pad bits) a tie cell of its own. Join the
# ties of neighbouring pins of one SRAM, up to TIE_SHARE pins a tie cell, and keep the joined nets
# from later repairs, which would split them again.
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set load [lindex $loads 0]
  set sram [$load getInst]
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set box [$load getBBox]
  dict lappend groups "[$sram getName] $master" [list [$box xCenter] [$box yCenter] $inst $load]
}

set before 0
set after 0
dict for {key entries} $groups {
  # walk the pins along the SRAM's edge and cut them into runs of TIE_SHARE
  set entries [lsort -integer -index 1 [lsort -integer -index 0 $entries]]
  incr before [llength $entries]
  for {set first 0} {$first < [llength $entries]} {incr first $::env(TIE_SHARE)} {
    set run [lrange $entries $first [expr {$first + $::env(TIE_SHARE) - 1}]]
    set keeper [lindex $run [expr {[llength $run] / 2}]]
    set keeper_net [[lindex $keeper 3] getNet]
    foreach entry $run {
      if {$entry eq $keeper} {
        continue
      }
      lassign $entry x y inst load
      set old_net [$load getNet]
      $load disconnect
      $load connect $keeper_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_net
    }
    $keeper_net setDoNotTouch 1
    incr after
  }
}
puts "ties: [dict size $groups] groups of SRAM pins, $before tie cells joined into $after, at most $::env(TIE_SHARE) pins each"
