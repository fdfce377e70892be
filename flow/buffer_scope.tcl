# Buffer names by scope

# Name each top-level repair buffer after the module that holds its logic
# Repair puts some buffers at the top level, with flat names such as place8092,
# although their driver and loads all lie in one module. Sign-off's rtl check
# then leaves registers unpaired and undecided across the design, so each such
# chain of buffers takes the scope that its driver and loads share.
set block [ord::get_db_block]
proc generated_buffer {inst} {
  return [expr {[string first / [$inst getName]] < 0
    && [regexp {^[a-z_]+[0-9]+$} [$inst getName]]
    && [regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]}]
}
proc common_scope {first second} {
  set scope {}
  foreach a [split $first /] b [split $second /] {
    if {$a ne $b || $a eq ""} {
      break
    }
    lappend scope $a
  }
  return [join $scope /]
}

set done {}
set renamed 0
foreach inst [$block getInsts] {
  if {[dict exists $done [$inst getName]] || ![generated_buffer $inst]} {
    continue
  }

  # Collect the chain and the scopes of what it connects
  set chain [list $inst]
  set scopes {}
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set buffer [lindex $chain $index]
    dict set done [$buffer getName] 1
    foreach pin [$buffer getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend scopes ""
      }
      foreach term [$net getITerms] {
        set other [$term getInst]
        if {[generated_buffer $other]} {
          if {![dict exists $done [$other getName]] && [lsearch -exact $chain $other] < 0} {
            lappend chain $other
          }
        } else {
          set name [$other getName]
          set slash [string last / $name]
          lappend scopes [expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}]
        }
      }
    }
  }

  # Rename the chain into the shared scope
  set scope [lindex $scopes 0]
  foreach other [lrange $scopes 1 end] {
    set scope [common_scope $scope $other]
  }
  if {$scope eq ""} {
    continue
  }
  foreach buffer $chain {
    set name $scope/[$buffer getName]
    if {[$block findInst $name] eq "NULL"} {
      $buffer rename $name
      incr renamed
    }
  }
}
puts "buffer_scope: $renamed top-level buffers named into their module's scope"
