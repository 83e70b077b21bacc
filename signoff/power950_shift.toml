# Scan shift power workload of the 950 MHz grade: as the 850 MHz part's, since shift runs at the same tester rate
# (random chain data, half of the flops toggle on each shift)
[power]
mode = "shift"
workload = "test=shift_power,seed=9,period_ns=1.052"
macro_mw.fakeregfile_32x46 = 0.2
