set reports $::env(FLAT_REPORTS)
set corner $::env(FLAT_CORNER)
file mkdir $reports

# One corner a session: with both loaded, the divided clock aclk takes the
# slow corner's latency up to its divider at the fast corner too.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design mmu_top

# the top's parasitics, then one file per partition copy
foreach {instance spef} $::env(FLAT_SPEF_$corner) {
  if {$instance eq "top"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# with the trees built, the port budgets count from the mean clock arrival,
# which the constraints measure on these parasitics
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
set failures {}

# whole design: setup at the slow corner, hold at the fast one
set side [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $side -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${corner}_paths.rpt
set worst [worst_slack -$side]
set summary [open $reports/${corner}_summary.rpt w]
puts $summary [format "%s worst %s slack %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst]
if {$worst < 0} {
  lappend failures "worst $side slack $worst"
}

# paths across each partition boundary
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_select}
foreach instance $partitions {
  report_checks -path_delay $side -through [get_pins $instance/*] -group_path_count 5 \
    -digits 1 > $reports/${corner}_boundary_${instance}.rpt
}

# clock insertion at each level's registers, and the skew across levels
proc level_of {name partitions} {
  foreach instance $partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

proc insertion {clock side partitions} {
  set arrivals {}
  if {$::env(FLAT_PROPAGATED)} {
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
      dict lappend arrivals [level_of [get_full_name $pin] $partitions] [get_property $pin arrival_${side}_rise]
    }
  }
  return $arrivals
}

foreach clock [all_clocks] {
  set lowest ""
  set highest ""
  dict for {level values} [insertion $clock $side $partitions] {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $summary [format "%s %s clock insertion: %d pins, min %.1f, mean %.1f, max %.1f ps" \
      [get_name $clock] $level [llength $values] [lindex $values 0] $mean [lindex $values end]]
    if {$lowest eq "" || [lindex $values 0] < $lowest} {
      set lowest [lindex $values 0]
    }
    if {$highest eq "" || [lindex $values end] > $highest} {
      set highest [lindex $values end]
    }
  }
  if {$lowest ne ""} {
    puts $summary [format "%s skew across levels %.1f ps" [get_name $clock] [expr {$highest - $lowest}]]
  }
}

# Port budgets of the partitions, counted from the mean clock arrival at the
# registers of the side that owns the budget: the top side of an input path
# must reach the partition's first cell within the input budget, and the
# partition side of an output path must leave its last cell within the cycle
# less the output budget and the uncertainty. Ideal clocks count from 0.
proc boundary_arrival {pin instance direction} {
  set path [find_timing_paths -path_delay max -through $pin]
  if {$path eq ""} {
    return ""
  }
  set arrival ""
  foreach point [get_property $path points] {
    set inside [string match $instance/* [get_full_name [get_property $point pin]]]
    if {$inside && $direction eq "input"} {
      return [get_property $point arrival]
    }
    if {$inside} {
      set arrival [get_property $point arrival]
    }
  }
  return $arrival
}

if {$corner eq "slow"} {
  set period [get_property [get_clocks clk] period]
  set input_budget $::env(FLAT_INPUT_BUDGET)
  set partition_side [expr {$period - $::env(FLAT_OUTPUT_BUDGET) - $::env(FLAT_SETUP_UNCERTAINTY)}]
  set means {}
  dict for {level values} [insertion [get_clocks clk] max $partitions] {
    dict set means $level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  foreach instance $partitions {
    set worst [dict create input {0.0 none} output {0.0 none}]
    set over 0
    set counted 0
    foreach pin [get_pins $instance/*] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {[regexp {/(clk|rst_n|scan_[a-z_]+(\[\d+\])?)$} $name] || $direction ni {input output}} {
        continue
      }
      set arrival [boundary_arrival $pin $instance $direction]
      if {$arrival eq ""} {
        continue
      }
      incr counted
      set owner [expr {$direction eq "input" ? "top" : $instance}]
      set mean [expr {[dict exists $means $owner] ? [dict get $means $owner] : 0.0}]
      set delay [expr {$arrival - $mean}]
      set limit [expr {$direction eq "input" ? $input_budget : $partition_side}]
      if {$delay > $limit} {
        incr over
      }
      if {$delay > [lindex [dict get $worst $direction] 0]} {
        dict set worst $direction [list $delay $name]
      }
    }
    lassign [dict get $worst input] input_delay input_pin
    lassign [dict get $worst output] output_delay output_pin
    puts $summary [format "%s budgets over %d pins: top side of inputs %.1f ps (budget %.1f) at %s, partition side of outputs %.1f ps (budget %.1f) at %s, %d over" \
      $instance $counted $input_delay $input_budget $input_pin $output_delay $partition_side $output_pin $over]
    if {$over > 0 || $counted == 0} {
      lappend failures "$instance: $over of $counted boundary pins over their budget"
    }
  }
}
close $summary

# dequeue round trip to the farthest bank, register by register. Each
# stage's registers are found from the ports and the bank's pins, so the
# stages follow the netlist whatever its register names.
proc registers_of {pins} {
  get_cells -of_objects $pins
}

proc data_pins {cells} {
  get_pins -of_objects $cells -filter "direction == input && name =~ D"
}

proc fed_by {cells} {
  registers_of [get_fanout -from [get_pins -of_objects $cells -filter "direction == output"] -endpoints_only -flat]
}

proc feeding {cells} {
  registers_of [get_fanin -to [data_pins $cells] -startpoints_only -flat]
}

proc common {first second} {
  set names {}
  foreach cell $second {
    dict set names [get_full_name $cell] 1
  }
  set result {}
  foreach cell $first {
    if {[dict exists $names [get_full_name $cell]]} {
      lappend result $cell
    }
  }
  return $result
}

proc stage_slack {args} {
  set path [find_timing_paths -path_delay max {*}$args]
  if {$path eq ""} {
    return "unconstrained"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%8.1f  %s -> %s" [get_property $path slack] $start $end]
}

if {$corner eq "slow"} {
  set bank $::env(FLAT_ROUND_TRIP_BANK)
  set requests [get_ports {egr0_req_valid egr0_req_queue* egr1_req_valid egr1_req_queue*}]
  set responses [get_ports {egr0_rsp_* egr1_rsp_*}]
  set bank_inputs [get_pins "$bank/deq0_valid $bank/deq0_queue* $bank/deq1_valid $bank/deq1_queue*"]
  set bank_outputs [get_pins "$bank/deq0_rsp_* $bank/deq1_rsp_*"]

  set request_registers [registers_of [get_fanout -from $requests -endpoints_only -flat]]
  set crossbar_requests [registers_of [get_fanin -to $bank_inputs -startpoints_only -flat]]
  set issue_registers [common [feeding $crossbar_requests] [fed_by $request_registers]]
  set bank_input_registers [registers_of [get_fanout -from $bank_inputs -endpoints_only -flat]]
  set bank_output_registers [registers_of [get_fanin -to $bank_outputs -startpoints_only -flat]]
  set bank_registers [common [fed_by $bank_input_registers] [feeding $bank_output_registers]]
  set crossbar_responses [registers_of [get_fanout -from $bank_outputs -endpoints_only -flat]]
  set output_registers [registers_of [get_fanin -to $responses -startpoints_only -flat]]
  set return_registers [common [feeding $output_registers] [fed_by $crossbar_responses]]

  set stages [list \
    1 "east edge, request registered" [list -from $requests -to [data_pins $request_registers]] \
    2 "hub, queue table issue" [list -from $request_registers -to [data_pins $issue_registers]] \
    3 "hub, crossbar request register" [list -from $issue_registers -to [data_pins $crossbar_requests]] \
    4 "bank edge, bank input register" [list -from $crossbar_requests -through $bank_inputs] \
    5 "bank, head and flags" [list -from $bank_input_registers -to [data_pins $bank_registers]] \
    6 "bank edge, bank output register" [list -from $bank_registers -to [data_pins $bank_output_registers]] \
    7 "hub, crossbar response register" [list -from $bank_output_registers -through $bank_outputs] \
    8 "hub east, return register" [list -from $crossbar_responses -to [data_pins $return_registers]] \
    9 "east edge, output register" [list -from $return_registers -to [data_pins $output_registers]] \
    port "east edge, output port" [list -from $output_registers -to $responses]]

  set table [open $reports/round_trip.rpt w]
  puts $table "dequeue round trip to $bank, setup slack at the slow corner (ps)"
  foreach {edge place selection} $stages {
    set slack [stage_slack {*}$selection]
    puts $table [format "%-5s %-33s %s" $edge $place $slack]
    if {$slack eq "unconstrained" || [lindex $slack 0] < 0} {
      lappend failures "round trip stage $edge: $slack"
    }
  }
  close $table
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
