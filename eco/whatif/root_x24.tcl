whatif_size clk_root_1 BUFx24_ASAP7_75t_SL
