include = "signoff/tarazona_mc.limits.toml"
design = "designs/tarazona_mc.json"

[files]
synth = "build/tarazona_mc/1_synth.v"
def = "build/tarazona_mc/6_final.def"
gds = "build/tarazona_mc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tarazona_mc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarazona_mc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tarazona_mc/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tarazona_mc/mbist.sdc"]

[[macro]]
name = "tmc_partition"
lef = "build/tmc_partition/views/tmc_partition.lef"
gds = "build/tmc_partition/6_final.gds"
lib = { slow = "build/tmc_partition/views/tmc_partition_ss.lib", typical = "build/tmc_partition/views/tmc_partition_tt.lib", fast = "build/tmc_partition/views/tmc_partition_ff.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request"]
reason = "configuration request, a level held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_enable", "u_cdc.held_out_mode", "u_cdc.held_clear"]
reason = "held configuration word, loaded only while the handshake is idle and taken on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge"]
reason = "configuration acknowledge, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.resend"]
reason = "resend flag after a core reset, a level held until the next word arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.sticky_error"]
reason = "sticky error bits, each an independent level that only a cleared word lowers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.block_gray"]
reason = "block count in Gray code, so one bit changes for each counted START"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request"]
reason = "memory test request level written by the TAP"

[[crossing]]
scheme = "synchroniser"
from = ["u_test_ctrl.mbist_finished"]
reason = "memory test done flag, a level held until the next run starts"

[[crossing]]
scheme = "qualified"
from = ["u_test_ctrl.mbist_results"]
reason = "memory test results, stable while the synchronized done flag is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "core reset, asserted at once and released through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, and the tester drives the core reset in step with core_clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP is reset asynchronously, and with tms high at the release, as IEEE 1149.1 expects, Test-Logic-Reset holds whichever tck edge meets it"

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "a lockup latch follows the change from hclk to core_clk in the top chain"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the registers take every transfer at once with an OKAY response"

[[allow]]
what = "unread_input"
names = [
  "fill_data[511]", "fill_data[510]", "fill_data[509]", "fill_data[508]", "fill_data[507]",
  "fill_data[506]", "fill_data[505]", "fill_data[504]", "fill_data[503]", "fill_data[502]",
  "fill_data[501]", "fill_data[500]", "fill_data[499]", "fill_data[495]", "fill_data[494]",
  "fill_data[493]", "fill_data[492]", "fill_data[491]", "fill_data[490]", "fill_data[489]",
  "fill_data[487]", "fill_data[486]", "side_data[123]", "side_data[119]", "side_data[118]",
  "side_data[117]", "side_data[115]", "side_data[114]", "side_data[113]", "side_data[111]",
  "side_data[110]", "side_data[109]", "side_data[108]", "side_data[107]", "side_data[106]",
  "side_data[105]", "side_data[104]", "side_data[103]", "side_data[102]", "side_data[101]",
]
reason = "reserved bits of the fill tag and the side header"

[[allow]]
what = "unread_input"
names = ["haddr[1]", "haddr[0]", "hsize", "htrans[0]"]
reason = "every access acts on a whole 32-bit register, so the byte lanes and the size are not decoded, and NONSEQ and SEQ differ only in htrans[0]"

[power]
workload = "test=workload"
# one feed point for each bump of the 50 um array, on its M9 strap
sources.VDD = [
  ["M9", 26.080, 26.080], ["M9", 26.080, 76.080], ["M9", 26.080, 126.080], ["M9", 26.080, 176.080],
  ["M9", 26.080, 226.080], ["M9", 26.080, 276.080], ["M9", 26.080, 326.080], ["M9", 26.080, 376.080],
  ["M9", 26.080, 426.080], ["M9", 26.080, 476.080], ["M9", 26.080, 526.080], ["M9", 26.080, 576.080],
  ["M9", 26.080, 626.080], ["M9", 26.080, 676.080], ["M9", 126.080, 26.080], ["M9", 126.080, 76.080],
  ["M9", 126.080, 126.080], ["M9", 126.080, 176.080], ["M9", 126.080, 226.080], ["M9", 126.080, 276.080],
  ["M9", 126.080, 326.080], ["M9", 126.080, 376.080], ["M9", 126.080, 426.080], ["M9", 126.080, 476.080],
  ["M9", 126.080, 526.080], ["M9", 126.080, 576.080], ["M9", 126.080, 626.080], ["M9", 126.080, 676.080],
]
sources.VSS = [
  ["M9", 76.080, 26.080], ["M9", 76.080, 76.080], ["M9", 76.080, 126.080], ["M9", 76.080, 176.080],
  ["M9", 76.080, 226.080], ["M9", 76.080, 276.080], ["M9", 76.080, 326.080], ["M9", 76.080, 376.080],
  ["M9", 76.080, 426.080], ["M9", 76.080, 476.080], ["M9", 76.080, 526.080], ["M9", 76.080, 576.080],
  ["M9", 76.080, 626.080], ["M9", 76.080, 676.080], ["M9", 176.080, 26.080], ["M9", 176.080, 76.080],
  ["M9", 176.080, 126.080], ["M9", 176.080, 176.080], ["M9", 176.080, 226.080], ["M9", 176.080, 276.080],
  ["M9", 176.080, 326.080], ["M9", 176.080, 376.080], ["M9", 176.080, 426.080], ["M9", 176.080, 476.080],
  ["M9", 176.080, 526.080], ["M9", 176.080, 576.080], ["M9", 176.080, 626.080], ["M9", 176.080, 676.080],
]
