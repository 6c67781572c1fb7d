# Sign-off settings that the base and the ECO revisions share

design = "design.json"
patience = 3

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pab_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pab_shift.sdc"]

# Macros and their simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones and are stitched by location after placement"

# Structure
[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "APB4 protection attributes are accepted and ignored, as the interface specifies"

# Power from the sustained workload, after the pilot set is loaded
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Crossings between pclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.apb_req", "u_regs.apb_ack", "u_apb_bridge.apb_in_reset", "u_regs.core_in_reset"]
reason = "the request, the acknowledge and each side's reset state are levels held until the other side answers, each through a three-stage pab_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.apb_addr", "u_apb_bridge.apb_wdata", "u_apb_bridge.apb_strb", "u_apb_bridge.apb_write"]
reason = "held in pclk registers while the request is high; the core takes them only after its synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.apb_rdata", "u_regs.apb_err"]
reason = "held in core registers while the acknowledge is high; the bridge takes them only after its synchronizer shows the acknowledge"

# Reset ports
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "each reset port enters only the first stage of its own domain's reset synchronizer"
