# Scan swap: every flop becomes its scan twin

source $::env(TECH_TCL)
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(PNR_DIR)/1_floorplan.odb
apply_tech_settings
source $::env(BLOCK_DIR)/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "$scan_enable_port drives nothing in the netlist"
}

# Flops
# DFFHQNx1 to x3 and SDFHx1 to x3 have the same QN polarity, so D, CLK and QN move
# across unchanged. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $master_name -> drive]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Anything else that stores a bit would be left out of the chains.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
}
global_connect
puts "Scan swap: $swapped flops"

write_db $::env(PNR_DIR)/2_scan_swap.odb
