include = "signoff/link_partition.limits.toml"
design = "designs/link_partition.json"

[files]
synth = "build/link_partition/synth.v"
def = "build/link_partition/final.def"
gds = "build/link_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/link_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_partition/shift.sdc"]

# the partition's own budgets: the top takes 70% of the period at the spine
# pins, and 420 ps plus about 20 ps of its own wire at the link pins. In shift
# mode the spine-side pins keep 70% of the 10 ns shift period, and the link
# pins keep 440 ps, as the shift constraints give them.
[[timing.port]]
name = "rx_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
load_ff = 5

[[timing.port]]
name = "tx_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
load_ff = 5

[[timing.port]]
name = "up"
modes = ["func", "shift"]
output_ns = [0.0, 0.440]
load_ff = 5

[[timing.port]]
name = "peer_up"
modes = ["func", "shift"]
input_ns = [0.0, 0.440]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.823]
output_ns = [0.0, 0.823]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["link_id[0]", "spine_cfg_wdata[21]", "spine_cfg_wdata[22]", "spine_cfg_wdata[23]", "spine_cfg_wdata[24]", "spine_cfg_wdata[25]", "spine_cfg_wdata[26]", "spine_cfg_wdata[27]", "spine_cfg_wdata[28]", "spine_cfg_wdata[29]", "spine_cfg_wdata[30]", "spine_cfg_wdata[31]"]
reason = "the partition serves an X or a Y link, so only the high bit of link_id is read; phase entries are 21 bits wide and the counters are read only"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/macros/fakeram7_64x21.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# activity for power: the hop-paired schedule at steady state
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
