read_db $::env(STAGE_IN)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set die [$block getDieArea]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# CHECK
# The router's own check, over the whole die in squares of 30 um: one check
# of the whole slice took 27 GB. The routed input already has markers of
# this check (550 on the route-03 slice) although its detailed route ended
# with none, so the result is judged against the input, checked in the same
# squares, and a marker counts by its type, layer and box. The squares
# overlap by 1 um, since in squares that only abut, the input read 430
# markers against 550 in one piece.
set markers $::env(STAGE_OUT)
set step [expr {30 * [$block getDbUnitsPerMicron]}]
set overlap [$block getDbUnitsPerMicron]
set out [open $markers.tmp w]
set index 0
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
  for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
    set part $markers.$index
    set box [list [expr {max($x - $overlap, [$die xMin])}] [expr {max($y - $overlap, [$die yMin])}] \
      [expr {min($x + $step + $overlap, [$die xMax])}] [expr {min($y + $step + $overlap, [$die yMax])}]]
    drt::check_drc -box $box -output_file $part
    set file [open $part]
    puts -nonewline $out [read $file]
    close $file
    file delete $part
    incr index
  }
}
close $out
file rename -force $markers.tmp $markers

proc read_markers {path} {
  set found [dict create]
  set sources [dict create]
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {[regexp {^\s*srcs: (.*)$} $line -> names]} continue
    if {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
      set key [list $type $layer $box]
      dict incr found $key
      dict lappend sources $key $names
    }
  }
  close $report
  return [list $found $sources]
}

if {[info exists ::env(DRC_BASELINE)]} {
  lassign [read_markers $::env(DRC_BASELINE)] before
  lassign [read_markers $markers] after sources
  set total 0
  dict for {key count} $after {
    incr total $count
  }
  set baseline 0
  dict for {key count} $before {
    incr baseline $count
  }

  # NEW MARKERS
  set new_count 0
  set new [open [file rootname $markers]_new.rpt w]
  dict for {key count} $after {
    set old [expr {[dict exists $before $key] ? [dict get $before $key] : 0}]
    if {$count > $old} {
      lassign $key type layer box
      puts $new "[expr {$count - $old}] $type on $layer at $box, sources [lsort -unique [dict get $sources $key]]"
      incr new_count [expr {$count - $old}]
    }
  }
  close $new

  set summary [open $reports/eco_drc.rpt w]
  puts $summary "router check: $total markers, $baseline on the input, $new_count new"
  close $summary
  puts "eco_drc: $total markers, $baseline on the input, $new_count new"
  if {$new_count > 0} {
    error "eco_drc: $new_count router markers that the input did not have, listed in [file rootname $markers]_new.rpt"
  }
}
