# Bad input for the port clock check: the die_tx_valid register clocked
# through ten extra buffers, and the die_tx_addr[0] register unclocked
read_db $::env(DBC_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

set delayed [$block findInst {u_die_tx.die_tx_valid$_SDFF_PN0_}]
set clock_pin [$delayed findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set location [$delayed getLocation]
for {set stage 0} {$stage < 10} {incr stage} {
  set buffer [odb::dbInst_create $block $buffer_master clock_delay_$stage]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_delay_$stage]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net

set open [$block findInst {u_die_tx.die_tx_addr\[0\]$_DFF_P_}]
[$open findITerm CLK] disconnect

write_db $::env(DBC_OUTPUT)
