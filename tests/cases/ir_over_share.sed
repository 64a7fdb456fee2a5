# Cluster VDD drop of 2.14%, over its 2.0% share while the sum stays under 3%
s/^VDD_drop_mv .*/VDD_drop_mv      13.50/
