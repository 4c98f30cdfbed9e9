source $::env(FLOW_COMMON)/load.tcl

read_corner_libraries
read_db $::env(OUT)/place.odb
read_constraints $::env(SDC_FILE)
set_layers
set reports $::env(OUT)/reports
set block [ord::get_db_block]

# the tree builder gives register file macros a tree of their own, which
# clocks them well ahead of the registers and costs hold buffers, so their
# clock pins are taken off the clock net here and put on the nearest leaf of
# the register tree once it is built
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in $clock_ports} {
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "[llength $detached] register file clock pins taken off the clock nets"

# the platform prices clock wires at 51 ohm/um, the trunks run on M5 at 19
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock tree
clock_tree_synthesis -apply_ndr root_only
report_cts -out_file $reports/cts_tree.rpt

# buffer, inverter or neither, by the cell's Liberty function
proc repeater_kind {inst} {
  set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {[llength $cells] == 0} {
    return ""
  }
  set cell [lindex $cells 0]
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return ""
}

# a leaf is a net driven by a tree cell that reaches a clock port through
# buffers and an even number of inverters alone, so that no gated branch is
# taken; each comes with its port
proc leaf_nets {clock_ports} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clk* [$inst getName]] || [set kind [repeater_kind $inst]] eq ""} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set drives_register 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [repeater_kind [$load getInst]] eq ""} {
        set drives_register 1
        break
      }
    }
    if {!$drives_register} {
      continue
    }
    set inversions [expr {$kind eq "inverter"}]
    set upstream [[$inst findITerm A] getNet]
    while {[set driver [$upstream getFirstOutput]] ne "NULL" && [set kind [repeater_kind [$driver getInst]]] ne ""} {
      incr inversions [expr {$kind eq "inverter"}]
      set upstream [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "NULL" && $inversions % 2 == 0 && [$upstream getName] in $clock_ports} {
      lassign [$inst getLocation] x y
      lappend leaves [list $net $x $y [$upstream getName]]
    }
  }
  return $leaves
}

if {[llength $detached] > 0} {
  set leaves [leaf_nets $clock_ports]
  if {[llength $leaves] == 0} {
    error "no leaf of the register tree is left for the register file clock pins"
  }
  # The buffer goes in the rows just past the macro's nearer end, not beside
  # it, where the rails stop at the halo and are fed from one side only. A
  # buffer of this size beside the pin drew the bank's worst static drop.
  proc macro_buffer_row {macro pin_y} {
    set box [$macro getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
    set row [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set height [$row getHeight]
    set above [expr {[$box yMax] + $halo}]
    set below [expr {[$box yMin] - $halo - $height}]
    set fits_above [expr {$above + $height <= [$core yMax]}]
    set fits_below [expr {$below >= [$core yMin]}]
    if {$fits_above && (!$fits_below || [$box yMax] - $pin_y <= $pin_y - [$box yMin])} {
      return $above
    }
    if {$fits_below} {
      return $below
    }
    return [expr {int($pin_y)}]
  }

  # Each macro gets a buffer of its own beside the leaf buffer it is nearest
  # to, on the same parent net, so it is clocked at the leaf's stage without
  # loading the leaf. Hung on a leaf, two macros' clock pins slowed its
  # edges until its registers missed their minimum pulse width at SS, and
  # one macro's still took the leaf over the clock slew limit at TT.
  set attached [open $reports/cts_macro_clocks.txt w]
  set leaf_owner [dict create]
  set macro_nets [dict create]
  set macro_buffer [[ord::get_db] findMaster $::env(CLOCK_MACRO_BUFFER)]
  foreach pair $detached {
    lassign $pair iterm port
    set macro [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best 0
    foreach leaf $leaves {
      lassign $leaf net x y root
      if {$root ne $port} {
        continue
      }
      set leaf_name [$net getName]
      if {[dict exists $leaf_owner $leaf_name] && [dict get $leaf_owner $leaf_name] ne $macro} {
        continue
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $net
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "no leaf of the $port tree is left for [[$iterm getInst] getName]"
    }
    if {![dict exists $macro_nets $macro]} {
      set index [dict size $macro_nets]
      set parent [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]
      set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
      set net [odb::dbNet_create $block clknet_macro_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {int($pin_x)}] [macro_buffer_row [$iterm getInst] $pin_y]
      $buffer setPlacementStatus PLACED
      dict set macro_nets $macro $net
    }
    $iterm connect [dict get $macro_nets $macro]
    dict set leaf_owner [$nearest getName] $macro
    puts $attached [format "%s/%s %s beside %s %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [[dict get $macro_nets $macro] getName] [$nearest getName] [ord::dbu_to_microns $best]]
  }
  close $attached
}
detailed_placement
set ::clock_tree_built 1

# a clock that the constraints time together with another, but that enters
# on a port of its own, gets a tree that knows nothing of the other's
# latency, so its root is delayed by buffers until its mean arrival at the
# slow corner is within half a buffer of the other's
foreach {follower leader} [string map {: " "} $::env(CLOCK_FOLLOWERS)] {
  set root [get_full_name [get_nets -of_objects [get_ports $follower]]]
  set added 0
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival $leader slow] - [mean_clock_arrival $follower slow]}]
  set start_gap $gap
  while {$gap > $::env(CLOCK_FOLLOWER_STEP) / 2.0} {
    if {$added >= 40} {
      error "$follower still arrives [format %.1f $gap] ps before $leader after $added buffers"
    }
    insert_buffer -net $root -buffer_cell $::env(CLOCK_FOLLOWER_BUFFER) -buffer_name ${follower}_delay
    incr added
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival $leader slow] - [mean_clock_arrival $follower slow]}]
  }
  puts [format "%s: %d buffers at the root, mean arrival %.1f ps before %s, was %.1f" \
    $follower $added $gap $leader $start_gap]
}
detailed_placement

# port budgets count from the mean arrival of the built tree, so the
# constraints are read again once the tree stands
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement

# hold, with the enable free so that the shift paths into the scan inputs
# are padded too; the functional constraints hold scan_en at 0
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# a hold buffer can land in front of a wide load, such as a macro's mask bus,
# and the scan enable net is held to the slew limits too
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clock_skew > $reports/cts_skew.rpt
save_stage cts

# setup at the slow corner, hold at the fast one
write_figures $reports/cts_figures.txt
