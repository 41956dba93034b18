set_thread_count 4
source [file dirname [file normalize [info script]]]/../flow/common/kit.tcl

# standard cells alone, as the memories are read as their models
foreach lib [lsearch -all -inline -not [kit_liberty ss] *fake*] {
  read_liberty $lib
}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the 256x64 model's array becomes 16,384 register bits
set_memory_limit 16384

set rtl_options {}
if {[info exists env(EQUIV_BLACKBOX)]} {
  foreach module $env(EQUIV_BLACKBOX) {
    lappend rtl_options -blackbox $module
  }
}
read_rtl -top $env(EQUIV_TOP) {*}$rtl_options {*}$env(EQUIV_RTL)

# The equivalence tool takes word-level cells only in its reference, so the
# other side of an RTL proof is the design in generic gates, cut off before
# any mapping to cells.
synthesize -dump blast=$env(EQUIV_GATES) -stop_after blast
