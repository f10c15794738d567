# Hand-off constraints against the sign-off constraints

lassign $argv label handoff_file signoff_file report_file
set tolerance 1.0

# Print one failure and stop
proc fail { text } {
  puts "Views SDC check: FAIL, $text"
  exit 1
}

# Read one slack table
proc slacks { name } {
  if { ![file exists $name] } {
    fail "no slack table $name"
  }
  set file [open $name]
  set table {}
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    if { ![regexp {^(\w+) (\w+) (\S+) (\S+)$} $line -> interface direction setup hold] } {
      close $file
      fail "cannot read '$line' in $name"
    }
    foreach value [list $setup $hold] {
      if { $value ne "none" && ![string is double -strict $value] } {
        close $file
        fail "cannot read '$line' in $name"
      }
    }
    dict set table "$interface $direction" [list $setup $hold]
  }
  close $file
  if { ![dict exists $table "all all"] } {
    fail "no overall slack in $name"
  }
  return $table
}

if { [llength $argv] != 4 } {
  fail "usage: views_sdc_compare.tcl label hand-off-slacks constraints-slacks report"
}
set handoff [slacks $handoff_file]
set signoff [slacks $signoff_file]
if { [lsort [dict keys $handoff]] ne [lsort [dict keys $signoff]] } {
  fail "$label: the two sessions timed different interfaces"
}

# Compare each interface's worst slack
set columns "%-15s %10s %10s %8s %10s %10s %8s"
set lines [list "Worst slack in ps, $label, hand-off SDC against constraints/" \
  [format $columns Interface Setup Constr. Diff Hold Constr. Diff]]
set problems {}
dict for {key values} $handoff {
  set row [list $key]
  foreach value $values reference [dict get $signoff $key] side {setup hold} {
    if { $value eq "none" || $reference eq "none" } {
      set difference [expr {$value eq $reference ? "-" : "missing"}]
    } else {
      set difference [format %.3f [expr {$value - $reference}]]
    }
    lappend row $value $reference $difference
    if { $difference eq "missing" || ($difference ne "-" && abs($difference) > $tolerance) } {
      lappend problems "$key $side slack $value ps against $reference ps"
    }
  }
  lset row 0 [string map {"all all" "all endpoints"} $key]
  lappend lines [format $columns {*}$row]
}
set file [open $report_file w]
puts $file [join $lines \n]
foreach problem $problems {
  puts $file "Views SDC check: FAIL, $label, $problem"
}
close $file
puts [join $lines \n]
foreach problem $problems {
  puts "Views SDC check: FAIL, $label, $problem"
}
if { [llength $problems] > 0 } {
  exit 1
}
puts "Views SDC check: $label within $tolerance ps on every interface"
