# Constraints, macros and supplies of a placed database

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

read_db $::env(PLACED_ODB)

set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $libraries/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Constraints
# Read the flow's own SDC, not the copy that the flow wrote out, because
# write_sdc drops whatever matched nothing.
tee -variable sdc_log [list read_sdc $::env(PLACED_SDC)]
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|matches nothing|STA-[0-9]+.*(ERROR|Error)} $line]} {
        fail "constraint: $line"
    }
}
tee -variable unconstrained -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set lines [split [string trim $unconstrained] "\n"]
foreach line [lrange $lines 0 20] {
    if {$line ne ""} {
        fail "timing: $line"
    }
}
if {[llength $lines] > 21} {
    fail "timing: [expr {[llength $lines] - 21}] more lines from check_setup"
}

# Macros
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
# One bank per region slot and the context bank
set rtl [open rtl/agnomen_acu.v]
regexp {parameter REGION_SLOTS = ([0-9]+)} [read $rtl] match region_slots
close $rtl
if {[llength $macros] != $region_slots + 1} {
    fail "macros: [llength $macros] found, [expr {$region_slots + 1}] expected"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] <= $name} continue
        set that [$other getBBox]
        if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "supply net $net is missing"
    } elseif {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "supply net $net: $message"
    }
}

puts "check_placed: [llength $macros] macros, $failures failures"
if {$failures} {
    exit 1
}
