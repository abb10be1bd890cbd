include = "signoff/dsp_tile.limits.toml"
name = "dsp_tile-$variant"
design = "build/bench/dsp_tile.json"
patience = 2

# The variant and the start are those of make tile-eco (ECO_NAME, and the
# results folder of ECO_START).
[vars]
variant = "eco"
start = "build/dsp_tile/results/asap7/dsp_tile/base"

[files]
synth = "$start/1_2_yosys.v"
odb = "build/dsp_tile/results/asap7/dsp_tile/$variant/6_final.odb"
gds = "build/dsp_tile/results/asap7/dsp_tile/$variant/6_final.gds"

# METAL-ONLY CHANGE
# The stage routes signal nets on M2 to M6 and lands its V1 vias on the cells'
# M1 pins, whose enclosures change M1 too. The layers above are held.
[frozen]
start = "$start/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

[[mode]]
name = "func"
sdc = ["flow/dsp_tile/dsp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dsp_tile/dsp_tile_shift.sdc"]

# PORT BUDGETS
# The tile's budgets follow from the segment's by the segment's own port
# buffer and strip wire, as derived in the tile budget note.
[[timing.port]]
name = ["casc_in_*"]
modes = ["func"]
input_ns = [0.0, 0.595]

[[timing.port]]
name = ["casc_out_*"]
modes = ["func"]
output_ns = [0.0, 0.595]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["casc_*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops at the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch at the end of each chain, transparent while clk is low, so the next tile's first flop keeps half a period of hold margin"

[[timing.offset]]
name = ["scan_lockup_*"]
reason = "the lockup latches take the clock at the tile's pin through their own buffer, ahead of the tree, so that they open early enough in the low phase to meet the scan_out budget"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset bypass or clock mux for test_mode to select; the port keeps the tile's scan interface the same as the segment's"
