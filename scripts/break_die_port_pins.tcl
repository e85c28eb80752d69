# Bad inputs for the die-port pin check: DBC_LEVEL=dbc_top wires die0_tx_valid
# straight to u_die_port0/die_tx_valid without its buffer and hangs a second
# load on die1_rx_valid; DBC_LEVEL=dbc_die_port gives the partition's
# die_rx_valid a second load, the first register's clock pin
read_db $::env(DBC_INPUT)
set block [ord::get_db_block]
if {$::env(DBC_LEVEL) == "dbc_top"} {
  foreach name {die0_tx_valid die1_rx_valid} {
    set port [$block findBTerm $name]
    if {$port == "NULL" || [$port getNet] == "NULL"} {
      error "break_die_port_pins: no port $name"
    }
    set iterms [[$port getNet] getITerms]
    if {[llength $iterms] != 1 ||
        ![string match die_port_buffer_* [[[lindex $iterms 0] getInst] getName]]} {
      error "break_die_port_pins: $name has no die port buffer"
    }
  }

  # Output port without its buffer
  set port_net [[$block findBTerm die0_tx_valid] getNet]
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  set inner [[$buffer findITerm A] getNet]
  set partition_pin [[$block findInst u_die_port0] findITerm die_tx_valid]
  $buffer setDoNotTouch 0
  $port_net setDoNotTouch 0
  $inner setDoNotTouch 0
  $partition_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $inner
  $partition_pin connect $port_net

  # Input port with a second load
  set port_net [[$block findBTerm die1_rx_valid] getNet]
  $port_net setDoNotTouch 0
  set load [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] die_port_second_load]
  [$load findITerm A] connect $port_net
} else {
  set net [[$block findBTerm die_rx_valid] getNet]
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock != "NULL"} {
      $clock disconnect
      $clock connect $net
      break
    }
  }
}
write_db $::env(DBC_OUTPUT)
