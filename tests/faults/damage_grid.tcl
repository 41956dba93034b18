source [file dirname [file normalize [info script]]]/../../flow/common/kit.tcl
set results $env(RESULTS_DIR)

read_kit ss
read_db $results/grid.odb
set block [ord::get_db_block]

switch $env(FAULT) {
  macro_turned {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        puts "turned [$inst getName] to R0"
        break
      }
    }
  }
  supply_cut {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm VDD]
        $pin disconnect
        $pin connect [odb::dbNet_create $block cut_supply]
        puts "cut [$inst getName]/VDD"
        break
      }
    }
  }
  default {
    error "no fault $env(FAULT)"
  }
}

write_db $results/grid.odb
