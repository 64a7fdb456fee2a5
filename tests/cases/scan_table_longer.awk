# Chain table whose first chain is one flop longer than traced
NR == 1 { $2 += 1 }
{ print }
