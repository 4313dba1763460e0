# Cases for same_net_marker (eco/a1_geometry.tcl): a marker is its net's
# own only when its sources name that net alone and that net owns every
# shape at it. Run with tclsh; exits 1 on a wrong verdict.
source [file join [file dirname [info script]] .. .. eco a1_geometry.tcl]

# The negative run takes a classifier that reads the sources alone
if {[info exists ::env(SAME_NET_SOURCES_ONLY)]} {
  proc same_net_marker {sources owners} {
    set tokens [lrange [regexp -all -inline {\S+} $sources] 1 end]
    expr {[llength $tokens] == 1 && [string match net:* [lindex $tokens 0]]}
  }
}

set cases {
  {1 "\tsrcs: net:_06611_" {_06611_}                 "via inside its own pin, the A1 top's marker"}
  {0 "\tsrcs: net:_06611_" {_06611_ VSS}             "a rail touches the marker"}
  {0 "\tsrcs: net:_06611_" {_06611_ obstruction}     "an obstruction touches the marker"}
  {0 "\tsrcs: net:_06611_" {_06611_ {pin u_x/A}}     "an unconnected pin touches the marker"}
  {0 "\tsrcs: net:_06611_" {_06611_ {cell u_x}}      "a cell obstruction touches the marker"}
  {0 "\tsrcs: net:_06611_" {}                        "no shape found at the marker"}
  {0 "\tsrcs: net:_06611_ net:_05812_" {_06611_}     "two nets named"}
  {0 "\tsrcs: net:_06611_ obstruction" {_06611_}     "an obstruction named"}
  {0 "\tsrcs: net:_06611_" {_05812_}                 "another net owns the shapes"}
}
set failed 0
foreach case $cases {
  lassign $case expected sources owners label
  set verdict [same_net_marker $sources $owners]
  if {$verdict != $expected} {
    puts "FAIL $label: $verdict, expected $expected"
    incr failed
  } else {
    puts "ok   $label: $verdict"
  }
}
exit [expr {$failed > 0}]
