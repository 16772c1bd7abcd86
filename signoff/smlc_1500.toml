# The base revision's speed grade at 1.5 GHz: the same RTL and constraints laid out again, with link_clk at the
# grade's period. The modes, macros, crossings, allowances and inserted ports repeat those of signoff/smlc.toml.
# design.json at the grade's period, written by make (flow/grade_design.py), so that the bench and the power workload
# run link_clk at 0.6667 ns
include = "signoff/smlc_1500.limits.toml"
design = "build/smlc_1500/design.json"
patience = 3

[vars]
build = "build/smlc_1500"
stage = "final"

[files]
synth = "$build/synth.v"
def = "$build/$stage.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { LINK_PERIOD_PS = "666.7" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { LINK_PERIOD_PS = "666.7" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
lef = "$build/views/fakeregfile_128x64.lef"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
lef = "$build/views/fakeregfile_64x64.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the flow after placement"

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
