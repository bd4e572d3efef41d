# lirone_pri modes, macros and crossings, shared by both releases

# The implementation flow of releases 1.0 to 1.2 reads each mode's SDC alone, so that make
# rebuilds their layouts unchanged. Sign-off, the hand-off and the own checks add the
# register-file check derate.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/regfile_checks.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/regfile_checks.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

# scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the 16 scan chains are swapped in and stitched by the floorplan and placement scripts; the RTL ties scan_out low"

[power]
workload = "test=workload"

# AHB-Lite inputs that a word-only register slave has no use for
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "only word accesses are served, so the byte address is not decoded; NONSEQ and SEQ are served alike; bursts are served as single transfers and the protection attributes grant no different access"

# resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta_q", "u_reset_sync.sync_n"]
modes = ["func"]
reason = "asynchronous compute reset, asserted at its two-flop synchronizer and released on clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hreset_sync.meta_q", "u_hreset_sync.sync_n"]
modes = ["func"]
reason = "asynchronous fabric reset, asserted at its two-flop synchronizer and released on hclk"

[[crossing]]
scheme = "reset"
from = ["rst"]
modes = ["func"]
reason = "the internal compute reset tells the AHB slave on hclk that accesses needing clk must answer ERROR; it enters hclk through its own reset synchronizer"

# request/acknowledge handshake between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ack_q", "u_ahb.request_q"]
reason = "four-phase request and acknowledge flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_write_q", "u_ahb.hold_address_q", "u_ahb.hold_wdata_q"]
to = ["u_ahb.command_write_q", "u_ahb.command_address_q", "u_ahb.command_wdata_q"]
reason = "address, direction and write data are held stable on hclk while the request is high, and clk takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.read_hold_q"]
to = ["u_ahb.ahb_hrdata"]
reason = "read data is held stable on clk while the acknowledge is high, and hclk takes it only after the synchronized acknowledge"

