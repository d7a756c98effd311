set results $::env(FAULT_RESULTS)
set block_file $results/3_place.odb
set sdc_file $::env(FAULT_SDC)

proc append_sdc { file line } {
  set channel [open $file a]
  puts $channel $line
  close $channel
}

read_db $block_file
set block [ord::get_db_block]

switch $::env(FAULT) {
  unmatched_object {
    append_sdc $sdc_file {set_false_path -to [get_ports vd_verdict]}
  }
  unconstrained_endpoint {
    append_sdc $sdc_file {delete_clock [get_clocks rp_clk]}
  }
  macro_overlap {
    set moved [$block findInst u_limit1.u_macro]
    set fixed [$block findInst u_limit0.u_macro]
    $moved setPlacementStatus PLACED
    $moved setLocation [[$fixed getBBox] xMin] [[$fixed getBBox] yMin]
    $moved setPlacementStatus FIRM
  }
  open_supply {
    foreach inst [$block getInsts] {
      if { [string match SDFH* [[$inst getMaster] getName]] } {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_db $block_file
