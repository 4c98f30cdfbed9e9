set block [ord::get_db_block]
set max_length $::env(SCAN_MAX_LENGTH)
set sync_pattern $::env(SCAN_SYNC_PATTERN)

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the clock port behind a flop, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return unclocked
}

# chains whose scan_in drives nothing yet; at a level above, the others
# already carry the chains of its partitions
set free_chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend free_chains $index
  }
}
if {[llength $free_chains] == 0} {
  error "scan: no free scan_in port"
}

# flops by clock, as no chain mixes two clocks
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend flops [clock_source [$inst findITerm CLK]] [list $x $y [$inst getName] $inst]
  }
}
set total 0
dict for {clock members} $flops {
  incr total [llength $members]
}

# chains shared out by flop count, at least one a clock
set chains [llength $free_chains]
set shares {}
set given 0
dict for {clock members} $flops {
  set share [expr {max(1, $chains * [llength $members] / $total)}]
  dict set shares $clock $share
  incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$chains - $given}]
if {[dict get $shares $largest] < 1} {
  error "scan: $chains chains for [dict size $flops] clocks"
}

# one strip of the die a chain, west to east, as the scan ports are spread
# along the edge. each chain runs down one half of its strip and back up the
# other, so that it starts and ends at the edge that holds its ports.
set die [$block getDieArea]
set port_y [lindex [[$block findBTerm "scan_out\[[lindex $free_chains 0]\]"] getFirstPinLocation] 2]
set ports_high [expr {$port_y > ([$die yMin] + [$die yMax]) / 2}]
set orders {}
set longest 0
dict for {clock members} $flops {
  set members [lsort -integer -index 0 $members]
  set count [dict get $shares $clock]
  set length [expr {([llength $members] + $count - 1) / $count}]
  if {$length > $max_length} {
    error "scan: [llength $members] flops on $clock need chains of $length, over $max_length"
  }
  set longest [expr {max($longest, $length)}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set part [lrange $members [expr {$strip * $length}] [expr {($strip + 1) * $length - 1}]]
    set half [expr {[llength $part] / 2}]
    set outward [lsort -integer -index 1 [lrange $part 0 [expr {$half - 1}]]]
    set inward [lsort -integer -index 1 [lrange $part $half end]]
    if {$ports_high} {
      set outward [lreverse $outward]
    } else {
      set inward [lreverse $inward]
    }
    lappend orders [list $clock [concat $outward $inward]]
  }
}

set record [open $::env(OUT)/scan_chains.txt w]
puts $record "# chain flops scan_in scan_out clock; each SDFH stage inverts (QN)"
foreach chain $free_chains order $orders {
  lassign $order clock members

  # never end a chain on the first stage of a synchronizer
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $sync_pattern [lindex $members $index 2]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: chain $chain holds synchronizer stages alone"
  }
  if {$index != $last} {
    set moved [lindex $members $index]
    set members [linsert [lreplace $members $index $index] end $moved]
  }

  # scan_in, flop to flop through QN, scan_out
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $members {
    set inst [lindex $flop 3]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_net_[lindex $flop 2]]
      $output connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
  $scan_out connect $previous

  puts $record "chain $chain [llength $members] scan_in\[$chain\] scan_out\[$chain\] $clock"
  foreach flop $members {
    puts $record "  [lindex $flop 2]"
  }
}
close $record
puts "scan: $total flops in $chains chains of at most $longest"
