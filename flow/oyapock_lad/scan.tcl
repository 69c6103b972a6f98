# ============================================================================
# scan.tcl : scan flip-flop replacement in the top
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage taps

set block [ord::get_db_block]
set db    [ord::get_db]

# Every flop that Yosys mapped to DFFHQN becomes the SDFH of the same drive
# and threshold. SE goes to scan_en, SI stays open until the chains are
# stitched after global placement. Flops with asynchronous reset stay as they
# are, since no ASAP7 scan flop has one.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([LRS]L?)$} $name -> drive flavor]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr left }
}
puts "scan flops: $replaced replaced, $left flops left as they are"
global_connect

save_stage scan
