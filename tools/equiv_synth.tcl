# The partition's synthesis once more, with its inner stages written for the
# proof. Stages do not change the netlist, which is compared with the flow's.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(EQUIV_STAGES)
}
source [file dirname [file normalize [info script]]]/synth.tcl
