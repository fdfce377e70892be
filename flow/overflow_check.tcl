# Overflow left by global routing
# Reads the final congestion table of the stage's first route from its log, and
# stops the flow where it shows more overflow than the limit. A log without such a
# table, or a table that cannot be parsed, stops it too. The incremental routes
# print no table: each one that ends with congestion warns (GRT-0115) and lists
# its overflowing cells in a congestion_post_*.rpt report beside the log's
# reports, which are counted and printed too, against the same limit. The
# antenna repair's own route writes no report, so its overflow is not counted.
# Usage: tclsh flow/overflow_check.tcl LIMIT LOG REPORT_DIR
proc overflow_check {log limit reports} {
  if {![file readable $log]} {
    error "overflow_check: cannot read $log"
  }
  set channel [open $log]
  set lines [split [read $channel] "\n"]
  close $channel
  set tables 0
  set last ""
  set expect 0
  foreach line $lines {
    if {[string match "*GRT-0096*Final congestion report*" $line]} {
      set expect 1
    } elseif {$expect && [string match "Total *" $line]} {
      if {![regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> h v total]} {
        error "overflow_check: cannot parse '$line'"
      }
      incr tables
      set last $total
      set expect 0
      puts "overflow_check: route $tables ends with overflow $total ($h horizontal, $v vertical at most in one cell)"
    }
  }
  if {!$tables || $expect} {
    error "overflow_check: no complete congestion table in $log"
  }
  set warnings [llength [lsearch -all $lines "*GRT-0115*"]]
  puts "overflow_check: $warnings incremental routes end with congestion (GRT-0115)"
  set worst $last
  foreach report [lsort [glob -nocomplain -directory $reports congestion_post_*.rpt]] {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    puts "overflow_check: $count overflowing cells listed in [file tail $report]"
    set worst [expr {max($worst, $count)}]
  }
  if {$worst > $limit} {
    error "overflow_check: global routing leaves overflow $worst, over the limit of $limit"
  }
  return $worst
}

if {[catch {overflow_check [lindex $argv 1] [lindex $argv 0] [lindex $argv 2]} message]} {
  puts $message
  exit 1
}
