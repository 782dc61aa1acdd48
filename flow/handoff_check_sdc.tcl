source [file join [file dirname [info script]] handoff_port_slack.tcl]

set top $::env(HANDOFF_TOP)
set sdc $::env(HANDOFF_SDC)
set name [file rootname [file tail $sdc]]
set failures 0

proc fail { message } {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass { message } {
  puts "pass $message"
}

proc finite { value } {
  expr { [string is double -strict $value] && abs($value) < 1e30 }
}

# the file must stand alone: no command that reads another file and no path outside
# the comments
set input [open $sdc]
set number 0
set named 0
while { [gets $input line] >= 0 } {
  incr number
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  if { [regexp {(^|[\[;]\s*)(source|read_sdc|include|load|open|package|exec)\s} $line - - command] } {
    fail "$name line $number: $command reads another file"
    incr named
  } elseif { [regexp {(^|[\s\{\["])(/|\.{1,2}/|~)\S*} $line path] || [regexp {\S+/\S+\.(tcl|sdc|so|lib|gz|db|v|sv|lef|def|spef)\M} $line path] } {
    fail "$name line $number: names the file [string trim $path]"
    incr named
  }
}
close $input
if { $named == 0 } {
  pass "$name: no file named outside the comments"
}

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_OUT)/$top.v
link_design $top
read_spef $::env(HANDOFF_SPEF)

if { [catch { read_sdc $sdc } message] } {
  fail "$name: $message"
  exit 1
}
check_setup -verbose
report_worst_slack -max
report_worst_slack -min

# slack at every port against the project constraints on the same layout and corner
set work $::env(HANDOFF_OUT)/work
write_port_slacks $work/${name}_slacks.txt
set project {}
set table [open $::env(HANDOFF_SLACKS)]
while { [gets $table line] >= 0 } {
  dict set project [lindex $line 0] [lrange $line 1 2]
}
close $table

set groups {}
set largest 0.0
set differ {}
set table [open $work/${name}_slacks.txt]
while { [gets $table line] >= 0 } {
  lassign $line port setup hold
  if { ![dict exists $project $port] } {
    fail "$name: port $port has no slack under the project constraints"
    continue
  }
  lassign [dict get $project $port] project_setup project_hold
  foreach here [list $setup $hold] there [list $project_setup $project_hold] {
    if { $here eq $there } {
      continue
    } elseif { [finite $here] && [finite $there] } {
      set largest [expr { max($largest, abs($here - $there)) }]
      if { abs($here - $there) > 0.01 } {
        lappend differ $port
      }
    } elseif { $here ne $there } {
      lappend differ $port
    }
  }
  set group [regsub {\[\d+\]$} $port ""]
  foreach key {project_setup project_hold setup hold} {
    set value [set $key]
    if { [finite $value] && (![dict exists $groups $group $key] || $value < [dict get $groups $group $key]) } {
      dict set groups $group $key $value
    }
  }
}
close $table

set report [open $work/${name}_slacks.rpt w]
puts $report "worst port slack in ps, project constraints against $name"
puts $report [format "%-16s %12s %12s %12s %12s" port setup setup hold hold]
puts $report [format "%-16s %12s %12s %12s %12s" "" project hand-off project hand-off]
foreach group [lsort -dictionary [dict keys $groups]] {
  set row [list $group]
  foreach key {project_setup setup project_hold hold} {
    lappend row [expr { [dict exists $groups $group $key] ? [format %.3f [dict get $groups $group $key]] : "-" }]
  }
  puts $report [format "%-16s %12s %12s %12s %12s" {*}$row]
}
close $report

set differ [lsort -unique $differ]
if { [llength $differ] > 0 } {
  fail "$name: [llength $differ] ports differ in slack from the project constraints by more than 0.01 ps: [lrange $differ 0 9]"
} else {
  pass [format "%s: port slacks equal to the project constraints within %.4f ps on %d ports" $name $largest [dict size $project]]
}

if { $failures > 0 } {
  puts "constraints check: $failures failures"
  exit 1
}
puts "constraints check: pass"
