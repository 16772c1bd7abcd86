source flow/libraries.tcl
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net $::env(GRID_NET)
set volts 0.7

# the kit's LEF gives no resistance; these are ohms a square and a cut as sign-off's drop analysis takes them
foreach {name ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                     M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $name] setResistance $ohms
}

# instance power in watts from a table of instance and total power (a sign-off power report), scaled for the clock
set table [open $::env(GRID_POWER)]
set column [lsearch [split [gets $table] \t] total_w]
set found 0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set inst [$block findInst [lindex $fields 0]]
  if {$inst eq "NULL"} continue
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[lindex $fields $column] * $::env(GRID_POWER_SCALE)}]
  incr found
}
close $table
if {$found == 0} {
  error "no instance of the power table is in the layout"
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# worst static drop in mV, fed over the whole of the M9 straps as sign-off feeds them
proc worst_drop {} {
  set file $::env(GRID_OUT).voltage.csv
  analyze_power_grid -net $::net -source_type FULL -voltage_file $file
  set data [open $file]
  gets $data
  set worst 0.0
  while {[gets $data line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set worst [expr {max($worst, $::net eq "VSS" ? $voltage : $::volts - $voltage)}]
  }
  close $data
  return [expr {1000 * $worst}]
}

# the grid again with other values
proc rebuild {values} {
  pdngen -ripup
  pdngen -reset
  uplevel #0 source flow/settings.tcl
  if {[info exists ::env(LEVEL_SETTINGS)]} {
    uplevel #0 source $::env(LEVEL_SETTINGS)
  }
  dict for {name value} $values {
    set ::$name $value
  }
  uplevel #0 source flow/pdn_grid.tcl
  pdngen
}

set out [open $::env(GRID_OUT) w]

# the share of the worst drop that each group of layers carries: each is made ideal in turn
rebuild {}
set base [worst_drop]
puts $out [format "grid as built: %.2f mV" $base]
foreach {group layers} {
  rails {M1 M2 V1}
  macro_pins {M4 V4}
  M5 {M5 V5}
  M6 {M6 V6}
  M7 {M7 V7}
  M8 {M8 V8}
  vias {V1 V2 V3 V4 V5 V6 V7 V8}
} {
  set saved {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    lappend saved $layer [$layer getResistance]
    $layer setResistance 1e-6
  }
  set drop [worst_drop]
  foreach {layer value} $saved {
    $layer setResistance $value
  }
  puts $out [format "ideal %s: %.2f mV, share %.1f%%" $group $drop [expr {100 * ($base - $drop) / $base}]]
  flush $out
}

# candidate grids below M9
foreach {label values} {
  "M5 at 2.7 um" {m5_pitch 2.7}
  "M6 at 2.7 um" {m6_pitch 2.7}
  "M7 at 5.4 um" {m7_pitch 5.4}
} {
  rebuild $values
  set drop [worst_drop]
  puts $out [format "%s: %.2f mV, %.1f%% less" $label $drop [expr {100 * ($base - $drop) / $base}]]
  flush $out
}
close $out
