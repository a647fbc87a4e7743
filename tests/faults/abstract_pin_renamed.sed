s/^  PIN cfg_enable$/  PIN cfg_enable_renamed/
s/^  END cfg_enable$/  END cfg_enable_renamed/
