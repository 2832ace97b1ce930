# Synchronizer registers, found from the hierarchy of the synthesized netlist

# Instance paths of every acu_sync in the netlist
proc sync_instances {netlist top} {
  set file [open $netlist]
  set lines [split [read $file] "\n"]
  close $file

  set syncs {}
  set children {}
  set module ""
  set attributes ""
  foreach line $lines {
    if {[regexp {^\(\*.*hdlname = "([^"]+)"} $line -> name]} {
      set attributes $name
    } elseif {[regexp {^module\s+(\S+)\s*\(} $line -> module]} {
      if {$attributes eq "acu_sync" || [string match *acu_sync $module]} {
        dict set syncs $module 1
      }
      dict set children $module {}
      set attributes ""
    } elseif {$module ne "" && [regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> type name]} {
      dict lappend children $module [list $type [string trimleft $name "\\"]]
    }
  }

  set found {}
  set pending [list [list $top ""]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item module path
    foreach child [dict get $children $module] {
      lassign $child type name
      if {![dict exists $children $type]} continue
      set child_path [expr {$path eq "" ? $name : "$path/$name"}]
      if {[dict exists $syncs $type]} {
        lappend found $child_path
      } else {
        lappend pending [list $type $child_path]
      }
    }
  }
  return $found
}

# Registers of those instances: {first_stages later_stages} as dbInst lists
proc sync_registers {netlist top} {
  set block [ord::get_db_block]
  set first {}
  set later {}
  foreach path [sync_instances $netlist $top] {
    foreach inst [$block getInsts] {
      if {[string first "$path/" [$inst getName]] != 0 || ![[$inst getMaster] isSequential]} continue
      set net [[$inst findITerm D] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver ne "NULL" && [string first "$path/" [[$driver getInst] getName]] == 0 \
          && [[[$driver getInst] getMaster] isSequential]} {
        lappend later $inst
      } else {
        lappend first $inst
      }
    }
  }
  return [list $first $later]
}
