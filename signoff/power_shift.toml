# Scan shift power workload: random chain data, half of the flops toggle on each shift
[power]
mode = "shift"
workload = "test=shift_power,seed=9"
macro_mw.fakeregfile_32x46 = 0.2
