source [file dirname [file normalize [info script]]]/layout.tcl
set check_name CHAINS

set def [need_env CHAIN_DEF]
set table [need_env CHAIN_TABLE]
set abstracts {}
if {[info exists env(CHAIN_ABSTRACTS)]} {
  set abstracts $env(CHAIN_ABSTRACTS)
}
read_layout $def $abstracts
set block [ord::get_db_block]

# chains of a hardened block, from the table its own run wrote
set block_chains {}
if {[info exists env(CHAIN_BLOCK_TABLE)]} {
  set handle [open [need_file $env(CHAIN_BLOCK_TABLE)]]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line chain flops inversions
    dict set block_chains $chain [list $flops $inversions]
  }
  close $handle
}

# The next chain pins reached from a net through buffers and inverters,
# each with the number of inversions on the way.
proc next_hops {net} {
  set hops {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inversions
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend hops [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]]} {
        if {$pin eq "SI"} {
          lappend hops [list flop $inst $inversions]
        }
      } elseif {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend hops [list block $inst $pin $inversions]
        }
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
        set step [expr {$kind in {INV CKINV}}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $hops
}

proc trace {chain} {
  global block block_chains
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL"} {
    return [list error "no port scan_in\[$chain\]"]
  }
  set net [$start getNet]
  set own 0
  set flops 0
  set inversions 0
  set blocks {}
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      return [list error "open after $flops flops"]
    }
    set hops [next_hops $net]
    if {[llength $hops] != 1} {
      return [list error "[llength $hops] next pins after $flops flops, on net [$net getName]"]
    }
    set hop [lindex $hops 0]
    incr inversions [lindex $hop end]
    switch [lindex $hop 0] {
      port {
        if {[lindex $hop 1] ne "scan_out\[$chain\]"} {
          return [list error "ends on [lindex $hop 1]"]
        }
        return [list ok $own $flops $inversions $blocks]
      }
      flop {
        set inst [lindex $hop 1]
        if {[dict exists $seen $inst]} {
          return [list error "loops back to [$inst getName]"]
        }
        dict set seen $inst 1
        incr own
        incr flops
        # the scan flop has only an inverted output
        incr inversions
        set net [[$inst findITerm QN] getNet]
      }
      block {
        lassign $hop kind inst pin
        if {$pin ne "scan_in\[$chain\]" || ![dict exists $block_chains $chain]} {
          return [list error "enters [$inst getName]/$pin, and no chain $chain is known there"]
        }
        lassign [dict get $block_chains $chain] inner inner_inversions
        incr flops $inner
        incr inversions $inner_inversions
        lappend blocks [$inst getName]
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      }
    }
  }
}

set failures 0
set own_total 0
set lines {}
say [format "%-6s %7s %7s %7s  %s" chain own flops parity through]
for {set chain 0} {$chain < 9} {incr chain} {
  set result [trace $chain]
  if {[lindex $result 0] ne "ok"} {
    say "chain $chain: [lindex $result 1]"
    incr failures
    continue
  }
  lassign $result status own flops inversions blocks
  set parity [expr {$inversions % 2}]
  say [format "%-6d %7d %7d %7d  %s" $chain $own $flops $parity $blocks]
  incr own_total $own
  lappend lines "$chain $flops $parity"
}

# every scan flop of this level on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
say "scan flops $scan_flops, on chains $own_total"
if {$scan_flops != $own_total} {
  incr failures
}

# the simulation reads lengths and parities only from a complete trace
file delete $table
if {!$failures} {
  set handle [open $table w]
  puts $handle [join $lines \n]
  close $handle
}
verdict $failures
