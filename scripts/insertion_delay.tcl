# The same check runs on the database with the fill, under its own name.
set check [expr {[info exists ::env(CHECK)] && $::env(CHECK) ne "" ? $::env(CHECK) : "insertion-delay"}]

proc fail {message} {
  puts "$::check: FAIL $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file exists $path]} {
    fail "no $what ($path)"
  }
}

foreach name {ODB SDC LIBERTY LIMIT_NS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set limit $::env(LIMIT_NS)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# DESIGN AND CORNER
need_file $::env(ODB) "database"
need_file $::env(SDC) "constraints"
foreach lib $::env(LIBERTY) {
  need_file $lib "Liberty file"
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted parasitics are used where a SPEF is given. Otherwise they are estimated from
# global routing if the database holds it, else from placement.
if {$spef ne ""} {
  need_file $spef "parasitics"
  if {[file mtime $spef] < [file mtime $::env(ODB)]} {
    fail "parasitics $spef are older than the database"
  }
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {[catch {estimate_parasitics -global_routing} message]} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  } else {
    set parasitics "estimated from global routing"
  }
}
puts "$check: [file tail $::env(ODB)], slow corner, parasitics $parasitics"

# CLOCK SINKS
# Register clock pins, clock gate inputs and SRAM clocks, with their clocks as STA sees them.
proc sink_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?df\w+|s?lgcp)_\d+$} $master]} {
      lappend pins "[$inst getName]/CLK"
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend pins "[$inst getName]/A_CLK"
    }
  }
  return $pins
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value]} {
    return ""
  }
  return $value
}

set clock_sinks [dict create]
set unclocked {}
foreach name [sink_pins] {
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  foreach clock $clocks {
    dict lappend clock_sinks [get_property $clock name] $pin
  }
}

# INSERTION DELAY
if {![dict exists $clock_sinks clk_core]} {
  fail "no clk_core sinks found"
}
set worst -1.0
set worst_pin ""
set over 0
set unread 0
set kinds [dict create]
foreach pin [dict get $clock_sinks clk_core] {
  set value [arrival $pin]
  if {$value eq ""} {
    incr unread
    continue
  }
  set kind [expr {[get_property $pin lib_pin_name] eq "A_CLK" ? "SRAM clocks" :
    [string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]] ? "clock gates" : "flops"}]
  dict lappend kinds $kind $value
  if {$value > $worst} {
    set worst $value
    set worst_pin [get_full_name $pin]
  }
  if {$value > $limit} {
    incr over
  }
}
if {$unread > 0} {
  fail "$unread clk_core sinks have no arrival"
}
foreach kind {flops "clock gates" "SRAM clocks"} {
  if {![dict exists $kinds $kind]} {
    fail "no clk_core $kind found"
  }
  set values [dict get $kinds $kind]
  puts [format "$check: clk_core %-11s %5d, arrival %.3f to %.3f ns" $kind [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "$check: clk_core latest %.3f ns at %s" $worst $worst_pin]
# Spare flops sit behind clock gates with their enable tied off, so they carry no clock.
set spares [lsearch -all -inline -glob $unclocked spare_*]
set others [lsearch -all -inline -not -glob $unclocked spare_*]
if {[llength $spares] > 0} {
  puts "$check: [llength $spares] spare flop clock pins carry no clock (gates tied off)"
}
if {[llength $others] > 0} {
  puts "$check: [llength $others] sinks carry no clock, first [lindex $others 0]"
}

# PORT REGISTERS
# Registers that take an input port or drive an output port, through buffers and inverters.
proc buffer_like {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)\w*_\d+$} [[$inst getMaster] getName]]
}

proc register_clock {inst} {
  if {[regexp {^sg13g2_s?df\w+_\d+$} [[$inst getMaster] getName]]} {
    return "[$inst getName]/CLK"
  }
  return ""
}

proc port_registers {patterns} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] == "NULL"} {
      continue
    }
    set pending [list [$bterm getNet]]
    set seen {}
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[lsearch -exact $seen $net] >= 0} {
        continue
      }
      lappend seen $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        if {$input != [$iterm isInputSignal]} {
          continue
        }
        set clock [register_clock $inst]
        if {$clock ne ""} {
          lappend registers $clock
        } elseif {[buffer_like $inst]} {
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] != $input && ![$other isSpecial] && [$other getNet] != "NULL"} {
              lappend pending [$other getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

set groups [dict create \
  clk_core [port_registers {chan_* irq_lock}] \
  clk_reg [port_registers {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]]
dict for {clock names} $groups {
  if {[llength $names] == 0} {
    fail "no port registers found on $clock"
  }
  set arrivals {}
  foreach name $names {
    set value [arrival [get_pins $name]]
    if {$value eq ""} {
      fail "port register $name on $clock has no arrival"
    }
    lappend arrivals [list $value $name]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] low low_pin
  lassign [lindex $arrivals end] high high_pin
  set total 0.0
  foreach item $arrivals {
    set total [expr {$total + [lindex $item 0]}]
  }
  puts [format "$check: %s port registers %d, arrival %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
    $clock [llength $arrivals] $low $high [expr {$total / [llength $arrivals]}] [expr {$high - $low}]]
  puts "$check: $clock earliest $low_pin, latest $high_pin"
}

# VERDICT
if {$over > 0} {
  fail [format "clk_core insertion delay %.3f ns at %s, %d sinks above %.3f ns" $worst $worst_pin $over $limit]
}
puts [format "$check: PASS clk_core insertion delay %.3f ns, limit %.3f ns" $worst $limit]
if {[file tail $::env(ODB)] ne "6_final.odb" || $spef eq ""} {
  puts [format "$check: OPEN %.3f ns on %s with parasitics %s, not yet on the routed and extracted layout" \
    $worst [file tail $::env(ODB)] $parasitics]
}
exit 0
