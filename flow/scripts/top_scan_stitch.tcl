# Top scan stitching and scan output gates

source [file join [file dirname [info script]] scan_stitch.tcl]

# Gate every scan output with scan_en
# Outside shift the chains' last flip-flops hold functional values, so each scan_out is held low there and
# carries no path in the functional and capture modes. Global placement places the gates.
set enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE_CELL)]
if {$enable eq "NULL" || $gate_master eq "NULL"} {
  utl::error FLW 931 "no scan_en net or no $::env(SCAN_OUT_GATE_CELL) for the scan output gates"
}
set gate_count 0
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set chain_end [$port getNet]
  if {$chain_end eq "NULL"} {
    utl::error FLW 932 "scan_out\[$index\] ends no chain"
  }
  $port disconnect

  # Keep the port's name on the port's own net
  # A lane's chain end arrives on a net named after the port, and a netlist that kept that name on the
  # gate's input would join it to the port again.
  if {[$chain_end getName] eq [$port getName]} {
    $chain_end rename "scan_chain_end_$index"
  }
  if {[$block findNet [$port getName]] ne "NULL"} {
    utl::error FLW 934 "a net named [$port getName] is still in the way of the gated port"
  }
  set gated [odb::dbNet_create $block [$port getName]]
  $port connect $gated
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $gated

  # Seed the gate at its chain end
  # Pin placement runs before global placement, and with the gates still unplaced it put all 814 scan_out
  # pins within 150 um of the middle of the south edge. The north row's chains then crossed both lane rows
  # through the middle channel, which global routing could not fit.
  foreach iterm [$chain_end getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        $gate setLocation [expr {round($x)}] [expr {round($y)}]
        $gate setPlacementStatus PLACED
      }
    }
  }
  if {[$gate getPlacementStatus] ne "PLACED"} {
    utl::error FLW 935 "no placed driver at the end of the chain of scan_out\[$index\]"
  }
  incr gate_count
}
utl::info FLW 933 "gated $gate_count scan outputs with scan_en"
