include = ["signoff/dsp_segment.limits.toml", "signoff/dsp_segment.sources.toml"]
design = "build/bench/dsp_segment.json"
patience = 4

[files]
synth = "build/dsp_segment/results/asap7/dsp_segment/base/1_2_yosys.v"
odb = "build/dsp_segment/results/asap7/dsp_segment/base/6_final.odb"
gds = "build/dsp_segment/results/asap7/dsp_segment/base/6_final.gds"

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
lef = "build/dsp_tile/views/dsp_tile.lef"
gds = "build/dsp_tile/views/dsp_tile.gds"
lib = { slow = "build/dsp_tile/views/dsp_tile_ss.lib", typical = "build/dsp_tile/views/dsp_tile_tt.lib", fast = "build/dsp_tile/views/dsp_tile_ff.lib" }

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

# PLANTED MISTAKES
# Each patch plants a likely mistake of the feeder's count during a start or
# of the register front end's arming around a fabric reset in a copy of the
# RTL, and the bench must fail on it.
[[fault]]
patch = "changes/release_1_5/faults/feeder_count_when_running.patch"
fails = "bench"

[[fault]]
patch = "changes/release_1_5/faults/frontend_arm_effect_edge.patch"
fails = "bench"

[[fault]]
patch = "changes/release_1_5/faults/frontend_arm_last_edge.patch"
fails = "bench"

[[fault]]
patch = "changes/release_1_5/faults/frontend_keep_arming.patch"
fails = "bench"
