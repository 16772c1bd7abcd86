include = "signoff/smlc.limits.toml"
design = "design.json"
patience = 3

# The layout is the frozen layout in $frozen with the fix of the refusal after a link-response carried in as a
# functional ECO (eco/fix.mk). synth is the frozen synthesis netlist with the same patch (flow/eco_patch.py), which
# make keeps only once the equivalence checker has proved it equal to the fixed RTL.
[vars]
build = "build/smlc_fix"
frozen = "build/smlc"
stage = "final"

[files]
synth = "$build/reference.v"
def = "$build/$stage.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
lef = "$frozen/views/fakeregfile_128x64.lef"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
lef = "$frozen/views/fakeregfile_64x64.lef"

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

# What the fix keeps of the frozen layout, as for the second revision (signoff/smlc_eco.toml): ports, pins and their
# order, outline, every frozen cell in its place, the clock tree, and the supply mesh on M8 and M9. The fix adds no
# register, so no new sink joins the tree.
[frozen]
start = "$frozen/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V7", "M9", "V8"]
except = ["_072018_", "_072407_", "_072408_", "_072423_", "_072514_", "_073871_", "_086234_", "_086238_", "_086239_", "_086244_", "_086245_", "_086246_", "_086247_", "_086248_", "_086249_", "_086250_", "_086251_", "_086252_", "_086253_", "_086254_", "_086255_", "_086256_", "_086257_", "_086258_", "_086259_", "_086260_", "_086261_", "_086416_", "_086419_", "_086420_", "_086424_", "_086460_", "_086528_", "_086578_", "_086581_", "_086582_", "_086583_", "_086585_", "_087809_", "_087810_", "_087811_", "_087812_", "_087813_", "_087814_", "_087815_", "_087816_", "_087817_", "_087818_", "_087819_", "_087820_", "_087821_", "_087822_", "_087823_", "_087824_", "_087825_", "_087826_", "_087827_", "_087828_", "_087829_", "_087830_", "_087831_", "_087832_", "_087833_", "_087834_", "_087835_", "_087836_", "_087837_", "_087838_", "_087839_", "_087840_", "_087841_", "_087842_", "_087843_", "_087844_", "_087845_", "_097090_", "_106618_", "_109264_", "_109265_", "_109607_", "remap5175"]
reason = "gates of the frozen link controller and transmitter logic that the fix leaves without loads and removes; they are the removed lines of build/smlc_fix/reports/eco_counts.txt, and must be renewed from it whenever the frozen layout or the fix changes"
