include = ["signoff/dsp_segment.limits.toml", "signoff/dsp_segment.sources.toml"]
name = "dsp_segment-$variant"
design = "build/bench/dsp_segment.json"
patience = 4

# The variant and the start are those of make segment-eco (ECO_NAME, and the
# results folder of ECO_START). A change made from a release commit takes the
# tile views of that commit's clone.
[vars]
variant = "eco"
start = "build/dsp_segment/results/asap7/dsp_segment/base"
tile_views = "build/dsp_tile/views"

[files]
synth = "$start/1_2_yosys.v"
odb = "build/dsp_segment/results/asap7/dsp_segment/$variant/6_final.odb"
gds = "build/dsp_segment/results/asap7/dsp_segment/$variant/6_final.gds"

# METAL-ONLY CHANGE
# The stage routes signal nets on M2 to M7 and lands its V1 vias on the cells'
# M1 pins, whose enclosures change M1 too. The layers above are held.
[frozen]
start = "$start/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "row_driver"
lef = "views/row_driver.lef"
lib = { slow = "views/row_driver_ss.lib", typical = "views/row_driver_tt.lib", fast = "views/row_driver_ff.lib" }
model = ["models/row_driver.sv"]

[[macro]]
name = "dsp_tile"
lef = "$tile_views/dsp_tile.lef"
gds = "$tile_views/dsp_tile.gds"
lib = { slow = "$tile_views/dsp_tile_ss.lib", typical = "$tile_views/dsp_tile_tt.lib", fast = "$tile_views/dsp_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["flow/dsp_segment/dsp_segment_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dsp_segment/dsp_segment_shift.sdc"]

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode passes both reset pins past their synchronizers to the logic, so the tester drives reset in step with its clocks; the shift SDC bounds each pin to the 5 ns port budget"

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["reg_rdata[7]", "reg_rdata[15]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register of the map holds these bits and the identity value has 0 there, so they always read 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[7]", "reg_wdata[15]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register of the map has these bits, so writes to them are ignored"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_frontend.request_seq", "u_register_file.served", "u_fabric_reset_sync.stage_2"]
reason = "register port handshake: the request sequence bit, its echo and the fabric domain's reset state each enter a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config[*].own", "u_write_port.u_hold_sync[*].data_out"]
reason = "feeder interlock: each SRAM half's ownership level goes to the write port, and the write port's hold comes back to the tile's configuration, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_frontend.request_addr", "u_register_frontend.request_write", "u_register_frontend.request_wdata"]
reason = "register port request fields, held by the four-phase handshake from before the sequence bit changes until the acknowledge, and captured when the synchronized sequence bit shows a new request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.served_rdata"]
reason = "read data, held from before the echo bit changes until the next request, and captured when the synchronized echo shows the access served"

[[timing.analog_port]]
name = ["drv_*"]
reason = "only the row driver meets these pins; they pass straight through the segment"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the segment's flops become scan flops at the floorplan; after global placement each main chain runs through the tiles as the RTL links them and then through the segment's own flops to scan_out"
