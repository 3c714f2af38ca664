# ------------------------------------------------------------------
# setup_classes.tcl : setup at SS by path class
# ------------------------------------------------------------------

proc fail {message} {
  puts "setup_classes: FAIL $message"
  exit 1
}

foreach name {ODB SDC MODE LIBS MACRO_LIBS WORK OTC_GRADE DESIGN_JSON} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(ODB) $::env(SDC) $::env(LIBS) $::env(MACRO_LIBS) $::env(DESIGN_JSON)] {
  if {![file exists $path]} {
    fail "$path not found"
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  fail "$spef not found"
}
set work $::env(WORK)
file mkdir $work

# ==================================================================
# Design, constraints and parasitics
# ==================================================================

# One corner a session, so that no clock latency mixes two corners
foreach path [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty $path
}
read_db $::env(ODB)

# The tree is built once no clock port drives a register directly
set block [ord::get_db_block]
set tree 1
foreach port {core_clk axi_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port has no net"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set tree 0
    }
  }
}
set ::clock_tree_built $tree

# OpenSTA passes no clock edge through a gate whose test enable is held
# at 1, so the shift constraints leave scan enable free here, as in the
# flow's repairs, and the registers behind the gates stay timed
set ::scan_enable_free 1

# The parasitics come before the constraints, as in sign-off, since the
# port budgets' reference register is chosen on the timed tree: read the
# other way round, run 37's final database timed the fetch response
# outputs at -18.2 ps at 1.0 ns, against +6.5 ps with the extraction first
if {$spef ne ""} {
  read_spef $spef
  set parasitics "parasitics from $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics "ESTIMATED parasitics from placement"
}
read_sdc $::env(SDC)

# Port groups as the constraints name them
source constraints/otc_ports.sdc
set port_groups {}
foreach {group ports} [list retire [concat $retire_inputs $retire_outputs] \
                            fetch [concat $fetch_inputs $fetch_outputs] \
                            axi [concat $axi_inputs $axi_outputs] \
                            south [concat $core_south_inputs $core_south_outputs \
                                          $axi_south_inputs $axi_south_outputs]] {
  foreach port $ports {
    dict set port_groups [get_full_name $port] $group
  }
}

# ==================================================================
# Every endpoint's worst path
# ==================================================================

proc pin_kind {pin side} {
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
    return [expr {[dict exists $::port_groups $name] ? [dict get $::port_groups $name] : "port"}]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL"} {
    fail "no instance for [get_full_name $pin]"
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {$side eq "end" && [string match ICG* [$master getName]]} {
    return gate
  }
  return reg
}

set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  fail "no constrained endpoint"
}

set endpoints $work/endpoints.tsv
set channel [open $endpoints w]
puts $channel "# $::env(ODB), $parasitics, mode $::env(MODE), grade $::env(OTC_GRADE)"
foreach clock [all_clocks] {
  puts $channel "# clock [get_name $clock] [expr {1e12 * [$clock period]}]"
}
foreach end $ends {
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  puts $channel [join [list [format %.2f [expr {1e12 * [$end slack]}]] \
                         [get_full_name $stop] [pin_kind $stop end] \
                         [get_full_name $start] [pin_kind $start start] \
                         [expr {$launch eq "NULL" ? "none" : [get_name $launch]}] \
                         [expr {$capture eq "NULL" ? "none" : [get_name $capture]}]] "\t"]
}
close $channel
puts "setup_classes: [llength $ends] endpoints in $endpoints"

# ==================================================================
# Worst path of each class, with and without derates
# ==================================================================

set worst $work/worst.tsv
if {[catch {exec python3 scripts/setup_classes.py select --endpoints $endpoints \
               --design $::env(DESIGN_JSON) --out $worst >@ stdout} message]} {
  fail "the classes could not be formed: $message"
}

set channel [open $worst]
set selected [split [string trim [read $channel]] "\n"]
close $channel

proc path_args {start stop} {
  set pin [sta::find_pin $start]
  if {$pin eq "NULL"} {
    set from [list -from [get_ports $start]]
  } elseif {[$pin is_top_level_port]} {
    set from [list -from $pin]
  } else {
    set from [list -from [$pin instance] -through $pin]
  }
  set target [sta::find_pin $stop]
  if {$target eq "NULL"} {
    set target [get_ports $stop]
  }
  return [concat $from -to $target]
}

# An input's delay counts from the late clock arrival at the register
# that the constraints chose as its reference, which the JSON report
# leaves out
proc launch_reference {start clock} {
  set pin [sta::find_pin $start]
  if {!$::tree || ($pin ne "NULL" && ![$pin is_top_level_port]) || $clock eq "NULL"} {
    return 0.0
  }
  set name [get_name $clock]
  foreach key [array names ::clock_arrival::chosen "$name,*"] {
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    dict for {found time} [::clock_arrival::edges $vertex rise max] {
      if {[lindex $found 0] eq $name} {
        return $time
      }
    }
  }
  fail "no reference register for the input delays of $name"
}

# The JSON report gives the launch clock path and the CRPR credit, but
# only to four digits, so arrivals, required time and margin are
# written in full beside it
proc write_paths {selected suffix} {
  foreach line $selected {
    lassign [split $line "\t"] label start stop
    set spec [path_args $start $stop]
    sta::redirect_string_begin
    report_checks -path_delay max {*}$spec -format json
    set text [sta::redirect_string_end]
    set channel [open $::work/${label}_$suffix.json w]
    puts -nonewline $channel $text
    close $channel

    set end [lindex [find_timing_paths -path_delay max {*}$spec] 0]
    if {$end eq ""} {
      fail "no path from $start to $stop"
    }
    set channel [open $::work/${label}_$suffix.tsv w]
    set clock_path [$end target_clk_path]
    set capture [expr {$clock_path eq "NULL" ? 0.0 : [$clock_path arrival]}]
    set reference [launch_reference $start [get_property $end startpoint_clock]]
    puts $channel [join [list path [$end slack] [$end data_arrival_time] [$end data_required_time] \
                           [$end margin] $capture $reference] "\t"]
    foreach point [get_property $end points] {
      set pin [$point pin]
      set owner [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]
      puts $channel [join [list point [get_full_name $pin] $owner [$point arrival]] "\t"]
    }
    close $channel
  }
}

write_paths $selected derated
unset_timing_derate
write_paths $selected nominal

if {[catch {exec python3 scripts/setup_classes.py summary --endpoints $endpoints \
               --design $::env(DESIGN_JSON) --paths $work --out $work/classes.json \
               --mode $::env(MODE) --grade $::env(OTC_GRADE) --odb $::env(ODB) \
               --parasitics $parasitics --tree $tree >@ stdout} message]} {
  fail "the class summary could not be written: $message"
}
puts "setup_classes: PASS $::env(MODE) at grade $::env(OTC_GRADE), $parasitics, classes in $work/classes.json"
