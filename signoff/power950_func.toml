# Functional power workload of the 950 MHz grade: the bench's sustained full-rate run at 1.052 ns, as the grade's
# design description names that bench run
# Each SRAM's estimate of the 850 MHz part (1.5 mW at 1.176 ns) scaled with the access rate: 1.5 x 1176 / 1052
[power]
mode = "func"
workload = "test=workload,period_ns=1.052"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeregfile_32x46 = 1.68
