# The second revision: the starvation guard carried into the base revision's routed database.
# A configuration includes only locked limits here, so the modes, macros, crossings, allowances and inserted
# ports below repeat those of signoff/smlc.toml and must follow it.
include = "signoff/smlc.limits.toml"
design = "build/smlc_eco/design.json"
patience = 3

# the base revision's build folder; a copy of it serves as well (-D base=FOLDER)
[vars]
base = "build/smlc"

# synth is the base revision's synthesis netlist with the guard's patch applied (flow/eco_patch.py), so that every
# gate outside the guard's cone is the base's own; make builds it only once the equivalence checker has proved it
# equal to the patched RTL (make eco-equiv-synth). The flat resynthesis of the patched RTL (build/smlc_eco/synth.v)
# serves only to find the patch.
[files]
synth = "build/smlc_eco/reference.v"
def = "build/smlc_eco/final.def"
gds = "build/smlc_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
lef = "$base/views/fakeregfile_128x64.lef"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
lef = "$base/views/fakeregfile_64x64.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the flow after placement, and the revision's new flops are stitched into them"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register field is 16 bits wide or narrower"

[[allow]]
what = "unread_input"
names = ["axi_awqos[0]", "axi_awqos[1]", "axi_arqos[0]", "axi_arqos[1]"]
reason = "the priority class is AxQOS[3:2]; the low bits select nothing"

[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "the W beats of a burst are counted from AWLEN, so WLAST carries nothing new; the simulation assertion in axi_if checks it"

[power]
workload = "test=workload"

# reset synchronizers: the raw reset clears both stages, and release follows two edges of the domain's clock
[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset_sync.stage", "u_link_reset_sync.released"]
modes = ["func"]
reason = "link_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage", "u_apb_reset_sync.released"]
modes = ["func"]
reason = "apb_clk reset synchronizer"

# each side of the configuration handshake watches the other side's reset
[[crossing]]
scheme = "synchroniser"
from = ["link_rst_n", "u_link_reset_sync.released", "apb_rst_n", "u_apb_reset_sync.released"]
to = ["u_cdc_config.u_sync_apb.stage", "u_cdc_config.u_sync_link.stage"]
reason = "the other domain's reset state, into a two-flop synchronizer, so that crossings are ignored while that side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.history", "u_cdc_config.link_wanted", "u_cdc_config.request_toggle", "u_cdc_status.history", "u_cdc_status.launch_toggle"]
reason = "toggle handshakes: request and acknowledge toggles, and the link's request for a configuration, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.word"]
reason = "configuration word, held by the apb_clk side from its request toggle until the acknowledge returns, and captured on the synchronized toggle edge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.word"]
reason = "status word, held by the link_clk side from its toggle until the acknowledge returns, and captured on the synchronized toggle edge"

# no ASAP7 scan flop has an asynchronous reset, so only the synchronizer's second stage is cleared at once and
# every other flop of the domain takes a synchronous reset from it; this entry covers that assertion path
[[crossing]]
scheme = "other"
from = ["link_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "reset assertion through the synchronizer's asynchronous clear: each flop it reaches is being reset while the reset is held, and release is synchronous"

# What the requirements freeze, against the base revision's hand-off layout. The ports, their pins and order and the
# outline are held whole; placement holds every base cell, the macros among them, in place; the clock tree holds its
# buffers, gates and places, and its sinks but the new flops; M8, M9 and the vias V7 and V8 carry only the supply
# mesh, so holding them holds the grid's upper layers.
# Not held here: the grid on M1 to M7, which shares those layers with the signal wires (the grid and macros checks
# judge it, and the placement kind keeps every tap and macro); the base's logic, which the revision changes on
# purpose (equiv and rtl prove the new netlist); the scan restitch, which no kind reaches (the project's own
# scan-shift check, make eco-scan-shift, shifts every chain end to end on the final netlist).
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V7", "M9", "V8"]
except = ["u_sched.top_run*", "_087561_", "_087564_", "_087569_", "_087570_", "_096443_", "_096446_", "_096823_", "_099390_", "_099394_", "_099395_", "_099433_", "_102765_", "_102766_", "_103192_", "_103383_", "_103863_", "_108792_", "remap5172", "remap5227", "remap5237", "remap5546", "remap5547", "remap5590", "remap5591", "remap6099", "remap6100", "remap6101"]
reason = "u_sched.top_run[0] to [4] are the guard's new count: five new scan flops, and five new sinks of the clock leaf that clocks the pick's registers. The other names are gates of the base's pick logic that the patch leaves without loads and removes; they are the removed lines of build/smlc_eco/reports/eco_counts.txt, and must be renewed from it whenever the base layout changes"

# the revision's own bound: at most 300 cells added to or moved in the base layout
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
