# Functional power workload: the bench's sustained full-rate run
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeregfile_32x46 = 1.5
