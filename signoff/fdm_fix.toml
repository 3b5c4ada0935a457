include = ["signoff/fdm.limits.toml", "signoff/fdm.bumps.toml"]
# make fix-source writes the patched copy under the build folder. For a copy
# in another build folder, run with -D fix_source=FOLDER.
design = "$fix_source/design.json"
# The flat block of 13 SRAMs and about 40,000 cells takes several times the
# default tool time-outs.
patience = 4

[vars]
fix_source = "build/fix/source"

# The metal-only change keeps the base's cells and places. Equivalence
# compares its layout with the synthesized patched RTL.
[files]
synth = "build/fix/synth.v"
odb = "build/fix/base/final.odb"
gds = "build/fix/base/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fdm.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fdm.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# TARGETS
# The base's goals hold, since its tree and cells are untouched. Only the
# patch's nets may be routed again: the spares' new nets, the nets that gain
# or lose a spare's pin, and the tie nets of the groups that gave spares.
[[goal]]
figure = "clock_latency_ns"
max = 0.330

[[goal]]
figure = "clock_skew_ns"
max = 0.040

[[goal]]
figure = "clock_power_mw"
max = 5.8

[[goal]]
figure = "power_mw"
max = 120.2

[[goal]]
figure = "nets_rerouted"
max = 29

# FROZEN
# V7 and V8 join M7 to M8 and M8 to M9, which carry only the supply.
[frozen]
start = "build/fdm/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

# POWER
[power]
workload = "test=workload"

# MACROS
# The kit's fakeregfile_64x64 model has the wrong ports, so ours stands in.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the sixteen chains are inserted and stitched by the flow after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are word aligned, so AXI address bits 1 and 0 are ignored"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the port answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

# CROSSINGS FROM RX_CLK TO CORE_CLK
[[crossing]]
scheme = "synchroniser"
from = ["gen_lane*.u_lane_write.write_pointer_gray"]
reason = "Gray-coded lane-buffer write pointers that move one step at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_link_control.rx_pointers_valid", "u_rx_link_control.rx_quiet", "u_rx_link_control.rx_locked"]
reason = "rx link state levels"

[[crossing]]
scheme = "qualified"
from = ["u_rx_link_control.link_width", "u_rx_link_control.link_68b"]
reason = "link width and format are held on the rx side and sampled only while the synchronized rx_locked is high"

# CROSSINGS FROM CORE_CLK TO RX_CLK
[[crossing]]
scheme = "synchroniser"
from = ["u_core_link_control.core_run"]
reason = "core run level that starts, parks and resumes the lane writes"

# CROSSINGS BETWEEN AXI_CLK AND CORE_CLK
[[crossing]]
scheme = "synchroniser"
from = ["u_axi_front_end.axi_request"]
reason = "four-phase access request level"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi_core_bridge.core_ack", "u_axi_core_bridge.core_alive"]
reason = "four-phase acknowledge level and the core-side alive level"

[[crossing]]
scheme = "qualified"
from = ["u_axi_front_end.request_write", "u_axi_front_end.request_address", "u_axi_front_end.request_wdata", "u_axi_front_end.request_strobe"]
reason = "access held from before the request rises until the next access, captured on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from = ["u_axi_core_bridge.ack_rdata", "u_axi_core_bridge.ack_response"]
reason = "response held from before the acknowledge rises until the next access, captured on the synchronized rising acknowledge"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each asynchronous reset pin enters only its own domain's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["gen_lane*.u_lane_write.write_pointer[6]"]
reason = "bit 6 of each lane's Gray write pointer: the top bit of a Gray code equals the top bit of the binary count, so synthesis keeps one register for both, which the netlists name after the binary pointer's bit 6; bits 5 to 0 of the binary pointer are the lane buffer's write address and do not cross"
