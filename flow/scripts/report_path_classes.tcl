# Failing setup endpoints of one database, grouped by path class
# One corner per session (CORNERS on the command line), with the SPEF of that
# corner when one is given and the flow's estimates otherwise (global route's
# on its database), and the SDC files of the functional mode read afresh, as
# sign-off reads them.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ACU_CLASS_ODB)
if {[info exists ::env(ACU_CLASS_SPEF)] && $::env(ACU_CLASS_SPEF) ne ""} {
  read_spef $::env(ACU_CLASS_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  if {[string match 5_1_grt* [file tail $::env(ACU_CLASS_ODB)]]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
# Clocks stay ideal on a database from before the tree (2_* and 3_*)
set tree_built [expr {![regexp {^[23]_} [file tail $::env(ACU_CLASS_ODB)]]}]
set ::clock_tree_built $tree_built
foreach sdc $::env(ACU_CLASS_SDCS) {
  read_sdc $sdc
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Classes by endpoint, first match wins
set classes {
  {bank enables}          {u_macro/A_(MEN|REN|WEN|BM)}
  {bank data and address} {u_macro/A_}
  {tracker head gate}     {^u_order/.*u_head_gate}
  {tracker entry gates}   {^u_order/.*u_gate}
  {tracker count gates}   {^u_order/.*u_count_gate}
  {tracker other}         {^u_order/}
  {quarantine}            {^u_quarantine/}
  {upstream AW slice}     {^u_slice_s_aw/}
  {upstream AR slice}     {^u_slice_s_ar/}
  {upstream W slice}      {^u_slice_s_w/}
  {upstream B slice}      {^u_slice_s_b/}
  {upstream R slice}      {^u_slice_s_r/}
  {downstream AW slice}   {^u_slice_m_aw/}
  {downstream AR slice}   {^u_slice_m_ar/}
  {downstream W slice}    {^u_slice_m_w/}
  {downstream B slice}    {^u_slice_m_b/}
  {downstream R slice}    {^u_slice_m_r/}
  {walk entry}            {^u_walk_entry/}
  {slot read words}       {^gen_slot\[[0-9]+\]\.u_region_slot/word_q}
  {operand copies}        {^gen_slot\[[0-9]+\]\.u_region_slot/}
  {resolve}               {^u_resolve/}
  {footprint}             {^u_footprint/}
  {local responses}       {^u_local_resp/}
  {write buffer}          {^u_wbuf/}
  {configuration}         {^u_cfg/}
  {syndrome}              {^u_syndrome/}
  {AHB-Lite slave}        {^u_ahb/}
  {output ports}          {^[a-z_]+(\[[0-9]+\])?$}
}

proc path_class {endpoint} {
  foreach {name pattern} $::classes {
    if {[regexp $pattern $endpoint]} { return $name }
  }
  return other
}

set report [open $::env(ACU_CLASS_REPORT) w]
proc line {text} {
  puts $text
  puts $::report $text
}

line [format "setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# One path for each endpoint under ACU_CLASS_SLACK (0 by default, the
# failing endpoints), counted by class with the failing ones apart
set limit [expr {[info exists ::env(ACU_CLASS_SLACK)] ? $::env(ACU_CLASS_SLACK) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
set count [dict create]
set failing [dict create]
set worst [dict create]
set example [dict create]
set failing_total 0
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set class [path_class $endpoint]
  dict incr count $class
  if {[get_property $path slack] < 0} {
    dict incr failing $class
    incr failing_total
  }
  if {![dict exists $worst $class]} {
    dict set worst $class [get_property $path slack]
    dict set example $class "[get_full_name [get_property $path startpoint]] -> $endpoint"
  }
}
line "failing endpoints $failing_total, endpoints under [format %.3f $limit] ns [llength $paths]"
line [format "%-24s %6s %7s %9s  %s" class under failing worst_ns "worst path"]
foreach class [lsort -command {apply {{a b} {
  expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}
}}} [dict keys $count]] {
  line [format "%-24s %6d %7d %9.3f  %s" $class [dict get $count $class] \
    [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}] [dict get $worst $class] \
    [dict get $example $class]]
}

# SRAM read and entry cycles
# Worst slack through any bank output, and into any bank enable
set read_worst 1e9
set entry_worst 1e9
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  foreach pin [get_pins $name/A_DOUT*] {
    set read_worst [expr {min($read_worst, [get_property $pin slack_max])}]
  }
  set entry_worst [expr {min($entry_worst, [get_property [get_pins $name/A_MEN] slack_max])}]
}
line [format "read cycle from the banks %9.3f" $read_worst]
line [format "entry cycle to A_MEN      %9.3f" $entry_worst]

# Ordering loop
# The tracker's read, test and update in one cycle, at the head copy (its
# load enable at a gate, or at its data input behind a multiplexer), the
# stall queue's entry gates and the outstanding counts
set loop [dict create {head copy} 1e9 {head gate} 1e9 {entry gates} 1e9 {down counts} 1e9]
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match u_order/* $name]} continue
  foreach {label pattern pin_name} {
    {head copy}   {\.head_(id|action)\[} D
    {head gate}   {u_head_gate/u_gate$} GATE
    {entry gates} {gen_entry\[[0-9]+\]\.u_gate/u_gate$} GATE
    {down counts} {\.down_count\[} D
  } {
    if {![regexp $pattern $name]} continue
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < [dict get $loop $label]} {
      dict set loop $label $slack
    }
  }
}
dict for {label slack} $loop {
  if {$slack < 1e8} {
    line [format "ordering loop, %-11s %9.3f" $label $slack]
  } else {
    line [format "ordering loop, %-11s      none" $label]
  }
}
close $report
