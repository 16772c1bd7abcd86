b15c0758f0346bb02716be6f174881991532d0ea75dd34f55bd650f2fbfb6537  rtl/axi_if.sv
e92667b03749059c70af677299c31e56b956c67e8f98f40662c10cdd0f8cf050  rtl/axi_skid.sv
7925b61a8f7cfb1e2e01e7ce88edec6dab9cb7e9cfb379f8fa1ec1df7d1082b1  rtl/axi_split.sv
e3b290dd4f11cbec66c3d16308f3e0f0bad9b21bb525f68ec4b7f4a5d6f0a7f7  rtl/cdc_config.sv
f350bdf2ba48bc4a6f89b6af4b5723c87f3398cd184f81340d10d474f11e3a56  rtl/cdc_status.sv
cb8d97c61675c3c90ec4209372662dbba2afbe6ba1164b18ea827ab6360aef22  rtl/clock_gate.sv
9e37059ac0b011610391eda0260a91a56ba8e979c13e18a069488495886a625d  rtl/cmdq.sv
1cfb48eb75d171b8937767c37343745fa9090cf28d14b383eece9d1e7ac0f267  rtl/cmdq_class.sv
67ce713972224f73bfa70224b4dc298415d5c574ae2b5c09e668a516167e1d92  rtl/crc16_flit.sv
03dff1f79174b282bf03b33857cf8d921cd27b9c9f845324dc7997258d44d9fd  rtl/crc5.sv
2a3633c5c3d12e2c878859f858ea57df4250e0cd4c5c52e916f671098fb82a1e  rtl/link_ctrl.sv
ff3d90664a96c3ad97e029475e483e1a6f30f1189a892c4ec0e5681d5840d197  rtl/link_events.sv
a9eaa852aba79999a8ef7c9a77c107ede6392be6bf25f1a6e1cb545cef2c1457  rtl/ot.sv
47d87f604c33a6f8fcfa0704bf53012a861978616140ab42926c434b69d33389  rtl/packer.sv
5235f79425061838ce4c00e22dd2c51c3cf1238de0f998c7493e0e2866cb7b29  rtl/pwr.sv
66104017dcff471ffec1678313f4355527622a1f0c10aefb2fdfe0cacaf6e53d  rtl/regs.sv
2c845782c551fea0ade6797ed9cc0b3cfb34746cfeac2b106005d33c5c4e895d  rtl/replay.sv
792e11ae8bf1c24e0cee72df12e699566a1e1ef99ed614929181508c4860ed31  rtl/reset_sync.sv
a10d9dc5d4d1bb28176288369563024fb377ddef9d915b1cd601c25443368d52  rtl/resp.sv
d576ba11311c1b8f9f93d0e603fe81d2bd2cc1d94f0a8ad58c29c1a99765009f  rtl/rob.sv
c401ed108d9e38db120c74a9456cf80ba3515515c663ef2091d894c8ca7c7eb4  rtl/rx.sv
19dd7e7172c459a912285d4724ca5a02eee1305d01fab93d63695d4e39e48526  rtl/sched.sv
b020694cacf169c635977d8a7af3c2233b838f5373a23c72b98ef6ebbb2a4190  rtl/smlc.sv
728d48cf6709499606d7c5f5521e29b9b30599543aeb695627de9ba0847be6ae  rtl/smlc_pkg.sv
855c6a180158ab4bbe4c7114b9abf80f32cade528a7150c8596a66fbf42f7b24  rtl/sram_2p.sv
3fd0a6f45e6d005e8f48213e680588f73b878fdd770c60feb342a425b9d5cd4a  rtl/sync_2ff.sv
991b97e888651cdf435618768d48437e98afcb24bf25f0f3c3685e7460c5faff  rtl/tx.sv
db74540f509523ba6bacaedeedce52a3bff46baf78e30e64b13d8c7c47ba9e8f  rtl/wbuf.sv
1ee9108ada46d2d59f40ee6c7d12c653fb280cd310ae9c2bcfdd5cb93f8b7ce4  rtl/wbuf_free.sv
353201ba76827f769ad18179ce4fe5229f2c05a84da4673aac7961668b2c8084  rtl/models/fakeregfile_128x64.sv
25998baa72882f64607836e62c6015a86f2e0e0737572b63aa47f2a2f9ab56f9  rtl/models/fakeregfile_64x64.sv
