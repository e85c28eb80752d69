# Swap every flip-flop for its scan twin. The chains are stitched later, so
# each SI takes its own QN for now and SE takes scan_en.
source flow/scripts/setup.tcl
read_stage_db $::env(DBC_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$suffix]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SI] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# No flip-flop may stay without scan
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match SDFL* $name]} {
    puts "scan: [$inst getName] ($name) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  error "scan: $plain flip-flops left without scan"
}
puts "scan: $swapped flip-flops swapped to SDFH"

write_db $::env(DBC_OUTPUT)
