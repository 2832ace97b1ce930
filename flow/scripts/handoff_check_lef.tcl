#!/usr/bin/env tclsh
# Check of the hand-off LEF abstract against the layers the chip expects
# Usage: tclsh handoff_check_lef.tcl DESIGN.lef DESIGN_west_pins.txt

lassign $argv lef_file west_file
set failures {}

set stream [open $west_file]
set west {}
foreach line [split [read $stream] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    dict set west [lindex $line 0] [lindex $line 1]
  }
}
close $stream

# Pins and obstructions
set stream [open $lef_file]
set lines [split [read $stream] \n]
close $stream
set pins {}
set uses {}
set obstructions {}
set origin {0 0}
set size {}
set section ""
set layer ""
set number 0
foreach line $lines {
  incr number
  if {[regexp {TopMetal2|TopVia2} $line]} {
    lappend failures "line $number names a layer of the chip's: [string trim $line]"
  }
  if {[regexp {^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;} $line -> x y]} {
    set origin [list $x $y]
  } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set section $pin
    set layer ""
    dict set pins $pin {}
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section OBS
    set layer ""
  } elseif {$section eq "OBS" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {$section ne "" && $section ne "OBS" && [regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $section} {
    set section ""
  } elseif {$section ne "" && [regexp {^\s*LAYER\s+([^\s;]+)} $line -> layer]} {
    if {$section eq "OBS"} {
      dict lappend obstructions $layer
    } elseif {$layer ni [dict get $pins $section]} {
      dict lappend pins $section $layer
    }
  } elseif {$section eq "OBS" && $layer ne "" &&
            [regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
  } elseif {$section ni {"" OBS} && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    dict set uses $section $use
  }
}

# Outline obstructions
# The outline is the macro's SIZE moved by its ORIGIN. A layer passes only
# with one rectangle over the whole outline, since the chip's router must
# find no gap along the edges.
if {![llength $size]} {
  lappend failures "no SIZE in the MACRO, so the die outline is unknown"
} else {
  lassign $origin x y
  lassign $size width height
  set left [expr {0 - $x}]
  set bottom [expr {0 - $y}]
  set right [expr {$width - $x}]
  set top [expr {$height - $y}]
  set tolerance 1e-6
  set covering {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set covered 0
    if {[dict exists $obstructions $layer]} {
      foreach rect [dict get $obstructions $layer] {
        lassign $rect x1 y1 x2 y2
        if {$x1 <= $left + $tolerance && $y1 <= $bottom + $tolerance &&
            $x2 >= $right - $tolerance && $y2 >= $top - $tolerance} {
          set covered 1
        }
      }
    }
    if {$covered} {
      lappend covering $layer
    } else {
      lappend failures "no obstruction on $layer covers the die outline $left $bottom $right $top"
    }
  }
}

# Supplies on TopMetal1, west pins on their listed layer, the rest on Metal2
dict for {pin layers} $pins {
  set use [expr {[dict exists $uses $pin] ? [dict get $uses $pin] : "SIGNAL"}]
  if {$use in {POWER GROUND}} {
    set expected TopMetal1
  } elseif {[dict exists $west $pin]} {
    set expected [dict get $west $pin]
  } else {
    set expected Metal2
  }
  if {$layers ne $expected} {
    lappend failures "pin $pin is on [expr {$layers eq {} ? {no layer} : $layers}], not $expected"
  }
}
dict for {pin layer} $west {
  if {![dict exists $pins $pin]} {
    lappend failures "west pin $pin is missing"
  }
}

set supplies 0
dict for {pin use} $uses {
  if {$use in {POWER GROUND}} {
    incr supplies
  }
}
if {$supplies < 2} {
  lappend failures "$supplies supply pins, where VDD and VSS are expected"
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "Error: $failure"
  }
  if {[llength $failures] > 20} {
    puts "Error: and [expr {[llength $failures] - 20}] more"
  }
  puts "LEF check of [file tail $lef_file]: FAIL"
  exit 1
}
puts "LEF check of [file tail $lef_file]: PASS, [dict size $pins] pins\
  ([dict size $west] west, $supplies supply), die outline obstructed on $covering"
