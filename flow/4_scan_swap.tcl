set checkpoint 3_pins.odb
# The swap removes the pins that the constraints name, so they are read by later stages only.
set skip_constraints 1
source flow/open.tcl
set block [ord::get_db_block]

# SCAN ENABLE NET
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# SWAP
# Each flop is rebuilt as a scan flop under its own name, so constraints and the equivalence proof still find it.
# The scan data inputs stay open until the stitch, which needs the placement.
set scan_master [[ord::get_db] findMaster $scan_flop]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $plain_flops} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK RESET_B Q} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "stage: $swapped flops swapped to $scan_flop"

write_db $checkpoints/4_scan_swap.odb
