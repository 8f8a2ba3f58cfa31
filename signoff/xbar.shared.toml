# Crossbar top: port budgets, the memory, scan and crossings of every release

# Budgets of the ports that the specification leaves to the implementation
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["test_phase*"]
modes = ["shift"]
output_ns = [0.0, 0.0]

# Every port is driven by a buffer and loads one
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Clock-domain crossings between hclk and clk (specification, Register interface; plan, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_regs.u_host_ready_sync.meta"]
reason = "the AHB reset is released at an hclk edge and timed against hclk; its copy into the core domain passes the two-register host-ready synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_n"]
to = ["u_regs.u_core_ready_sync.meta"]
reason = "the retimed core reset reaches the AHB side only through the two-register core-ready synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "request and acknowledge toggle once an access (a two-phase handshake), each through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.address_word", "u_regs.access_data", "u_regs.access_write"]
reason = "the access is held from the request toggle until the acknowledge returns; the core reads it only while the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.serve_data", "u_regs.serve_error"]
reason = "the core writes the read value and error once per request, before it toggles the acknowledge; the AHB side reads them only when the synchronized acknowledge equals the request"
