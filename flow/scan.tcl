source flow/load.tcl
load_stage $build_dir/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every flop becomes its scan twin under the same name, with shift enable on scan_en. The scan flop
# has two more pins, which swapMaster refuses (ODB-0045), so the instance is rebuilt. Chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regsub {^DFFHQN} $master_name SDFH scan_name]} {
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "$master_name has no scan twin: [$inst getName]"
  }
}
global_connect
puts "scan: $swapped flops replaced by scan flops"

write_db $build_dir/4_scan.odb
