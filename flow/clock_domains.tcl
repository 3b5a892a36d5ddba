# CLOCK DOMAINS
# A register belongs to the root of its clock net. Clock gates and buffers are passed through,
# except the dividing gates, which start mc_clk and meta_clk.
set domain_roots [dict create \
  u_clk_rst.u_core_mux.u_mux core_clk \
  u_clk_rst.u_ring_mux.u_mux ring_clk \
  u_clk_rst.u_mc_gate.u_icg mc_clk \
  u_clk_rst.u_meta_gate.u_icg meta_clk]

proc clock_domain {iterm} {
  global domain_roots
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[dict exists $domain_roots [$inst getName]]} {
      return [dict get $domain_roots [$inst getName]]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock domain for [[$iterm getInst] getName]"
}
