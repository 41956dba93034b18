source [file dirname [file normalize [info script]]]/../flow/common/kit.tcl

set extra_lefs {}
if {[info exists env(NETLIST_LEFS)]} {
  set extra_lefs $env(NETLIST_LEFS)
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $extra_lefs] {
  read_lef $lef
}
read_def $env(NETLIST_DEF)
set block [ord::get_db_block]
set target $env(NETLIST_OUT)

# Output ports are taken off with their nets and the buffers that drive
# nothing else. The netlist still lists a port removed in this session, so
# the result is written as DEF and read again in a second run.
if {[info exists env(NETLIST_DROP_PORTS)]} {
  set dropped 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact [lmap pattern $env(NETLIST_DROP_PORTS) { string match $pattern $name }] 1] < 0} {
      continue
    }
    if {[$bterm getIoType] ne "OUTPUT"} {
      error "port $name is not an output"
    }
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [llength $outputs] == 1} {
          odb::dbInst_destroy $inst
        } else {
          $iterm disconnect
        }
      }
      odb::dbNet_destroy $net
    }
    if {[$block findBTerm $name] ne "NULL"} {
      odb::dbBTerm_destroy $bterm
    }
    incr dropped
  }
  puts "took off $dropped output ports"
  write_def $target
  exit
}

# cells without signal pins, such as taps, have no place in a netlist
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {SIGNAL CLOCK} ? $mterm : [continue]} }]
  if {[llength $signals] == 0 && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
puts "left out: $physical"
write_verilog -remove_cells $physical $target
