# Slice netlist whose cfg_bias port no longer matches the cluster's instances
s/\bcfg_bias\b/cfg_bias_renamed/g
