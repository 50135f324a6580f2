# usage: tclsh net_wire.tcl DEF NET...
set nets [lassign $argv def_file]
if {![llength $nets]} {
  puts stderr "usage: tclsh net_wire.tcl DEF NET..."
  exit 1
}
set input [open $def_file]

# the routed nets named, one statement each
set scale 0
set statements {}
set inside 0
set current ""
while {[gets $input line] >= 0} {
  if {!$scale} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> scale
  }
  if {!$inside} {
    set inside [regexp {^NETS } $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set current [expr {[string map {\\ ""} $name] in $nets ? [string map {\\ ""} $name] : ""}]
  }
  if {$current ne ""} {
    dict append statements $current " $line"
  }
}
close $input
if {!$scale || !$inside} {
  error "$def_file holds no units or no NETS section"
}

# wire length by layer and vias by name
foreach net $nets {
  if {![dict exists $statements $net]} {
    error "no net $net in $def_file"
  }
  set text [dict get $statements $net]
  set start [string first "+ ROUTED" $text]
  if {$start < 0} {
    error "net $net has no routing in $def_file"
  }
  set text [regsub {\+ (USE|SOURCE|WEIGHT|PROPERTY)\M.*$} [string range $text $start+8 end] ""]
  set lengths [dict create]
  set vias [dict create]
  foreach piece [split [regsub -all {\mNEW\M} $text "\x01"] "\x01"] {
    set layer [lindex $piece 0]
    set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $piece]
    set length 0
    set previous {}
    foreach {- x y} $points {
      if {[llength $previous]} {
        lassign $previous px py
        if {$x eq "*"} { set x $px }
        if {$y eq "*"} { set y $py }
        set length [expr {$length + abs($x - $px) + abs($y - $py)}]
      }
      set previous [list $x $y]
    }
    dict incr lengths $layer $length
    foreach word [regsub -all {\([^)]*\)} [lrange $piece 1 end] ""] {
      if {[regexp {^[A-Za-z]\w*$} $word] && $word ne "RECT" && $word ne "MASK"} {
        dict incr vias $word
      }
    }
  }
  set total 0
  set fields {}
  foreach layer [lsort [dict keys $lengths]] {
    set length [expr {double([dict get $lengths $layer]) / $scale}]
    set total [expr {$total + $length}]
    if {$length > 0} {
      lappend fields [format "%s %.2f" $layer $length]
    }
  }
  foreach via [lsort [dict keys $vias]] {
    lappend fields "[dict get $vias $via] $via"
  }
  puts [format "%-28s %8.2f um  %s" $net $total [join $fields ", "]]
}
