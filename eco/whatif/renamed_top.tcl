# The four top trunk nets estimated, topology unchanged
foreach net {clk_root_1_net clk_trunk_90_net clk_trunk_86_net clk_trunk_84_net} {
  whatif_renew $net
}
