set block [ord::get_db_block]
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
set report [open $::env(OUT)/reports/scan_enable.rpt w]

# walk the enable net through its buffers, one level at a time
while {[llength $nets] > 0} {
  set next {}
  set loads 0
  foreach net $nets {
    set fanout [llength [$net getITerms]]
    set widest [expr {max($widest, $fanout - ($level > 0))}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  puts $report "level $level: [llength $nets] nets, $loads loads"
  set nets $next
  incr level
}
puts $report "scan_en tree: $buffers buffers, [expr {$level - 1}] levels, widest net $widest loads"
close $report
