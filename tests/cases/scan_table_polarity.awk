# Chain table whose first chain has one inversion more than traced
NR == 1 { $3 += 1 }
{ print }
