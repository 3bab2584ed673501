# North-west trunk from clk_root_1, and clk_trunk_68 from clk_trunk_86
whatif_move_input clk_trunk_87 A clk_root_1_net
whatif_move_input clk_trunk_68 A clk_trunk_86_net
foreach net {clk_root_1_net clk_trunk_90_net clk_trunk_86_net clk_trunk_84_net} {
  whatif_renew $net
}
