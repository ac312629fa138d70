# Tie the first scan data input of the netlist low, which cuts one chain.
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
