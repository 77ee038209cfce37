include = ["signoff/rre_eco.limits.toml", "signoff/rre_power_sources.toml"]
design = "design.json"
patience = 4

# The ECO changes no function, so the synthesized netlist of rre stays the reference.
[files]
synth = "build/flow/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# GENERATED FILES
# The ECO keeps every pin, so the level's pin order, written by query from the ECO database, must equal the
# committed one of rre. The changed-instance list is written by the ECO stage.
[[rebuilt]]
committed = "doc/rre_pins.csv"
built = "build/handoff/rre_eco/rre_pins.csv"

[[rebuilt]]
committed = "eco/changed_instances.tsv"
built = "build/eco/changed_instances.tsv"

# UPDATED KIT
# make kit-update builds these from the installed kit. Only the technology LEF differs, by its wire RC.
[platform]
lef = ["build/kit/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# FROZEN
# Against the routed rre database. The banned cells are swapped in place for cells of their footprint,
# and the repair only resizes, swaps like pins and adds buffers, so logic and the clock tree stay too.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rre_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# The kit's model of the register file has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cpl_tlast", "reg_addr[0]", "reg_addr[1]"]
reason = "beats are counted by tag, so cpl_tlast is accepted and not used; registers are 32-bit words, so the byte offset is not decoded"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
to = ["u_reg_port.u_sync_core_reset.meta_reg", "u_reg_port.u_sync_port_reset.meta_reg"]
modes = ["func"]
reason = "the register port samples each reset pin through a two-flop rre_sync on reg_clk to find each assertion"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through rre_reset_sync in each domain that they reach"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_toggle_reg", "u_regs.response_toggle_reg"]
reason = "register request and response toggles, each through a two-flop rre_sync of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.we_q_reg", "u_reg_port.addr_q[*]_reg", "u_reg_port.wdata_q[*]_reg"]
reason = "request fields held in reg_clk flops until reg_ack, taken into clk when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_read_data[*]_reg"]
reason = "read data held in clk flops while the response toggle crosses, taken into reg_rdata on the synchronized toggle"

# SCAN PORTS IN FUNCTIONAL MODE
# scan_en is held low in func, so scan_in reaches no register there, while scan_out carries its chain's last
# flop. Each port has the budget of the functional ports on its clock: chain 0 on reg_clk (the first entry,
# which binds ahead of the second), chains 1 to 15 on clk.
[[timing.port]]
name = ["scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

# POWER
# Release 1.1 recovers clock and hold power on the frozen outline and the same workload (137.3 in eco-4).
[[goal]]
figure = "power_mw"
max = 131.0
