# Scan helpers

proc is_buffer_or_inverter {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The source of a net, looking back through buffers and inverters: an input port's name, an instance or ""
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_buffer_or_inverter $driver]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A load that only carries a scan chain: a scan input, a scan output buffer, or a buffer or inverter that
# leads to nothing else
proc scan_load {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$inst getName]]} { return 1 }
  if {![is_buffer_or_inverter $inst]} { return 0 }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} { return 0 }
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![scan_load $load]} { return 0 }
  }
  return 1
}

# The single flop that a flop's output feeds on its D pin, through at most three buffers or inverters
# (the inverter of a QN flop and hold buffers), or "". Scan links are left out, so a flop keeps its
# follower once the chains are stitched.
proc follower {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set hop 0} {$hop < 4} {incr hop} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && ![scan_load $iterm] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [$inst findITerm SI] ne "NULL"} { return $inst }
    if {![is_buffer_or_inverter $inst]} { return "" }
    set net [[$inst getFirstOutput] getNet]
  }
  return ""
}

# A synchronizer's first stage: a flop whose data comes, through at most buffers and inverters, from a
# flop on another clock
proc first_stage {flop} {
  set source [net_source [[$flop findITerm D] getNet]]
  if {$source eq "" || [catch {$source findITerm CLK} clock] || $clock eq "NULL"} { return 0 }
  expr {[clock_root $source] ne [clock_root $flop]}
}

# A chain's flops in the units that a reorder keeps together: each synchronizer's first stage with the
# second stage that follows it, and every other flop alone
proc chain_units {flops} {
  set units {}
  set previous ""
  foreach flop $flops {
    if {$previous ne "" && [first_stage $previous] && [follower $previous] eq $flop} {
      lset units end [list $previous $flop]
      set previous ""
      continue
    }
    lappend units [list $flop]
    set previous $flop
  }
  return $units
}

# The clock port behind a register, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer_or_inverter $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The scan flop of the same size and threshold voltage, or NULL
proc scan_twin {master} {
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.+)$} [$master getName] -> size vt]} { return NULL }
  [ord::get_db] findMaster SDFH${size}_ASAP7_75t_$vt
}

# Flops that get a scan twin, as a dict of instance to twin master. Reset synchronizers stay out:
# the flops fed from a reset port, and every stage behind them.
proc scan_flops {block} {
  set twins {}
  set reset_flops {}
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} continue
    dict set twins $inst $twin
    if {[net_source [[$inst findITerm D] getNet]] in $::env(SCAN_RESET_PORTS)} {
      dict set reset_flops $inst 1
    }
  }

  set grown 1
  while {$grown} {
    set grown 0
    dict for {inst twin} $twins {
      if {[dict exists $reset_flops $inst]} continue
      if {[dict exists $reset_flops [net_source [[$inst findITerm D] getNet]]]} {
        dict set reset_flops $inst 1
        set grown 1
      }
    }
  }

  dict for {inst flag} $reset_flops {
    dict unset twins $inst
  }
  return $twins
}
