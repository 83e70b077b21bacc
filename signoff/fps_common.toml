# Entries shared by the base layout and its ECOs

# SRAM

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# Scan added by the layout flow

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the first global placement"

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "both resets are asynchronous at the port and enter only through their two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.cfg_req_q*", "u_regport.cfg_ack_q*", "u_regport.snapshot_req_q*", "u_regport.snapshot_ack_q*", "u_clock_ctrl.u_core_reset_sync.sync_stage2_q*"]
reason = "four-phase request and acknowledge of the configuration and snapshot handshakes, and the core reset state seen by the register port"

[[crossing]]
scheme = "qualified"
from = ["u_regport.cfg_hold_q*", "u_regport.snapshot_q*"]
reason = "held configuration copy and counter snapshot, stable from before the request rises until the acknowledge returns"

# Structure

[[allow]]
what = "unread_input"
names = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map has a field in these bits, so writes drop them"
