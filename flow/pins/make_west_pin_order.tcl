#!/usr/bin/env tclsh
# Writes the west-edge pin order from the AXI4 ports of the top level.
# Usage: tclsh flow/pins/make_west_pin_order.tcl rtl/agnomen_acu.v > flow/pins/west_pin_order.txt

set source [open [lindex $argv 0]]
set text [read $source]
close $source

# Port bits in declaration order, most significant bit first
set bits {}
foreach {line name_range msb lsb name} [regexp -all -inline -line \
    {^\s*(?:input|output)\s+wire\s*(\[(\d+):(\d+)\])?\s*(\w+)} $text] {
  if {$name_range eq ""} {
    dict lappend bits $name $name
  } else {
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
      dict lappend bits $name "$name\[$bit\]"
    }
  }
}

# Channels north to south, the upstream port beside the downstream one
puts "# Generated once from the ports of agnomen_acu by flow/pins/make_west_pin_order.tcl; north to south, Metal3"
foreach channel {w aw b ar r} {
  foreach port {s_axi m_axi} {
    dict for {name names} $bits {
      if {[regexp "^${port}_${channel}\[a-z\]+\$" $name]} {
        foreach pin $names { puts $pin }
      }
    }
  }
}
