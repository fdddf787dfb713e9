# ------------------------------------------------------------------
# shifter_report.tcl
# Slack, wire delay and length of shifter paths
# ------------------------------------------------------------------

# failure exit
proc fail {message} {
  puts stderr "shifter_report: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
  return $path
}

foreach name {SHIFTER_DEF SHIFTER_SPEF SHIFTER_SDC SHIFTER_LEFS SHIFTER_LIBS SHIFTER_TSV} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}

# A failed run leaves no table behind
file delete $::env(SHIFTER_TSV)

# ------------------------------------------------------------------
# Register names
# ------------------------------------------------------------------
# ROW and LANE stand for the block row and the lane index
set rows  {0 1 2}
set lanes 32
set row_pattern       {g_row[ROW].u_syndrome_row.syndrome[*]$_DFF_P_}
set candidate_pattern {g_lane[LANE].u_lane.uROW[*]$_DFF_P_}
set delta_pattern     {g_lane[LANE].u_lane.delta[*]$_DFF_P_}
foreach {name variable} {SHIFTER_ROW_PATTERN row_pattern SHIFTER_CANDIDATE_PATTERN candidate_pattern
                         SHIFTER_DELTA_PATTERN delta_pattern} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# ------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------
foreach lef $::env(SHIFTER_LEFS) {
  read_lef [need_file $lef]
}
foreach library $::env(SHIFTER_LIBS) {
  read_liberty [need_file $library]
}
if {[catch {read_def [need_file $::env(SHIFTER_DEF)]} message]} {
  fail "DEF not read: $message"
}
if {[catch {read_spef [need_file $::env(SHIFTER_SPEF)]} message]} {
  fail "SPEF not read: $message"
}

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# The hand-off SDC names the registers that its port budgets count
# from. The flag serves an SDC that picks them behind the built tree.
set ::clock_tree_built 1
if {[catch {read_sdc [need_file $::env(SHIFTER_SDC)]} message]} {
  fail "SDC not read: $message"
}
set_propagated_clock [all_clocks]
if {[catch {source [need_file $::env(SIGNOFF_TIMER_TCL)]} message]} {
  fail "timer model not set: $message"
}

# ------------------------------------------------------------------
# Report parser
# ------------------------------------------------------------------
# Splits a full report_checks text with input pins and nets into one
# dictionary per path. Every line of the data section must be known.
proc parse_paths {text} {
  set paths {}
  set path {}
  set section none
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      if {[dict size $path]} {
        lappend paths $path
      }
      set path [dict create startpoint $name pins {} nets {}]
      set section header
      continue
    }
    switch $section {
      none {
        if {[string trim $line] ne "" && ![string match "No paths found*" [string trim $line]]} {
          error "unparsed line before the first path: $line"
        }
      }
      header {
        if {[regexp {^Endpoint: (\S+)} $line -> name]} {
          dict set path endpoint $name
        } elseif {[regexp {^Path Type: (\S+)} $line -> type]} {
          if {$type ne "max"} {
            error "path type $type, not max"
          }
        } elseif {[regexp {^-+$} $line]} {
          set section data
        }
      }
      data {
        if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$} $line -> delay time pin cell]} {
          dict lappend path pins [list $pin $delay $time]
        } elseif {[regexp {^\s+(\S+) \(net\)$} $line -> net]} {
          dict lappend path nets $net
        } elseif {[regexp {^\s*(-?\d+\.\d+)\s+data arrival time$} $line -> time]} {
          dict set path arrival $time
          set section required
        } elseif {[regexp {^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+clock (\S+) \(rise edge\)$} $line -> clock]} {
          dict set path clock $clock
        } elseif {![regexp {^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+clock network delay \(propagated\)$} $line]} {
          error "unparsed line in the data path: $line"
        }
      }
      required {
        if {[regexp {^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
          dict set path slack $slack
          set section done
        }
      }
      done {
        if {[string trim $line] ne ""} {
          error "unparsed line after the slack: $line"
        }
      }
    }
  }
  if {[dict size $path]} {
    lappend paths $path
  }

  foreach path $paths {
    foreach key {endpoint clock arrival slack} {
      if {![dict exists $path $key]} {
        error "path from [dict get $path startpoint] has no $key"
      }
    }
  }
  return $paths
}

# ------------------------------------------------------------------
# Wire delay and nets of one path
# ------------------------------------------------------------------
# A delay between pins of two different instances is a net delay, and
# each such arc must follow a net line
proc measure_path {path} {
  set wire_delay 0.0
  set arcs       0
  set previous   ""
  foreach point [dict get $path pins] {
    lassign $point pin delay time
    set instance [file dirname $pin]
    if {$previous ne "" && $instance ne $previous} {
      set wire_delay [expr {$wire_delay + $delay}]
      incr arcs
    }
    set previous $instance
  }

  set nets [dict get $path nets]
  if {$arcs == 0 || [llength $nets] != $arcs} {
    error "path to [dict get $path endpoint] has $arcs net arcs and [llength $nets] nets"
  }
  return [list $wire_delay $nets]
}

# ------------------------------------------------------------------
# Paths between two register groups
# ------------------------------------------------------------------
proc registers {pattern row lane} {
  set name [string map [list ROW $row LANE $lane] $pattern]
  set cells [get_cells -quiet $name]
  if {![llength $cells]} {
    error "no register matches $name"
  }
  return $cells
}

# Paths end at the data pins, because the scan chains also join row and
# lane registers through their scan inputs
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    set pin [get_pins -quiet "[get_full_name $cell]/D"]
    if {![llength $pin]} {
      error "register [get_full_name $cell] has no data pin D"
    }
    lappend pins $pin
  }
  return $pins
}

proc report_group {from to count} {
  set to [data_pins $to]
  with_output_to_variable report [list report_checks -from $from -to $to -path_delay max \
      -group_path_count $count -endpoint_path_count 1 -format full -fields {input_pin net} -digits 4]
  set paths [parse_paths $report]
  if {![llength $paths]} {
    error "no path found"
  }
  return $paths
}

# ------------------------------------------------------------------
# Rows and directions
# ------------------------------------------------------------------
# Each row gets one line per endpoint register, the worst path into
# that bit, and one line per lane, the worst path of that lane. Forward
# runs from the row's syndrome registers to the lanes' candidates of
# that row, backward from the lanes' deltas to the row's registers.
set records {}
set path_nets {}
set lane_all *
foreach row $rows {
  if {[catch {
    set syndrome [registers $row_pattern $row 0]
    set candidates [registers $candidate_pattern $row $lane_all]
    set deltas [registers $delta_pattern $row $lane_all]
  } message]} {
    fail "row $row: $message"
  }

  foreach direction {forward backward} {
    if {$direction eq "forward"} {
      set sources $syndrome
      set targets $candidates
    } else {
      set sources $deltas
      set targets $syndrome
    }

    set paths {}
    if {[catch {
      foreach path [report_group $sources $targets [expr {[llength $targets] + 1}]] {
        lappend paths endpoint "" $path
      }
      if {[llength $paths] / 3 != [llength $targets]} {
        error "[expr {[llength $paths] / 3}] paths for [llength $targets] endpoint registers"
      }
      for {set lane 0} {$lane < $lanes} {incr lane} {
        if {$direction eq "forward"} {
          set lane_paths [report_group $sources [registers $candidate_pattern $row $lane] 1]
        } else {
          set lane_paths [report_group [registers $delta_pattern $row $lane] $targets 1]
        }
        lappend paths lane $lane [lindex $lane_paths 0]
      }
    } message]} {
      fail "row $row $direction: $message"
    }

    foreach {scope key path} $paths {
      if {[catch {measure_path $path} measured]} {
        fail "row $row $direction: $measured"
      }
      lassign $measured wire_delay nets
      set endpoint [dict get $path endpoint]
      set startpoint [dict get $path startpoint]
      set lane_pin [expr {$direction eq "forward" ? $endpoint : $startpoint}]
      if {![regexp {g_lane\[(\d+)\]} $lane_pin -> lane]} {
        fail "row $row $direction: no lane index in $lane_pin"
      }
      if {$scope eq "lane" && $lane != $key} {
        fail "row $row $direction: path of lane $key runs through lane $lane"
      }
      foreach net $nets {
        dict set path_nets $net 1
      }
      lappend records [list $row $direction $scope $lane $startpoint $endpoint \
                           [dict get $path slack] [dict get $path arrival] $wire_delay $nets]
    }
  }
}

# ------------------------------------------------------------------
# Routed length of the nets on the paths
# ------------------------------------------------------------------
# The router's report gives each net's length from its routed wire. A
# net counts whole, with the branches to loads off the path.
foreach name [dict keys $path_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    fail "net $name has no routed wire in the layout"
  }
}
set length_file [file normalize shifter_wire_length.csv]
file delete $length_file
suppress_message GRT 240
report_wire_length -net [dict keys $path_nets] -detailed_route -file $length_file
if {![file isfile $length_file]} {
  fail "no wire length report"
}
set net_length {}
set channel [open $length_file]
foreach line [split [string trim [read $channel]] "\n"] {
  if {[regexp {^drt: (\S+) (\d+(?:\.\d+)?) \d+$} $line -> name length]} {
    dict set net_length $name $length
  } elseif {![regexp {^tool net total_wl #pins\s*$} $line]} {
    fail "unparsed line in the wire length report: $line"
  }
}
close $channel

set measured_records {}
foreach record $records {
  set nets [lindex $record end]
  set length 0.0
  foreach net $nets {
    if {![dict exists $net_length $net]} {
      fail "net $net is missing from the wire length report"
    }
    set length [expr {$length + [dict get $net_length $net]}]
  }
  lappend measured_records [concat [lrange $record 0 end-1] [list $length [llength $nets]]]
}
set records $measured_records

# ------------------------------------------------------------------
# Full table
# ------------------------------------------------------------------
file mkdir [file dirname $::env(SHIFTER_TSV)]
set out [open $::env(SHIFTER_TSV) w]
puts $out "# Generated by scripts/shifter_report.tcl from [file tail $::env(SHIFTER_DEF)] and\
           [file tail $::env(SHIFTER_SPEF)] at the slow corner; not edited by hand"
puts $out [join {row direction scope lane startpoint endpoint slack_ps arrival_ps wire_delay_ps wire_length_um nets} "\t"]
foreach record $records {
  lassign $record row direction scope lane startpoint endpoint slack arrival wire_delay length nets
  puts $out [join [list $row $direction $scope $lane $startpoint $endpoint \
                       [format %.2f $slack] [format %.2f $arrival] [format %.2f $wire_delay] \
                       [format %.2f $length] $nets] "\t"]
}
close $out

# ------------------------------------------------------------------
# Summary per row and direction
# ------------------------------------------------------------------
# The summary covers the endpoint lines, one path per endpoint register.
# The worst lane is the lane of the worst lane line.
puts ""
set columns "%-4s %-9s %6s %8s %8s %8s %8s %8s %6s"
puts [format $columns row direction paths worst worst mean longest mean worst]
puts [format $columns "" "" "" slack wire wire wire wire lane]
puts [format $columns "" "" "" ps "delay ps" "delay ps" um um ""]
foreach row $rows {
  foreach direction {forward backward} {
    set slacks {}
    set delays {}
    set lengths {}
    set worst_lane ""
    set worst_lane_slack ""
    foreach record $records {
      lassign $record record_row record_direction scope lane startpoint endpoint slack arrival wire_delay length
      if {$record_row != $row || $record_direction ne $direction} {
        continue
      }
      if {$scope eq "lane"} {
        if {$worst_lane eq "" || $slack < $worst_lane_slack} {
          set worst_lane $lane
          set worst_lane_slack $slack
        }
        continue
      }
      lappend slacks $slack
      lappend delays $wire_delay
      lappend lengths $length
    }
    if {![llength $slacks]} {
      fail "row $row $direction: no path in the table"
    }
    set count [llength $slacks]
    puts [format "%-4s %-9s %6d %8.2f %8.2f %8.2f %8.2f %8.2f %6s" $row $direction $count \
              [tcl::mathfunc::min {*}$slacks] \
              [tcl::mathfunc::max {*}$delays] [expr {[tcl::mathop::+ {*}$delays] / $count}] \
              [tcl::mathfunc::max {*}$lengths] [expr {[tcl::mathop::+ {*}$lengths] / $count}] \
              $worst_lane]
  }
}
puts ""
puts "Table written to $::env(SHIFTER_TSV)"
exit 0
