# Global routing congestion by region

# Read the newest congestion report of the global router
set reports [lsort -command { apply {{a b} { expr {[file mtime $a] - [file mtime $b]}} } } \
  [glob -nocomplain $::env(TMU_GRT_REPORTS)/congestion*.rpt]]
if { [llength $reports] == 0 } {
  puts "Congestion: no congestion report in $::env(TMU_GRT_REPORTS)"
  exit 1
}
set report [lindex $reports end]
set handle [open $report]
set text [read $handle]
close $handle

# Sum the overflow in regions of 10 by 6 um
set regions {}
set total 0
set count 0
foreach line [split $text "\n"] {
  if { [regexp {violation type: (\w+) congestion} $line -> direction] } {
    continue
  }
  if { [regexp {overflow:(\d+)} $line -> overflow] } {
    continue
  }
  if { [regexp {bbox = \(\s*([\d.]+),\s*([\d.]+)\)} $line -> x y] } {
    set key [format "%3d-%3d um east, %2d-%2d um north" [expr {int($x / 10) * 10}] \
      [expr {int($x / 10) * 10 + 10}] [expr {int($y / 6) * 6}] [expr {int($y / 6) * 6 + 6}]]
    dict incr regions "$direction $key" $overflow
    incr total $overflow
    incr count
  }
}
puts "Congestion: [file tail $report], $count gcells over capacity, total overflow $total"
set ranked [lsort -integer -decreasing -index 1 [lmap key [dict keys $regions] { list $key [dict get $regions $key] }]]
foreach entry [lrange $ranked 0 11] {
  puts [format "Congestion: %-48s overflow %6d" {*}$entry]
}
