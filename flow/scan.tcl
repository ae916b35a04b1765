source flow/load.tcl
open_stage taps

# Each DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en. Until the chains are stitched, SI takes
# the flop's own QN, so that every scan input is a timed endpoint.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SI] connect $output
  incr swapped
}
puts "scan: $swapped flops swapped"

# The two stages of each port synchroniser have an asynchronous reset, and no scan flop of the kit has one, so they
# stay out of the chains.
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master] && [string match *_port_sync.* [$inst getName]]} {
    incr unscanned
    continue
  }
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}
puts "scan: $unscanned port synchroniser stages left out"

save_stage scan
