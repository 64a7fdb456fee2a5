# Cluster analysis stopped by pdnsim
s/^status .*/status           analyze_power_grid on VDD (feed0): PSM-0069/
