# PHY CLOCKS
# The builder balances every sink of a tree, and a PHY's clock pin, which faces the gap inside the
# notch, was reached last and drew the whole functional tree out to 1.5 ns. A PHY's registers
# meet only its own tile's bond registers, so each PHY clock multiplexer is taken off the tree
# before it is built, and hung afterwards on the net that drives its tile's clock pin, which is
# then built again with both loads. The tile's view gives its insertion delay, so the PHY is
# clocked with the tile's registers.

# The multiplexer input of PHY t that a clock net drives, as {tile iterm}
proc phy_clock_inputs {net_name} {
  set block [ord::get_db_block]
  set inputs {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[regexp {^u_phy_clk_mux(\d)\.u_ao22$} [[$iterm getInst] getName] -> tile]} {
      lappend inputs $tile $iterm
    }
  }
  return $inputs
}

proc detach_phy_clocks {net_name} {
  set detached {}
  foreach {tile iterm} [phy_clock_inputs $net_name] {
    lappend detached $tile [[$iterm getMTerm] getName]
    $iterm disconnect
  }
  if {[llength $detached] == 0} {
    error "no PHY clock multiplexer on $net_name"
  }
  return $detached
}

# Hangs each detached input on the net of its tile's pin, and returns those nets
proc attach_phy_clocks {detached tile_pin} {
  set block [ord::get_db_block]
  set nets {}
  foreach {tile pin} $detached {
    set net [[[$block findInst u_tile$tile] findITerm $tile_pin] getNet]
    [[$block findInst u_phy_clk_mux$tile.u_ao22] findITerm $pin] connect $net
    lappend nets [$net getName]
  }
  return [lsort -unique $nets]
}
