# Scan flops in place of the plain flops

source $::env(FLOW_DIR)/scan_rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# swapMaster refuses a master with more pins, so each flop is rebuilt under
# its own name with the same nets on CLK, D and QN. SE and SI stay open until
# the chains are stitched after the first global placement.
set synchronizers [synchronizer_flops $block]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![is_flop_master $master] || [string match SDF* [$master getName]] } {
    continue
  }
  if { [lsearch -exact $synchronizers $inst] >= 0 } {
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin eq "" } {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

puts "Scan: $swapped flops replaced, [llength $synchronizers] synchronizer flops left out"
if { [llength $kept] } {
  puts "Scan: flops without a scan twin:\n  [join $kept "\n  "]"
  error "[llength $kept] flops have no scan twin"
}
