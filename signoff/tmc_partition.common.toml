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

[[allow]]
what = "unread_input"
names = [
  "fill_data[511]", "fill_data[510]", "fill_data[509]", "fill_data[508]", "fill_data[507]",
  "fill_data[506]", "fill_data[505]", "fill_data[504]", "fill_data[503]", "fill_data[502]",
  "fill_data[501]", "fill_data[500]", "fill_data[499]", "fill_data[498]", "fill_data[497]",
  "fill_data[496]", "fill_data[495]", "fill_data[494]", "fill_data[493]", "fill_data[492]",
  "fill_data[491]", "fill_data[490]", "fill_data[489]", "fill_data[487]", "fill_data[486]",
  "side_data[123]", "side_data[122]", "side_data[121]", "side_data[120]", "side_data[119]",
  "side_data[118]", "side_data[117]", "side_data[115]", "side_data[114]", "side_data[113]",
  "side_data[111]", "side_data[110]", "side_data[109]", "side_data[108]", "side_data[107]",
  "side_data[106]", "side_data[105]", "side_data[104]", "side_data[103]", "side_data[102]",
  "side_data[101]",
]
reason = "reserved fill and side bits, and the tag's and header's partition fields, which the spine has already decoded"

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "each chain ends in a lockup latch, so the shift path across the partition edge gets half a cycle of hold margin"
