# ============================================================================
# clock_balance.tcl : delay the early gated branches of a built clock tree
# ============================================================================
#
# The tree builder balances its groups only coarsely: the flops behind one
# gate or one leaf buffer land within a few picoseconds of each other, but
# the groups lie anywhere in a band of about 70 to 100 ps. These procs
# measure every group at the slow corner and put buffers in front of each
# group that starts too early (at its gate's clock pin, its leaf buffer, or
# its flops), until no group starts more than the goal below the latest
# sink. Each macro's own branch buffer is a group of its own, delayed alike.
# Nothing is ever made faster, so the latest arrival is not moved.

# Rising late arrival of the clock at a pin, in ps from the clock edge;
# empty when no clock reaches the pin
proc clock_balance_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock prop\)} [$path tag]]} {
      continue
    }
    set arrival [expr {1e12 * [$path arrival]}]
    if {$found eq "" || $arrival > $found} {
      set found $arrival
    }
  }
  $paths finish
  return $found
}

# The pin in front of which a sink's group is delayed: the clock pin of the
# gate above it, through buffers and inverters, or the input of a macro's
# own branch buffer. A flop on the ungated tree is delayed with the others
# of its leaf: in front of the leaf buffer where that drives flops alone,
# else by a buffer in front of the leaf net's flops ("net:" and the net).
proc clock_balance_handle {iterm is_macro} {
  set net [$iterm getNet]
  set leaf_net $net
  set leaf_driver NULL
  set first 1
  while {$net ne "NULL"} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return "[$inst getName]/CLK"
    }
    set input NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    if {$input eq "NULL"} {
      break
    }
    if {$first} {
      if {$is_macro} {
        return "[$inst getName]/[[$input getMTerm] getName]"
      }
      set leaf_driver $input
    }
    set first 0
    set net [$input getNet]
  }
  if {$is_macro || $leaf_driver eq "NULL"} {
    return free
  }
  foreach pin [$leaf_net getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "CLK"} {
      return "net:[$leaf_net getName]"
    }
    if {[$pin isInputSignal] && ![string match *DF* [[[$pin getInst] getMaster] getName]]} {
      return "net:[$leaf_net getName]"
    }
  }
  return "[[$leaf_driver getInst] getName]/[[$leaf_driver getMTerm] getName]"
}

# Groups of sink clock pins (flops and macros) by the pin that delays them
proc clock_balance_groups {block macro_clock_pins} {
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set sink 0
      if {[$master isBlock]} {
        set sink [expr {$pin in $macro_clock_pins}]
      } elseif {$pin eq "CLK" && ([string match SDF* $name] || [string match DFF* $name])} {
        set sink 1
      }
      if {$sink && [$iterm getNet] ne "NULL"} {
        dict lappend groups [clock_balance_handle $iterm [$master isBlock]] "[$inst getName]/$pin"
      }
    }
  }
  return $groups
}

# Earliest and latest arrival of each group, and the latest of all. The
# parasitics are estimated from placement (estimate 1) or from the global
# routes (grt), or left as the caller has extracted them (0)
proc clock_balance_measure {groups {estimate 1}} {
  switch -- $estimate {
    1       { estimate_parasitics -placement }
    grt     { estimate_parasitics -global_routing }
    0       {}
    default { fail "clock balance: unknown estimate '$estimate'" }
  }
  sta::worst_slack_cmd max
  set spans {}
  set top ""
  dict for {gate pins} $groups {
    set low ""
    set high ""
    foreach pin $pins {
      set arrival [clock_balance_arrival $pin]
      if {$arrival eq ""} {
        fail "no propagated clock reaches $pin"
      }
      if {$low eq "" || $arrival < $low} {
        set low $arrival
      }
      if {$high eq "" || $arrival > $high} {
        set high $arrival
      }
    }
    dict set spans $gate [list $low $high]
    if {$top eq "" || $high > $top} {
      set top $high
    }
  }
  return [list $spans $top]
}

# Delay each early group with buffers in front of its gate's clock pin, a
# chain of them where one is not enough. Each round measures again and
# learns the delay that one buffer adds.
proc clock_balance {block macro_clock_pins goal_ps cell max_rounds {estimate 1}} {
  set groups [clock_balance_groups $block $macro_clock_pins]
  set gates [llength [lsearch -all -inline -not -exact [dict keys $groups] free]]
  if {$gates == 0} {
    fail "clock balance: no gated or macro group found"
  }
  lassign [clock_balance_measure $groups $estimate] spans top
  set step 20.0
  set added 0
  set index 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set floor [expr {$top - $goal_ps}]
    set moved {}
    dict for {gate span} $spans {
      lassign $span low high
      if {$gate eq "free" || $low >= $floor - 2.0} {
        continue
      }
      # as many buffers as the shortfall takes, without pushing the group's
      # latest pin past the latest sink
      set count [expr {int(($floor - $low) / $step + 0.5)}]
      set room  [expr {int(($top - $high) / $step)}]
      set count [expr {min(max($count, 1), max($room, 0))}]
      if {$count == 0} {
        continue
      }
      if {[string match net:* $gate]} {
        # the leaf net's flops, behind a buffer of their own
        set loads [dict get $groups $gate]
        set first_pin [lindex $loads 0]
      } else {
        set loads [list $gate]
        set first_pin $gate
      }
      # sta::find_pin reads the database's escaped names, get_pins does not
      set handle [lmap load $loads {sta::find_pin $load}]
      if {"NULL" in $handle || "" in $handle} {
        fail "clock balance: a pin of $gate is not found"
      }
      set slash [string last / $first_pin]
      set owner [$block findInst [string range $first_pin 0 [expr {$slash - 1}]]]
      set owner_pin [string range $first_pin [expr {$slash + 1}] end]
      lassign [$owner getLocation] x y
      set dbu [[$block getTech] getDbUnitsPerMicron]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $cell -load_pins $handle \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clkbal_$index -net_name clkbal_net_$index
        [[$owner findITerm $owner_pin] getNet] setSigType CLOCK
        incr index
        incr added
      }
      dict set moved $gate [list $low $count]
    }
    if {[dict size $moved] == 0} {
      break
    }
    lassign [clock_balance_measure $groups $estimate] spans new_top
    # the delay of one buffer, from the groups moved in this round
    set shift 0.0
    set buffers 0
    dict for {gate before} $moved {
      lassign $before low count
      set shift [expr {$shift + [lindex [dict get $spans $gate] 0] - $low}]
      incr buffers $count
    }
    if {$buffers > 0 && $shift > 0} {
      set step [expr {$shift / $buffers}]
    }
    # a buffer that moves its group by less than this has missed it
    if {$step < 10.0} {
      fail [format "clock balance: round %d moved its groups by %.1f ps a buffer" $round $step]
    }
    puts [format "clock balance: round %d moved %d gates, %.1f ps a buffer, latest sink %.1f ps" \
      $round [dict size $moved] $step $new_top]
    set top [expr {max($top, $new_top)}]
  }
  set low ""
  dict for {gate span} $spans {
    if {$low eq "" || [lindex $span 0] < $low} {
      set low [lindex $span 0]
    }
  }
  puts [format "clock balance: %d buffers ahead of %d gates and macro branches, sinks %.1f to %.1f ps" $added $gates $low $top]
}
