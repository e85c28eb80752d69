# Stands in for two sign-off items that can't judge the top's die ports
# (pending rows dbc_top:electrical:port_buffers and dbc_top:parasitics):
#
# 1. In the top, every port net that has no wire joins the port to one
#    partition pin by abutment: its only instance pin is a dbc_die_port pin
#    whose shape overlaps the port's shape on the same layer.
# 2. In the top, every port that reaches a partition pin reaches it
#    directly (the port's net has that pin as its only instance pin), and in
#    the partition that pin's net meets a buffer and nothing else: an input
#    drives one buffer input alone, an output is driven by a buffer output
#    alone (ASAP7's BUF* cells or its HB* delay buffers).
#
# Inputs: DBC_TOP_ODB and DBC_DIE_ODB, the two levels' final databases.
# Prints FAIL lines and exits 1 on any miss or anything it can't read.
# Where DBC_ABUTTED_LIST names a file, a passing run writes to it the ports
# found joined by abutment without wire, one a line; flat timing reads it.

proc fail { message } {
  puts "FAIL  $message"
  incr ::failures
}
set ::failures 0

foreach var {DBC_TOP_ODB DBC_DIE_ODB} {
  if {![info exists ::env($var)] || ![file exists $::env($var)]} {
    puts "FAIL  die port pins: missing input $var"
    exit 1
  }
}
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(DBC_TOP_ODB)
set die_db [odb::dbDatabase_create]
odb::read_db $die_db $::env(DBC_DIE_ODB)
set top [[$top_db getChip] getBlock]
set die [[$die_db getChip] getBlock]
if {[$die getName] != "dbc_die_port"} {
  puts "FAIL  die port pins: $::env(DBC_DIE_ODB) holds [$die getName], not dbc_die_port"
  exit 1
}

proc pin_layer_box { mterm } {
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] != "NULL"} {
        lappend found [[$box getTechLayer] getName]
      }
    }
  }
  return [lsort -unique $found]
}

proc bterm_layers { bterm } {
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend found [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $found]
}

set abutted 0
set abutted_ports {}
set unread 0
set direct 0
set partition_pins {}
foreach bterm [$top getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net isSpecial]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    # An unread input (sign-off's [[allow]] unread_input) has nothing to join
    incr unread
    continue
  }
  set to_partition {}
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] == "dbc_die_port"} {
      lappend to_partition $iterm
    }
  }
  if {[$net getWire] == "NULL"} {
    if {[llength $iterms] != 1 || [llength $to_partition] != 1} {
      fail "[$bterm getName]: a port net without wire that does not reach exactly one partition pin"
      continue
    }
    set iterm [lindex $iterms 0]
    set port_box [$bterm getBBox]
    set pin_box [$iterm getBBox]
    if {[$port_box xMax] < [$pin_box xMin] || [$pin_box xMax] < [$port_box xMin] ||
        [$port_box yMax] < [$pin_box yMin] || [$pin_box yMax] < [$port_box yMin]} {
      fail "[$bterm getName]: no wire, and the port's shape does not touch [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set common {}
    foreach layer [bterm_layers $bterm] {
      if {$layer in [pin_layer_box [$iterm getMTerm]]} {
        lappend common $layer
      }
    }
    if {[llength $common] == 0} {
      fail "[$bterm getName]: no wire, and the port and the partition pin share no layer"
      continue
    }
    incr abutted
    lappend abutted_ports [$bterm getName]
  }
  if {[llength $to_partition] > 0} {
    if {[llength $iterms] != 1} {
      fail "[$bterm getName]: reaches a partition pin and [expr {[llength $iterms] - 1}] other pins"
      continue
    }
    dict set partition_pins [[[lindex $to_partition 0] getMTerm] getName] [$bterm getIoType]
    incr direct
  }
}

# In the partition, each of those pins meets a buffer alone
set buffered 0
dict for {name direction} $partition_pins {
  set port [$die findBTerm $name]
  if {$port == "NULL"} {
    fail "partition has no port $name"
    continue
  }
  set net [$port getNet]
  if {$net == "NULL"} {
    fail "partition port $name has no net"
    continue
  }
  set iterms [$net getITerms]
  if {$direction == "INPUT"} {
    if {[llength $iterms] != 1 || [[lindex $iterms 0] isOutputSignal]} {
      fail "partition input $name meets [llength $iterms] instance pins, not one buffer input"
      continue
    }
  } else {
    set drivers {}
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength $iterms] != 1} {
      fail "partition output $name has [llength $drivers] drivers and [expr {[llength $iterms] - [llength $drivers]}] other pins, not one buffer output alone"
      continue
    }
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  # ASAP7's buffers: BUF* and the HB* delay buffers (Y = A)
  if {![regexp {^(BUF|HB)} [$master getName]]} {
    fail "partition port $name meets [[[lindex $iterms 0] getInst] getName] [$master getName], not a buffer"
    continue
  }
  incr buffered
}

if {$direct == 0} {
  fail "die port pins: no top port reaches a partition pin"
}
puts [format "die port pins: %d top ports reach a partition pin directly, %d of them by abutment without wire; %d partition pins meet a buffer alone; %d unread ports left out" \
  $direct $abutted $buffered $unread]
if {$::failures > 0} {
  puts "die port pins: FAIL ($::failures misses)"
  exit 1
}
if {[info exists ::env(DBC_ABUTTED_LIST)] && $::env(DBC_ABUTTED_LIST) != ""} {
  set channel [open $::env(DBC_ABUTTED_LIST) w]
  foreach name $abutted_ports {
    puts $channel $name
  }
  close $channel
  puts "die port pins: [llength $abutted_ports] abutted ports listed in $::env(DBC_ABUTTED_LIST)"
}
puts "die port pins: PASS"
