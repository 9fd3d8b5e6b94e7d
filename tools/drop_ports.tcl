# ==========================================================================
# drop_ports.tcl : remove output ports from a netlist copy
# ==========================================================================

if {[llength $argv] < 3} {
  puts stderr "usage: tclsh drop_ports.tcl NETLIST COPY PORT.."
  exit 2
}
lassign $argv source copy
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# Port list of the first module
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list]} {
  puts stderr "drop_ports: no module header in $source"
  exit 1
}
set names [lmap name [split [string range $text {*}$list] ,] { string trim $name }]

foreach port $ports {
  set at [lsearch -exact $names $port]
  if {$at < 0} {
    puts stderr "drop_ports: $port is not a port of $source"
    exit 1
  }
  set names [lreplace $names $at $at]
}
set text [string replace $text {*}$list "\n    [join $names ",\n    "]"]

# Each dropped output becomes a plain wire, so its drivers stay.
foreach port $ports {
  set pattern "(\\n\\s*)output(\\s+(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;"
  if {[regsub $pattern $text "\\1wire\\2$port;" text] != 1} {
    puts stderr "drop_ports: no output declaration of $port in $source"
    exit 1
  }
}

set file [open $copy w]
puts -nonewline $file $text
close $file
