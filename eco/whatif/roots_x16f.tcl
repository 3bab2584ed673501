whatif_size clk_root_0 BUFx16f_ASAP7_75t_SL
whatif_size clk_root_1 BUFx16f_ASAP7_75t_SL
