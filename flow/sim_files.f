// Behavioural models of the ECP5 primitives, for simulation only

sim/ecp5/BB.v
sim/ecp5/DCCA.v
sim/ecp5/DCSC.v
sim/ecp5/DELAYF.v
sim/ecp5/DP16KD.v
sim/ecp5/EHXPLLL.v
sim/ecp5/IDDRX1F.v
sim/ecp5/LUT4.v
sim/ecp5/MULT18X18D.v
sim/ecp5/ODDRX1F.v
sim/ecp5/OFS1P3JX.v
sim/ecp5/TRELLIS_IO.v
sim/ecp5/USRMCLK.v
