# Copy of an RTL file with the reset value of one register left out
#
# usage: tclsh drop_reset.tcl FILE REGISTER OUT

lassign $argv source_file register out_file
if {$out_file eq ""} {
  puts stderr "usage: tclsh drop_reset.tcl FILE REGISTER OUT"
  exit 2
}

set handle [open $source_file]
set lines [split [read $handle] \n]
close $handle

# The register's first assignment must sit in a reset branch
set found -1
for {set i 0} {$i < [llength $lines]} {incr i} {
  if {[regexp "^\\s*$register\\s*<=" [lindex $lines $i]]} {
    set found $i
    break
  }
}
if {$found < 0} {
  puts stderr "no assignment to $register in $source_file"
  exit 1
}
set branch ""
for {set i [expr {$found - 1}]} {$i >= 0} {incr i -1} {
  if {[regexp {^\s*(end\s+else\s+)?if\s*\(} [lindex $lines $i]]} {
    set branch [string trim [lindex $lines $i]]
    break
  }
}
if {![regexp {^if\s*\(\s*!\s*\w*rst\w*\s*\)} $branch]} {
  puts stderr "first assignment to $register is not in a reset branch: $branch"
  exit 1
}

puts "removed from [file tail $source_file] line [expr {$found + 1}]: [string trim [lindex $lines $found]]"
file mkdir [file dirname $out_file]
set handle [open $out_file w]
puts -nonewline $handle [join [lreplace $lines $found $found] \n]
close $handle
