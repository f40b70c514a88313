include = ["signoff/shuffle_top.limits.toml", "flow/shuffle_top/power_sources.toml"]
design = "designs/shuffle_top.json"
patience = 4

[files]
synth = "build/shuffle_top/synth.v"
def = "build/shuffle_top/final.def"
gds = "build/shuffle_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shuffle_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shuffle_top/shift.sdc"]

# shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan ports are driven and sampled by the tester at the shift clock
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "host_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# inputs that the interface leaves unread: flit headers delimit messages, and
# registers are word addressed
[[allow]]
what = "unread_input"
names = ["host_in_tlast", "apb_paddr[0]", "apb_paddr[1]", "host_in_tkeep[0]", "host_in_tkeep[1]", "host_in_tkeep[2]", "host_in_tkeep[3]", "host_in_tkeep[4]", "host_in_tkeep[5]", "host_in_tkeep[6]", "host_in_tkeep[7]", "host_in_tkeep[8]", "host_in_tkeep[9]", "host_in_tkeep[10]", "host_in_tkeep[11]", "host_in_tkeep[12]", "host_in_tkeep[13]", "host_in_tkeep[14]", "host_in_tkeep[15]", "host_in_tkeep[16]", "host_in_tkeep[17]", "host_in_tkeep[18]", "host_in_tkeep[19]", "host_in_tkeep[20]", "host_in_tkeep[21]", "host_in_tkeep[22]", "host_in_tkeep[23]", "host_in_tkeep[24]", "host_in_tkeep[25]", "host_in_tkeep[26]", "host_in_tkeep[27]", "host_in_tkeep[28]", "host_in_tkeep[29]", "host_in_tkeep[30]", "host_in_tkeep[31]", "host_in_tkeep[33]", "host_in_tkeep[34]", "host_in_tkeep[35]", "host_in_tkeep[36]", "host_in_tkeep[37]", "host_in_tkeep[38]", "host_in_tkeep[39]", "host_in_tkeep[40]", "host_in_tkeep[41]", "host_in_tkeep[42]", "host_in_tkeep[43]", "host_in_tkeep[44]", "host_in_tkeep[45]", "host_in_tkeep[46]", "host_in_tkeep[47]", "host_in_tkeep[48]", "host_in_tkeep[49]", "host_in_tkeep[50]", "host_in_tkeep[51]", "host_in_tkeep[52]", "host_in_tkeep[53]", "host_in_tkeep[54]", "host_in_tkeep[55]", "host_in_tkeep[56]", "host_in_tkeep[57]", "host_in_tkeep[58]", "host_in_tkeep[59]", "host_in_tkeep[60]", "host_in_tkeep[61]", "host_in_tkeep[62]", "host_in_tkeep[63]"]
reason = "host_in_tlast and every host_in_tkeep bit but 32 are not read, because the flit headers give destinations and message ends; bits 1:0 of the byte address are not read because registers are word aligned"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.sync_stage", "u_host_reset.sync_stage"]
reason = "the core reset enters through its synchronizers, asserted at once and released on clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset.sync_stage"]
reason = "the APB reset enters through its synchronizer, asserted at once and released on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_apb_slave.u_core_reset_sync.first_stage"]
reason = "the APB side learns that the core is in reset from rst_n through a two-flop synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_apb_bridge.acknowledge"]
reason = "request and acknowledge of the four-phase bridge between pclk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_word", "u_apb_slave.request_write", "u_apb_slave.request_wdata"]
reason = "address, direction and data of an access are held while the request is up and copied in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_rdata", "u_apb_bridge.response_error"]
reason = "read data and error are loaded only when an access finishes and are left out of the core reset, so they are held while the acknowledge is up, and are taken in pclk only once the synchronized acknowledge is seen"

[[macro]]
name = "link_partition"
lef = "build/link_partition/views/link_partition.lef"
gds = "build/link_partition/final.gds"
lib = { slow = "build/link_partition/views/link_partition_ss.lib", fast = "build/link_partition/views/link_partition_ff.lib", typical = "build/link_partition/views/link_partition_tt.lib" }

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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis, in the partitions and the spine"

# activity for power: the hop-paired schedule at steady state
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
