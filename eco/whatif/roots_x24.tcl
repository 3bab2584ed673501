whatif_size clk_root_0 BUFx24_ASAP7_75t_SL
whatif_size clk_root_1 BUFx24_ASAP7_75t_SL
