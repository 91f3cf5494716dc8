# CLOCK GATE CLUSTERS
# A clock gate drives its registers directly. Where they are more than
# CLOCK_GATE_CLUSTER_SIZE or spread wider than CLOCK_GATE_CLUSTER_DIAMETER,
# the gate is cloned once a cluster, and each copy is placed at the middle
# of its registers. A buffer behind a gate would clock the gate ahead of
# its registers, and the enable would lose that time.

proc sink_clusters { sinks count } {
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set sink [lindex $sinks [expr {$index * [llength $sinks] / $count}]]
    lappend centres [lrange $sink 1 2]
  }
  for {set round 0} {$round < 12} {incr round} {
    set groups [lrepeat $count {}]
    foreach sink $sinks {
      lassign $sink iterm x y
      set best 0
      set best_distance ""
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if { $best_distance == "" || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $sink]]
    }
    set centres {}
    foreach group $groups {
      if { ![llength $group] } {
        lappend centres {0 0}
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  return [lmap group $groups centre $centres {
    if { ![llength $group] } { continue }
    list $centre $group
  }]
}

proc cluster_diameter { group } {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# The gates are cloned once, before the setup repair of the placement
# (flow/scripts/repair.tcl), so that the repair sees each copy's enable
# wire. Cloned after the tree was built, in run 15, the enables of the
# widely spread gates were left 250 to 400 ps short behind chains of small
# long-wire buffers. The clock tree stage sources this file again, and then
# only lists the gated nets, which the tree builder must skip.
set block [ord::get_db_block]
if { [odb::dbBoolProperty_find $block clock_gates_clustered] != "NULL" } {
  set gated_nets {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] != "NULL" } {
      lappend gated_nets [string map {\\ {}} [[[$inst findITerm GCLK] getNet] getName]]
    }
  }
  puts "clock gates clustered before: gated nets: [llength $gated_nets]"
  return
}
set size $::env(CLOCK_GATE_CLUSTER_SIZE)
set diameter [ord::microns_to_dbu $::env(CLOCK_GATE_CLUSTER_DIAMETER)]
set strong [[ord::get_db] findMaster $::env(CLOCK_GATE_STRONG)]
set gates [lmap inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } { continue }
  set inst
}]
set clones 0
set gated_nets {}
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if { $net == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set sinks [lsort -integer -index 1 $sinks]
  # The clusters must keep to both bounds: k-means balances distance, not
  # count, and in run 16 it gave one copy 28 registers (84 ps of slew at
  # its clock pins, runs/top_16_routed).
  set count [expr {([llength $sinks] + $size - 1) / $size}]
  while { 1 } {
    set clusters [sink_clusters $sinks $count]
    set widest [tcl::mathfunc::max {*}[lmap cluster $clusters {cluster_diameter [lindex $cluster 1]}]]
    set largest [tcl::mathfunc::max {*}[lmap cluster $clusters {llength [lindex $cluster 1]}]]
    if { ($widest <= $diameter && $largest <= $size) || $count >= [llength $sinks] } {
      break
    }
    incr count
  }

  # The gate keeps the first cluster, and each other one gets a copy with
  # the same clock, enable and test enable.
  set inputs [lmap pin {CLK ENA SE} {[$gate findITerm $pin] getNet}]
  set master [$gate getMaster]
  set index 0
  foreach cluster $clusters {
    lassign $cluster centre group
    if { $index == 0 } {
      set copy $gate
      set copy_net $net
    } else {
      set copy [odb::dbInst_create $block $master [$gate getName]_copy$index]
      set copy_net [odb::dbNet_create $block [$net getName]_copy$index]
      $copy_net setSigType CLOCK
      foreach pin {CLK ENA SE} input $inputs {
        [$copy findITerm $pin] connect $input
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr clones
    }
    if { [llength $group] > $::env(CLOCK_GATE_WEAK_SINKS) } {
      $copy swapMaster $strong
    }
    $copy setLocation [lindex $centre 0] [lindex $centre 1]
    $copy setPlacementStatus PLACED
    # The tree builder looks the names up in the timer, which takes them
    # without the database's escapes. With them, run 15's tree skipped
    # none of the 455 gated nets whose names hold brackets (STA-0361).
    lappend gated_nets [string map {\\ {}} [$copy_net getName]]
    incr index
  }
}
puts "clock gates: [llength $gates], copies added: $clones, gated nets: [llength $gated_nets]"
odb::dbBoolProperty_create $block clock_gates_clustered 1
