# ============================================================================
# post_cts.tcl   top clock balance, then port budgets and repair
# ============================================================================

set hook_dir [file dirname [info script]]

# Lane nets run from the port buffers straight into the quads, under which
# there are no rows. Repair leaves them alone, since hold buffers on them
# could not be legalized, and the quad meets the PHY's hold at its own pins.
# The quads' core-side rx_ pins are ordinary nets and get repaired.
set lane_nets 0
foreach quad {0 1 2 3} {
  foreach iterm [[[ord::get_db_block] findInst u_quad_$quad] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(rx_data_|rx_clk_|rx_rst_n_|tx_data_|tx_clk$|tx_rst_n$)} [[$iterm getMTerm] getName]]} {
      continue
    }
    $net setDoNotTouch 1
    incr lane_nets

    # the net on the far side of the port buffer too
    foreach other [$net getITerms] {
      set buffer [$other getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      foreach pin {A Y} {
        set port_net [[$buffer findITerm $pin] getNet]
        if {$port_net ne "NULL" && $port_net ne $net} {
          $port_net setDoNotTouch 1
          incr lane_nets
        }
      }
    }
  }
}
utl::info FLW 128 "post_cts: $lane_nets lane nets left as they are"

source [file join $hook_dir clock_balance.tcl]
source [file join $hook_dir .. common post_cts.tcl]
