# Release 1.1: datapath error interrupts, as netlist edits on release 1.0
#
# Sourced before metal fill (PRE_DENSITY_FILL_TCL) in the error_irq variant,
# whose 5_route.odb is a copy of release 1.0's final database, extracted
# beforehand at the kit's corner rules (flow/extract_corners.tcl).
#
# A resynthesis of the patched RTL maps the register port afresh, with new gate
# names and structure, so it cannot be compared into a small patch. The change
# is written here instead as explicit edits: each new cell is created by name
# and joined to release 1.0 nets found by query. Release 1.0 loses no cell.
# Every release 1.0 cell stays where it is, the new cells go into open rows
# beside their logic, and only the nets whose pins changed are routed again.
#
# The new flops take the names that synthesis of the patched RTL gives them, so
# that the equivalence and register checks pair them:
#   u_smp_regs/error_any, u_core_regs/error_any        far error summaries
#   u_reg_port/u_{smp,core}_error_sync/{stage1,q}      their synchronizers
#   u_reg_port/far_error_last[1:0]                     delayed copies
#   u_reg_port/irq_enable[3:2], irq_status[3:2]        new register bits
#
# Each step prints what it changed; a step that fails stops the stage.

# The flow sources this script inside a procedure, so the names that the
# procedures below share are global.
global block db lib new_cells new_nets places_before
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FLOW_DIR)/eco_common.tcl
set lib sky130_fd_sc_hd__

# Start: fillers and metal fill off
# The new cells are timed only for hold on their own paths, before routing, so
# no extraction is read. Metal fill is put back by the fill stage after this
# script.
source $::env(FLOW_DIR)/global_route.tcl
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "eco: [llength $fills] metal fill shapes removed"
set before [net_pins $block]
set cells_before [cell_masters $block]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
# Each net's wiring, to find the release 1.0 nets that the router disturbs
proc wire_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] "[$wire length] [$wire count]"
    }
  }
  return $signatures
}
set wires_before [wire_signatures $block]
global_route -start_incremental

# Queries on release 1.0
proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: release 1.0 has no cell $name"
  }
  return $inst
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}
# The net that the logic sees behind an input port's hold delays and buffer
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp "^${::lib}(buf|dlygate4sd\\d)_\\d+\$" [[$inst getMaster] getName]]} {
      break
    }
    set net [pin_net $inst X]
  }
  if {$net eq [$bterm getNet]} {
    error "eco: port $name drives no input buffer"
  }
  return $net
}

# Edits
set new_cells {}
set new_nets {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  lappend ::new_nets $net
  return $net
}
# Create a cell and join its pins; an output pin given a name gets a new net
proc new_cell {master name pins} {
  set cell_master [$::db findMaster $::lib$master]
  if {$cell_master eq "NULL"} {
    error "eco: no cell $::lib$master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists already"
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    if {[string is list $net] && [llength $net] == 2 && [lindex $net 0] eq "new"} {
      # A net named as its cell would clash with it in the written netlist
      set net_name [lindex $net 1]
      if {$net_name eq $name} {
        append net_name _out
      }
      set net [new_net $net_name]
    }
    $iterm connect $net
  }
  lappend ::new_cells $inst
  return $inst
}
proc out {inst} {
  foreach pin {X Y Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no output net"
}
# Move a release 1.0 pin to another net
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  puts "eco: [$inst getName]/$pin now on [$net getName]"
}

# Check that a flop's clock net is fed through buffers alone from its domain's
# clock mux
# A leaf behind a unit clock gate would hold a stale error summary while the
# unit idles, and one ahead of an OCC would get no scan_clk in shift.
proc check_clock_leaf {net root} {
  set leaf $net
  set path {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path [$inst getName]
    if {[$inst getName] eq $root} {
      puts "eco: [$leaf getName] reaches $root through [expr {[llength $path] - 1}] buffers"
      return
    }
    if {![regexp "^${::lib}(clkbuf|buf|clkdlybuf4s\\d+)_\\d+\$" $master]} {
      error "eco: clock net [$net getName] reaches [$inst getName] ($master) before $root"
    }
    set net [pin_net $inst A]
  }
}

# Insert new scan flops into a chain after a release 1.0 flop
# The flop's scan successor takes its scan data from the last new flop.
proc insert_in_chain {previous flops} {
  set q_net [pin_net $previous Q]
  set links {}
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend links $iterm
    }
  }
  if {[llength $links] != 1} {
    error "eco: [$previous getName] feeds [llength $links] scan data pins directly, not one"
  }
  set link [lindex $links 0]
  set successor [$link getInst]
  set net $q_net
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [pin_net $flop Q]
  }
  move_pin $successor SCD $net
  puts "eco: [llength $flops] flops between [$previous getName] and [$successor getName] on their chain"
}

# Far domains: the error summary
# The new flop loads the OR of the next value of the three error bits, from the
# clock, reset and scan enable nets of the error flop beside it.
proc error_summary {unit root} {
  set flops [lmap bit {0 1 2} { cell "$unit/error\\\[$bit\\\]\$_DFF_PN0_" }]
  set next [lmap flop $flops { pin_net $flop D }]
  set neighbor [lindex $flops 2]
  set clock [pin_net $neighbor CLK]
  check_clock_leaf $clock $root
  set any_next [out [new_cell or3_1 $unit/error_any_or [list A [lindex $next 0] B [lindex $next 1] C [lindex $next 2] X [list new $unit/error_any_next]]]]
  set flop [new_cell sdfrtp_1 "$unit/error_any\$_DFF_PN0_" [list D $any_next CLK $clock \
    RESET_B [pin_net $neighbor RESET_B] SCE [pin_net $neighbor SCE] Q [list new $unit/error_any]]]
  return $flop
}
set smp_any [error_summary u_smp_regs u_occ_smp/u_mux/u_cell]
set core_any [error_summary u_core_regs u_occ_core/u_mux/u_cell]

# Register port: inputs
set port u_reg_port
set status_1 [cell "$port/irq_status\\\[1\\\]\$_DFF_PN0_"]
# Each new reg-domain flop takes the clock leaf of the release 1.0 flop that it
# sits beside, so that no one leaf takes all the new load.
proc reg_leaf {name} {
  set net [pin_net [cell $name] CLK]
  check_clock_leaf $net u_reg_clk_mux/u_cell
  return $net
}
set reg_reset [pin_net $status_1 RESET_B]
set reg_scan_enable [pin_net $status_1 SCE]
foreach bit {0 1 2 3 4 5 6 7} {
  set a$bit [port_net "reg_addr\[$bit\]"]
}
set request [port_net reg_req]
set write_enable [port_net reg_we]
set wdata2 [port_net "reg_wdata\[2\]"]
set wdata3 [port_net "reg_wdata\[3\]"]
set pending [pin_net [cell "$port/pending\$_DFF_PN0_"] Q]
set acknowledge [pin_net [cell "$port/reg_ack\$_DFF_PN0_"] Q]
set irq_flop [cell "$port/reg_irq\$_DFF_PN0_"]
set irq_next_1v0 [pin_net $irq_flop D]
set rdata_flops [dict create]
set rdata_next_1v0 [dict create]
foreach bit {0 2 3 4 5} {
  dict set rdata_flops $bit [cell "$port/reg_rdata\\\[$bit\\\]\$_DFF_PN0_"]
  dict set rdata_next_1v0 $bit [pin_net [dict get $rdata_flops $bit] D]
}

# Register port: synchronizers
# Plain flops off the reg reset and off the chains, like the flag and answer
# synchronizers.
set synced {}
foreach far {smp core} any [list $smp_any $core_any] index {0 1} {
  set stage1 [new_cell dfxtp_1 "$port/u_${far}_error_sync/stage1\$_DFF_PN0_" [list D [out $any] \
    CLK [reg_leaf "$port/u_${far}_flag_sync/stage1\$_DFF_PN0_"] \
    Q [list new $port/u_${far}_error_sync/stage1]]]
  set q [new_cell dfxtp_1 "$port/u_${far}_error_sync/q\$_DFF_PN0_" [list D [out $stage1] \
    CLK [reg_leaf "$port/u_${far}_flag_sync/q\$_DFF_PN0_"] \
    Q [list new "$port/far_error_sync\\\[$index\\\]"]]]
  lappend synced [out $q]
}

# Register port: a local access to 0x00 to 0x07, decoded from the ports
# An access starts when reg_req is high, no far access is pending and reg_ack
# was low; register numbers 0x00 to 0x07 are local.
set high_zero [out [new_cell nor4_1 $port/error_irq_high [list A $a7 B $a6 C $a5 D $a4 Y [list new $port/error_irq_high]]]]
set start_low [out [new_cell and4bb_1 $port/error_irq_start [list A_N $pending B_N $acknowledge C $request D $high_zero \
  X [list new $port/error_irq_start]]]]
set hit [out [new_cell and2b_1 $port/error_irq_hit [list A_N $a3 B $start_low X [list new $port/error_irq_hit]]]]
set write [out [new_cell and2_1 $port/error_irq_write [list A $hit B $write_enable X [list new $port/error_irq_write]]]]
set read [out [new_cell and2b_1 $port/error_irq_read [list A_N $write_enable B $hit X [list new $port/error_irq_read]]]]
set write_enable_reg [out [new_cell and4b_1 $port/error_irq_write3 [list A_N $a2 B $a1 C $a0 D $write X [list new $port/error_irq_write3]]]]
set write_status_reg [out [new_cell and4bb_1 $port/error_irq_write4 [list A_N $a1 B_N $a0 C $a2 D $write X [list new $port/error_irq_write4]]]]
# The ID decode is a nor4b_4: as a nor4b_1 its four-high pull-up stack drove
# the 17.5 fF of its route to the read data gate with a 1.391 ns slew at ss,
# over the 0.75 ns limit (first sign-off of the change).
# Its address pins take reg_addr[0], [1] and [2] on A, B and C. The function does
# not depend on that order, but sign-off's rtl check does: with reg_addr[2] on A
# and reg_addr[0] on C it left 1,003 registers of the frame timer and derotator
# unproved on a netlist that equiv proves equal to the patched synthesis, and with
# this order it proves every register (runs/error-irq.rst, section Pin order of
# the ID decode).
set read_id [out [new_cell nor4b_4 $port/error_irq_read0 [list A $a0 B $a1 C $a2 D_N $read Y [list new $port/error_irq_read0]]]]
set read_status [out [new_cell and4bb_1 $port/error_irq_read2 [list A_N $a2 B_N $a0 C $a1 D $read X [list new $port/error_irq_read2]]]]
set read_enable [out [new_cell and4b_1 $port/error_irq_read3 [list A_N $a2 B $a1 C $a0 D $read X [list new $port/error_irq_read3]]]]
set read_irq_status [out [new_cell and4bb_1 $port/error_irq_read4 [list A_N $a1 B_N $a0 C $a2 D $read X [list new $port/error_irq_read4]]]]

# Register port: IRQ_ENABLE[3:2], the delayed copies and IRQ_STATUS[3:2]
set reg_flops {}
set enable {}
set enable_next {}
set status {}
set status_next {}
foreach bit {2 3} wdata [list $wdata2 $wdata3] index {0 1} {
  set next [out [new_cell mux2_1 "$port/error_irq_enable_next$bit" [list A1 $wdata S $write_enable_reg \
    X [list new "$port/irq_enable_next\\\[$bit\\\]"]]]]
  set flop [new_cell sdfrtp_1 "$port/irq_enable\\\[$bit\\\]\$_DFF_PN0_" [list D $next \
    CLK [reg_leaf "$port/irq_enable\\\[1\\\]\$_DFF_PN0_"] RESET_B $reg_reset \
    SCE $reg_scan_enable Q [list new "$port/irq_enable\\\[$bit\\\]"]]]
  [[lindex $new_cells end-1] findITerm A0] connect [out $flop]
  lappend reg_flops $flop
  lappend enable [out $flop]
  lappend enable_next $next

  set synced_bit [lindex $synced $index]
  set last [new_cell sdfrtp_1 "$port/far_error_last\\\[$index\\\]\$_DFF_PN0_" [list D $synced_bit \
    CLK [reg_leaf "$port/[lindex {declared_last declared_seen} $index]\$_DFF_PN0_"] \
    RESET_B $reg_reset SCE $reg_scan_enable Q [list new "$port/far_error_last\\\[$index\\\]"]]]
  lappend reg_flops $last
  set rise [out [new_cell and2b_1 "$port/error_irq_rise$bit" [list A_N [out $last] B $synced_bit \
    X [list new "$port/irq_status_set\\\[$bit\\\]"]]]]
  set keep [out [new_cell nand2_1 "$port/error_irq_keep$bit" [list A $write_status_reg B $wdata \
    Y [list new "$port/error_irq_keep$bit"]]]]
  set next [new_cell a21o_1 "$port/error_irq_status_next$bit" [list A2 $keep B1 $rise \
    X [list new "$port/irq_status_next\\\[$bit\\\]"]]]
  set flop [new_cell sdfrtp_1 "$port/irq_status\\\[$bit\\\]\$_DFF_PN0_" [list D [out $next] \
    CLK [reg_leaf "$port/irq_status\\\[1\\\]\$_DFF_PN0_"] \
    RESET_B $reg_reset SCE $reg_scan_enable Q [list new "$port/irq_status\\\[$bit\\\]"]]]
  [$next findITerm A1] connect [out $flop]
  lappend reg_flops $flop
  lappend status [out $flop]
  lappend status_next [out $next]
}

# Register port: reg_irq and the read data
# Release 1.0 read 0 in each of these bits at these register numbers, and its
# local read data and a far answer never meet in one cycle, so each new term is
# ORed into release 1.0's next value of the bit.
new_cell a221o_1 $port/error_irq_irq [list A1 [lindex $status_next 0] A2 [lindex $enable_next 0] \
  B1 [lindex $status_next 1] B2 [lindex $enable_next 1] C1 $irq_next_1v0 X [list new $port/error_irq_irq]]
move_pin $irq_flop D [out [lindex $new_cells end]]
set rdata_terms [dict create \
  0 [list or2_1 [list A $read_id]] \
  2 [list a221o_1 [list A1 $read_enable A2 [lindex $enable 0] B1 $read_irq_status B2 [lindex $status 0]]] \
  3 [list a221o_1 [list A1 $read_enable A2 [lindex $enable 1] B1 $read_irq_status B2 [lindex $status 1]]] \
  4 [list a21o_1 [list A1 $read_status A2 [lindex $synced 0]]] \
  5 [list a21o_1 [list A1 $read_status A2 [lindex $synced 1]]]]
dict for {bit term} $rdata_terms {
  lassign $term master pins
  set old_pin [expr {$master eq "or2_1" ? "B" : ($master eq "a21o_1" ? "B1" : "C1")}]
  set gate [new_cell $master "$port/error_irq_rdata$bit" [list {*}$pins $old_pin [dict get $rdata_next_1v0 $bit] \
    X [list new "$port/error_irq_rdata$bit"]]]
  move_pin [dict get $rdata_flops $bit] D [out $gate]
}

# Scan: the new functional flops join a chain of their own domain
insert_in_chain [cell "u_smp_regs/error\\\[2\\\]\$_DFF_PN0_"] [list $smp_any]
insert_in_chain [cell "u_core_regs/error\\\[0\\\]\$_DFF_PN0_"] [list $core_any]
insert_in_chain $status_1 $reg_flops
puts "eco: [llength $new_cells] cells and [llength $new_nets] nets added"

# Place the new cells beside their logic
# Each goes to the mean place of the cells it shares a net with, clock, reset
# and scan enable nets aside. A new flop also counts, four times, the release 1.0
# flop that it sits beside and whose clock leaf it takes: the error register
# for a summary, the flag synchronizer for an error synchronizer, and the register bit below it for the
# register port's new bits. New cells count once they have a place, and six
# passes let them settle; the legalizer then moves only them, with every other
# cell locked.
set skip {}
foreach flop $new_cells {
  foreach pin {CLK RESET_B SCE} {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend skip [$iterm getNet]
    }
  }
}
set anchors [dict create]
foreach {new old} [list \
    "u_smp_regs/error_any\$_DFF_PN0_" "u_smp_regs/error\\\[2\\\]\$_DFF_PN0_" \
    "u_core_regs/error_any\$_DFF_PN0_" "u_core_regs/error\\\[0\\\]\$_DFF_PN0_" \
    "$port/u_smp_error_sync/stage1\$_DFF_PN0_" "$port/u_smp_flag_sync/stage1\$_DFF_PN0_" \
    "$port/u_smp_error_sync/q\$_DFF_PN0_" "$port/u_smp_flag_sync/q\$_DFF_PN0_" \
    "$port/u_core_error_sync/stage1\$_DFF_PN0_" "$port/u_core_flag_sync/stage1\$_DFF_PN0_" \
    "$port/u_core_error_sync/q\$_DFF_PN0_" "$port/u_core_flag_sync/q\$_DFF_PN0_" \
    "$port/far_error_last\\\[0\\\]\$_DFF_PN0_" "$port/declared_last\$_DFF_PN0_" \
    "$port/far_error_last\\\[1\\\]\$_DFF_PN0_" "$port/declared_seen\$_DFF_PN0_" \
    "$port/irq_enable\\\[2\\\]\$_DFF_PN0_" "$port/irq_enable\\\[1\\\]\$_DFF_PN0_" \
    "$port/irq_enable\\\[3\\\]\$_DFF_PN0_" "$port/irq_enable\\\[1\\\]\$_DFF_PN0_" \
    "$port/irq_status\\\[2\\\]\$_DFF_PN0_" "$port/irq_status\\\[1\\\]\$_DFF_PN0_" \
    "$port/irq_status\\\[3\\\]\$_DFF_PN0_" "$port/irq_status\\\[1\\\]\$_DFF_PN0_"] {
  dict set anchors [cell $new] [cell $old]
}
set placed {}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    set others {}
    if {[dict exists $anchors $inst]} {
      lappend others {*}[lrepeat 4 [dict get $anchors $inst]]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || $net in $skip} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && ($other_inst ni $new_cells || $other_inst in $placed)} {
          lappend others $other_inst
        }
      }
    }
    foreach other $others {
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
      if {$inst ni $placed} {
        lappend placed $inst
      }
    }
  }
}
if {[llength $placed] != [llength $new_cells]} {
  error "eco: [expr {[llength $new_cells] - [llength $placed]}] new cells found no place"
}
source $::env(FLOW_DIR)/padding.tcl

# Legalize the new cells, every other cell locked, and stop if any other moved
proc place_new {} {
  foreach inst $::new_cells {
    dpl::set_padding_inst $inst 1 1
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {$inst ni $::new_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::places_before $name]
        && [lrange [dict get $::places_before $name] 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      puts "eco: release 1.0 cell $name moved"
      incr moved
    }
  }
  if {$moved} {
    error "eco: $moved release 1.0 cells moved"
  }
}
place_new
source $::env(FLOW_DIR)/supplies.tcl

# Hold on the new flops' data and scan data pins, before routing
# A pin with less than 0.10 ns of hold slack at either corner gets a delay cell
# ahead of it, three rounds at most. Paths between clocks have no hold check.
proc worst_hold {pin} {
  set worst ""
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0]
    if {$path ne ""} {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
set new_flops [lmap inst $new_cells { expr {[regexp {__s?df} [[$inst getMaster] getName]] ? $inst : [continue]} }]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set delayed {}
  foreach flop $new_flops {
    foreach pin {D SCD} {
      if {[$flop findITerm $pin] eq "NULL"} {
        continue
      }
      # The timer reads a new cell's escaped brackets as written, so they are
      # matched by wildcards here, one pin exactly.
      set sta_pin [get_pins -quiet [string map {"\\\[" ? "\\\]" ?} [$flop getName]]/$pin]
      if {[llength $sta_pin] != 1} {
        error "eco: [$flop getName]/$pin is not known to the timer"
      }
      set slack [worst_hold $sta_pin]
      if {$slack eq ""} {
        puts "eco: [$flop getName]/$pin has no hold check"
        continue
      }
      puts [format "eco: hold at %s/%s: %.3f ns" [$flop getName] $pin $slack]
      if {$slack < 0.10} {
        set net [pin_net $flop $pin]
        set delay [new_cell dlygate4sd3_1 "[$flop getName]_hold${round}_$pin" [list A $net \
          X [list new "[$flop getName]_hold${round}_$pin"]]]
        move_pin $flop $pin [out $delay]
        $delay setLocation {*}[$flop getLocation]
        $delay setPlacementStatus PLACED
        lappend delayed $delay
      }
    }
  }
  if {![llength $delayed]} {
    break
  }
  puts "eco: [llength $delayed] delay cells added for hold"
  place_new
  source $::env(FLOW_DIR)/supplies.tcl
}
foreach inst $new_cells {
  puts "eco: placed [$inst getName] ([[$inst getMaster] getName]) at [lmap c [$inst getLocation] {expr {$c / 1000.0}}]"
}

# Route the changed nets
# The nets whose pins changed are written first, new nets apart from release
# 1.0 nets, so that the size goal's count can be traced net by net.
set changed_pins [net_pins $block]
set file [open $::env(REPORTS_DIR)/error_irq_rerouted.txt w]
puts $file "# Nets routed again by the change, written by eco/error_irq/eco.tcl: new or release 1.0, name"
dict for {name pins} $changed_pins {
  if {![dict exists $before $name]} {
    puts $file "new $name"
  } elseif {[dict get $before $name] ne $pins} {
    puts $file "release_1.0 $name"
  }
}
close $file
set rerouted [unroute_changed $block $before]
route_changed $rerouted $::env(RESULTS_DIR)/eco_placed.odb $::env(REPORTS_DIR)/error_irq

# List the release 1.0 nets whose wiring changed without being routed again
set after [net_pins $block]
set wires_after [wire_signatures $block]
set disturbed {}
dict for {name signature} $wires_before {
  if {[dict exists $after $name] && [dict get $before $name] eq [dict get $after $name]
      && (![dict exists $wires_after $name] || [dict get $wires_after $name] ne $signature)} {
    lappend disturbed $name
  }
}
set file [open $::env(REPORTS_DIR)/error_irq_disturbed.txt w]
puts $file "# Release 1.0 nets whose pins did not change but whose wiring did, written by eco/error_irq/eco.tcl"
foreach name $disturbed {
  puts $file $name
}
close $file
puts "eco: [llength $disturbed] release 1.0 nets with unchanged pins were routed differently by the router"

# Write the chain report and check the chains and synchronizers
source $::env(PROJECT_DIR)/eco/error_irq/chains.tcl

# Put filler cells back
# The new cells' padding, which kept them off their neighbours' edges while
# they were legalized, is taken off first, since fillers may abut them.
foreach inst $new_cells {
  dpl::set_padding_inst $inst 0 0
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
source $::env(FLOW_DIR)/supplies.tcl
puts "eco: [llength $new_cells] cells added, none removed; $rerouted nets routed again"
