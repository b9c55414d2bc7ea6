# Murmanite-TXS: macros, crossings and scan, shared by every release's sign-off

# macros: the kit's abstract and typical view, the project's own models
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by two-flop synchronizers; the ring node sees core_rst_n through its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.reg_req", "u_regs.reg_ack"]
reason = "four-phase request and acknowledge between the ring node and the register decode, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_addr", "u_ring_node.reg_wdata", "u_ring_node.reg_write"]
reason = "held stable from before the request rises until the acknowledge is seen, and read only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata", "u_regs.reg_status"]
reason = "held from before the acknowledge rises until the next request, and taken by the ring node only behind the synchronized acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains after global placement"
