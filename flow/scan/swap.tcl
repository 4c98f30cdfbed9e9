set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# the scan flop has two more pins than its plain twin, which swapMaster
# refuses, so each flop is rebuilt in place under its own name
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
      error "[$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  set inst_name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] scan_swap_$swapped]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $inst_name
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"
