include tools/sim.mk

CHECKS_OUT = $(BUILD)/checks

# targets of the specification
UTILIZATION_LIMIT = 54
CHANNEL_LIMIT_UM = 12
SLVT_LIMIT = 35

# scan chains are checked on the netlist of the stitching stage, the rest on the final layout
SCAN_STAGE ?= place
LAYOUT_STAGE ?= final

SCAN_MODELS = $(sort $(wildcard sim/macros/*.sv))
RESET_MODELS = $(sort $(wildcard sim/macros/*.sv sim/cells/*.sv))
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --simulator "$(SIMULATE)" --models $(SCAN_MODELS)
RESET_CHECK = $(PYTHON) scripts/reset_check.py --simulator "$(SIMULATE)"
CHECK_LAYOUT = $(PYTHON) scripts/check_layout.py
BENCH_SEEDS = $(PYTHON) scripts/bench_seeds.py --simulator "$(SIMULATE_SINGLE)"
BENCH_SEED_COUNT ?= 20
BENCH_JOBS ?= 12

PROJECT_CHECKS = check-scan check-reset check-utilization check-vt bench-seeds bench-local-path bench-eject-lane \
	prove-local-queue-held bench-queue-index bench-top-cases
PROJECT_CATCHES = $(addsuffix -catches,$(PROJECT_CHECKS))
.PHONY: $(PROJECT_CHECKS) $(PROJECT_CATCHES) check-scan-link_partition check-scan-shuffle_top

# scan shift through every chain, at the top once it is placed
check-scan: check-scan-link_partition $(if $(wildcard $(BUILD)/shuffle_top/place.odb),check-scan-shuffle_top)
	@$(if $(wildcard $(BUILD)/shuffle_top/place.odb),,echo "scan: shuffle_top is not placed yet, so only link_partition was checked")

check-scan-link_partition: $(BUILD)/link_partition/place.odb $(BUILD)/link_partition/$(SCAN_STAGE).odb
	$(SCAN_SHIFT) --top link_partition --clocks clk \
	    --netlist $(BUILD)/link_partition/$(SCAN_STAGE).v \
	    --chains $(BUILD)/link_partition/reports/scan_chains.txt \
	    --out $(CHECKS_OUT)/scan_link_partition

# the partitions' chains come first, in the order of their scan inputs. The
# partition's own run goes first, so that the two simulations never run side by side.
check-scan-shuffle_top: $(BUILD)/shuffle_top/place.odb $(BUILD)/shuffle_top/$(SCAN_STAGE).odb \
		$(BUILD)/link_partition/$(SCAN_STAGE).odb | check-scan-link_partition
	$(SCAN_SHIFT) --top shuffle_top --clocks clk pclk \
	    --netlist $(BUILD)/shuffle_top/$(SCAN_STAGE).v $(BUILD)/link_partition/$(SCAN_STAGE).v \
	    --chains $(BUILD)/link_partition/reports/scan_chains.txt:4 $(BUILD)/shuffle_top/reports/scan_chains.txt \
	    --out $(CHECKS_OUT)/scan_shuffle_top

check-scan-catches:
	$(SCAN_SHIFT) --top bad_scan --clocks clk --netlist tests/cases/bad_scan.v \
	    --chains tests/cases/bad_scan_chains.txt --out $(CHECKS_OUT)/bad_scan \
	    --expect-failures tests/cases/bad_scan.expected

# control outputs after both resets at their minimum lengths, from an unknown start
check-reset:
	$(RESET_CHECK) --sources $(shuffle_top_RTL) $(RESET_MODELS) --out $(CHECKS_OUT)/reset

check-reset-catches:
	$(RESET_CHECK) --sources $(filter-out rtl/spine/host_egress.sv,$(shuffle_top_RTL)) tests/cases/bad_reset.sv \
	    $(RESET_MODELS) --out $(CHECKS_OUT)/bad_reset --expect-failures tests/cases/bad_reset.expected

# partition utilization, and the channels between the partitions at the top
check-utilization: $(BUILD)/link_partition/$(LAYOUT_STAGE).odb $(BUILD)/shuffle_top/$(LAYOUT_STAGE).odb
	$(CHECK_LAYOUT) utilization --limit $(UTILIZATION_LIMIT) --channel-limit $(CHANNEL_LIMIT_UM) \
	    --block $(BUILD)/link_partition/$(LAYOUT_STAGE).def \
	    --top $(BUILD)/shuffle_top/$(LAYOUT_STAGE).def --partition link_partition \
	    --lef $(PARTITION_VIEWS)/link_partition.lef

check-utilization-catches:
	$(CHECK_LAYOUT) utilization --limit $(UTILIZATION_LIMIT) --channel-limit $(CHANNEL_LIMIT_UM) \
	    --block tests/cases/bad_utilization.def \
	    --top tests/cases/bad_utilization_top.def --partition bad_partition \
	    --lef tests/cases/bad_utilization.lef --expect-failures tests/cases/bad_utilization.expected

# SLVT share of the cells at each level
check-vt: $(BUILD)/link_partition/$(LAYOUT_STAGE).odb $(BUILD)/shuffle_top/$(LAYOUT_STAGE).odb
	$(CHECK_LAYOUT) vt --limit $(SLVT_LIMIT) \
	    --level $(BUILD)/link_partition/$(LAYOUT_STAGE).def $(BUILD)/shuffle_top/$(LAYOUT_STAGE).def \
	    --lef $(PARTITION_VIEWS)/link_partition.lef

check-vt-catches:
	$(CHECK_LAYOUT) vt --limit $(SLVT_LIMIT) --level tests/cases/bad_vt.def tests/cases/bad_vt_top.def \
	    --expect-failures tests/cases/bad_vt.expected

# every bench test over seeds of its own, beyond the one seed a test of the sign-off runs
BENCH_FILES = $(sort $(wildcard sim/macros/*.sv sim/cells/*.sv)) $(shuffle_top_RTL) \
	tb/shuffle_tb_pkg.sv tb/shuffle_scoreboard_pkg.sv tb/apb_master.sv tb/host_source.sv \
	tb/host_sink.sv tb/link_peer.sv tb/tb_shuffle_top.sv

bench-seeds:
	$(BENCH_SEEDS) --sources $(BENCH_FILES) --top tb_shuffle_top --runs tb/runs.txt \
	    --seeds $(BENCH_SEED_COUNT) --jobs $(BENCH_JOBS) --out $(CHECKS_OUT)/bench_seeds

bench-seeds-catches:
	$(BENCH_SEEDS) --sources tests/cases/bad_bench_tb.sv --top bad_bench_tb --runs tests/cases/bad_bench_runs.txt \
	    --first-seed 1 --seeds 4 --jobs 4 --out $(CHECKS_OUT)/bad_bench_seeds \
	    --expect-failures tests/cases/bad_bench.expected

# the local path alone, cycle-exact around the change of destination, with its own reference
LOCAL_PATH_BENCH = $(sort $(wildcard sim/macros/*.sv sim/cells/*.sv)) tb/local_path/local_path_tb_pkg.sv \
	tb/local_path/tb_local_path.sv
LOCAL_PATH_SEED_COUNT ?= 8

# the entry range test at other queue counts, each from a top of its own
LOCAL_PATH_COUNTS ?= 32 48 64 100 128
LOCAL_PATH_COUNT_BENCH = $(LOCAL_PATH_BENCH) tb/local_path/tb_local_path_counts.sv

bench-local-path:
	$(BENCH_SEEDS) --sources $(link_partition_RTL) $(LOCAL_PATH_BENCH) --top tb_local_path \
	    --runs tb/local_path/runs.txt --first-seed 1 --seeds $(LOCAL_PATH_SEED_COUNT) --jobs $(BENCH_JOBS) \
	    --out $(CHECKS_OUT)/local_path
	status=0; for count in $(LOCAL_PATH_COUNTS); do \
	    $(BENCH_SEEDS) --sources $(link_partition_RTL) $(LOCAL_PATH_COUNT_BENCH) --top tb_local_path_$$count \
	        --runs tb/local_path/runs_entry_range.txt --first-seed 1 --seeds $(LOCAL_PATH_SEED_COUNT) \
	        --jobs $(BENCH_JOBS) --out $(CHECKS_OUT)/local_path_$$count || status=1; \
	done; exit $$status

# the entry range test fails at these counts on a local path that enables an entry beyond the queue index
LOCAL_PATH_CATCH_COUNTS = 32 64 128

# the same bench on a local queue whose enqueue to an empty current queue no longer sets the read pointer,
# on a local path whose late phase start delays the lookup of the next phase, then the entry range test
# on the unmasked enable
bench-local-path-catches:
	rm -rf $(CHECKS_OUT)/bad_local_queue
	mkdir -p $(CHECKS_OUT)/bad_local_queue
	patch -s -o - rtl/partition/local_queue.sv tests/cases/bad_local_queue.patch > $(CHECKS_OUT)/bad_local_queue/local_queue.sv
	$(BENCH_SEEDS) --sources $(filter-out rtl/partition/local_queue.sv,$(link_partition_RTL)) \
	    $(CHECKS_OUT)/bad_local_queue/local_queue.sv $(LOCAL_PATH_BENCH) --top tb_local_path \
	    --runs tb/local_path/runs.txt --first-seed 1 --seeds 2 --jobs 4 --out $(CHECKS_OUT)/bad_local_path \
	    --expect-failures tests/cases/bad_local_queue.expected
	rm -rf $(CHECKS_OUT)/bad_late_start_unit
	mkdir -p $(CHECKS_OUT)/bad_late_start_unit
	patch -s -o - rtl/partition/local_path.sv tests/cases/bad_late_start.patch > $(CHECKS_OUT)/bad_late_start_unit/local_path.sv
	$(BENCH_SEEDS) --sources $(filter-out rtl/partition/local_path.sv,$(link_partition_RTL)) \
	    $(CHECKS_OUT)/bad_late_start_unit/local_path.sv $(LOCAL_PATH_BENCH) --top tb_local_path \
	    --runs tb/local_path/runs.txt --first-seed 1 --seeds 2 --jobs 4 --out $(CHECKS_OUT)/bad_late_start_unit/runs \
	    --expect-failures tests/cases/bad_late_start_unit.expected
	rm -rf $(CHECKS_OUT)/bad_entry_range
	mkdir -p $(CHECKS_OUT)/bad_entry_range
	patch -s -o - rtl/partition/local_path.sv tests/cases/bad_entry_range.patch > $(CHECKS_OUT)/bad_entry_range/local_path.sv
	for count in $(LOCAL_PATH_CATCH_COUNTS); do \
	    $(BENCH_SEEDS) --sources $(filter-out rtl/partition/local_path.sv,$(link_partition_RTL)) \
	        $(CHECKS_OUT)/bad_entry_range/local_path.sv $(LOCAL_PATH_COUNT_BENCH) --top tb_local_path_$$count \
	        --runs tb/local_path/runs_entry_range.txt --first-seed 1 --seeds 2 --jobs 4 \
	        --out $(CHECKS_OUT)/bad_entry_range/$$count --expect-failures tests/cases/bad_entry_range.expected || exit 1; \
	done

# queue index and NODE limits at every queue count from 32 to 128, in one elaboration
QUEUE_INDEX_RTL = rtl/partition/queue_index.sv rtl/spine/core_registers.sv
QUEUE_INDEX_BENCH = tb/queue_index/tb_queue_index.sv

bench-queue-index:
	$(BENCH_SEEDS) --sources $(QUEUE_INDEX_RTL) $(QUEUE_INDEX_BENCH) --top tb_queue_index \
	    --runs tb/queue_index/runs.txt --first-seed 1 --seeds 1 --jobs $(BENCH_JOBS) --out $(CHECKS_OUT)/queue_index

# the same bench on an index without its range mask, then on NODE with the earlier 8 x 8 limit at every count
bench-queue-index-catches:
	rm -rf $(CHECKS_OUT)/bad_queue_index
	mkdir -p $(CHECKS_OUT)/bad_queue_index
	patch -s -o - rtl/partition/queue_index.sv tests/cases/bad_queue_index_mask.patch \
	    > $(CHECKS_OUT)/bad_queue_index/queue_index.sv
	patch -s -o - rtl/spine/core_registers.sv tests/cases/bad_queue_index_node_limit.patch \
	    > $(CHECKS_OUT)/bad_queue_index/core_registers.sv
	$(BENCH_SEEDS) --sources $(CHECKS_OUT)/bad_queue_index/queue_index.sv rtl/spine/core_registers.sv \
	    $(QUEUE_INDEX_BENCH) --top tb_queue_index --runs tb/queue_index/runs.txt --first-seed 1 --seeds 1 --jobs 4 \
	    --out $(CHECKS_OUT)/bad_queue_index/mask --expect-failures tests/cases/bad_queue_index_mask.expected
	$(BENCH_SEEDS) --sources rtl/partition/queue_index.sv $(CHECKS_OUT)/bad_queue_index/core_registers.sv \
	    $(QUEUE_INDEX_BENCH) --top tb_queue_index --runs tb/queue_index/runs.txt --first-seed 1 --seeds 1 --jobs 4 \
	    --out $(CHECKS_OUT)/bad_queue_index/node_limit --expect-failures tests/cases/bad_queue_index_node_limit.expected

# the top's response across a core reset, its entries outside the torus and its short phases, from a
# bench of their own
TOP_CASES_BENCH = $(sort $(wildcard sim/macros/*.sv sim/cells/*.sv)) tb/shuffle_tb_pkg.sv tb/shuffle_scoreboard_pkg.sv \
	tb/apb_master.sv tb/host_source.sv tb/host_sink.sv tb/link_peer.sv tb/top_cases/tb_top_cases.sv
TOP_CASES_SEED_COUNT ?= 8

bench-top-cases:
	$(BENCH_SEEDS) --sources $(shuffle_top_RTL) $(TOP_CASES_BENCH) --top tb_top_cases \
	    --runs tb/top_cases/runs.txt --first-seed 1 --seeds $(TOP_CASES_SEED_COUNT) --jobs $(BENCH_JOBS) \
	    --out $(CHECKS_OUT)/top_cases

# the same bench on a bridge whose core reset clears the response, on a local path that enables an
# entry beyond the queue index, then on a local path that loads a phase's queue whenever its late
# lookup completes
bench-top-cases-catches:
	rm -rf $(CHECKS_OUT)/bad_response_reset
	mkdir -p $(CHECKS_OUT)/bad_response_reset
	patch -s -o - rtl/spine/apb_bridge_core.sv tests/cases/bad_response_reset.patch \
	    > $(CHECKS_OUT)/bad_response_reset/apb_bridge_core.sv
	$(BENCH_SEEDS) --sources $(filter-out rtl/spine/apb_bridge_core.sv,$(shuffle_top_RTL)) \
	    $(CHECKS_OUT)/bad_response_reset/apb_bridge_core.sv $(TOP_CASES_BENCH) --top tb_top_cases \
	    --runs tb/top_cases/runs.txt --first-seed 1 --seeds 2 --jobs 4 --out $(CHECKS_OUT)/bad_response_reset/runs \
	    --expect-failures tests/cases/bad_response_reset.expected
	rm -rf $(CHECKS_OUT)/bad_top_entry_range
	mkdir -p $(CHECKS_OUT)/bad_top_entry_range
	patch -s -o - rtl/partition/local_path.sv tests/cases/bad_entry_range.patch \
	    > $(CHECKS_OUT)/bad_top_entry_range/local_path.sv
	$(BENCH_SEEDS) --sources $(filter-out rtl/partition/local_path.sv,$(shuffle_top_RTL)) \
	    $(CHECKS_OUT)/bad_top_entry_range/local_path.sv $(TOP_CASES_BENCH) --top tb_top_cases \
	    --runs tb/top_cases/runs.txt --first-seed 1 --seeds 2 --jobs 4 --out $(CHECKS_OUT)/bad_top_entry_range/runs \
	    --expect-failures tests/cases/bad_top_entry_range.expected
	rm -rf $(CHECKS_OUT)/bad_late_start_top
	mkdir -p $(CHECKS_OUT)/bad_late_start_top
	patch -s -o - rtl/partition/local_path.sv tests/cases/bad_late_start.patch \
	    > $(CHECKS_OUT)/bad_late_start_top/local_path.sv
	$(BENCH_SEEDS) --sources $(filter-out rtl/partition/local_path.sv,$(shuffle_top_RTL)) \
	    $(CHECKS_OUT)/bad_late_start_top/local_path.sv $(TOP_CASES_BENCH) --top tb_top_cases \
	    --runs tb/top_cases/runs.txt --first-seed 1 --seeds 2 --jobs 4 --out $(CHECKS_OUT)/bad_late_start_top/runs \
	    --expect-failures tests/cases/bad_late_start_top.expected

# the eject lanes of four partitions through the spine to host_out, with the
# collection buffers' own invariants
EJECT_LANE_RTL = rtl/common/clock_gate.sv rtl/common/sram_64x64_2p.sv rtl/partition/transit_buffer.sv \
	rtl/partition/spine_port.sv rtl/spine/flit_buffer.sv rtl/spine/eject_collection.sv rtl/spine/turn_merge.sv \
	rtl/spine/transit_switch.sv rtl/spine/host_egress.sv
EJECT_LANE_BENCH = $(sort $(wildcard sim/macros/*.sv sim/cells/*.sv)) tb/eject_lane/tb_eject_lane.sv
EJECT_LANE_SEED_COUNT ?= 4

bench-eject-lane:
	$(BENCH_SEEDS) --sources $(EJECT_LANE_RTL) $(EJECT_LANE_BENCH) --top tb_eject_lane \
	    --runs tb/eject_lane/runs.txt --first-seed 1 --seeds $(EJECT_LANE_SEED_COUNT) --jobs $(BENCH_JOBS) \
	    --out $(CHECKS_OUT)/eject_lane

# the same bench on eject lanes with 4 credits, as first planned, which must
# fall short of one flit a cycle
bench-eject-lane-catches:
	rm -rf $(CHECKS_OUT)/bad_eject_credits
	mkdir -p $(CHECKS_OUT)/bad_eject_credits
	patch -s -o - rtl/partition/transit_buffer.sv tests/cases/bad_eject_credits.patch \
	    > $(CHECKS_OUT)/bad_eject_credits/transit_buffer.sv
	$(BENCH_SEEDS) --sources $(filter-out rtl/partition/transit_buffer.sv,$(EJECT_LANE_RTL)) \
	    $(CHECKS_OUT)/bad_eject_credits/transit_buffer.sv $(EJECT_LANE_BENCH) --top tb_eject_lane \
	    --runs tb/eject_lane/runs.txt --first-seed 1 --seeds 2 --jobs 4 --out $(CHECKS_OUT)/bad_eject_lane \
	    --expect-failures tests/cases/bad_eject_credits.expected

# the own checks on the late change's layouts. Its new flops join one chain of
# the partition, whose stitching report the change writes.
ECO_PARTITION_DIR = $(BUILD)/link_partition_eco
ECO_TOP_DIR = $(BUILD)/shuffle_top_eco
ECO_PARTITION_LEF = $(ECO_PARTITION_DIR)/views/link_partition.lef

check-eco: $(ECO_PARTITION_DIR)/final.def $(ECO_TOP_DIR)/final.def
	$(CHECK_LAYOUT) utilization --limit $(UTILIZATION_LIMIT) --channel-limit $(CHANNEL_LIMIT_UM) \
	    --block $(ECO_PARTITION_DIR)/final.def --top $(ECO_TOP_DIR)/final.def --partition link_partition --lef $(ECO_PARTITION_LEF)
	$(CHECK_LAYOUT) vt --limit $(SLVT_LIMIT) --level $(ECO_PARTITION_DIR)/final.def $(ECO_TOP_DIR)/final.def --lef $(ECO_PARTITION_LEF)
	$(PYTHON) scripts/check_floorplan.py --block link_partition --def $(ECO_PARTITION_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py --block shuffle_top --def $(ECO_TOP_DIR)/route.def --lef $(ECO_PARTITION_LEF)
	$(SCAN_SHIFT) --top link_partition --clocks clk --netlist $(ECO_PARTITION_DIR)/final.v \
	    --chains $(ECO_PARTITION_DIR)/reports/scan_chains.txt --out $(CHECKS_OUT)/scan_link_partition_eco
	$(SCAN_SHIFT) --top shuffle_top --clocks clk pclk \
	    --netlist $(ECO_TOP_DIR)/final.v $(ECO_PARTITION_DIR)/final.v \
	    --chains $(ECO_PARTITION_DIR)/reports/scan_chains.txt:4 $(BUILD)/shuffle_top/reports/scan_chains.txt \
	    --out $(CHECKS_OUT)/scan_shuffle_top_eco

.PHONY: check-eco

# the workload's figures over seeds and rounds of the schedule ahead of the windows
WORKLOAD_SWEEP_SEEDS ?= 32
WORKLOAD_SWEEP_ROUNDS ?= 1 4 8 16 24 32 48

workload-sweep:
	$(PYTHON) scripts/workload_sweep.py --simulator "$(SIMULATE_SINGLE)" --sources $(BENCH_FILES) \
	    --top tb_shuffle_top --seeds $(WORKLOAD_SWEEP_SEEDS) --rounds $(WORKLOAD_SWEEP_ROUNDS) \
	    --jobs $(BENCH_JOBS) --out $(CHECKS_OUT)/workload_sweep

# the same sweep on the schedule with a spare cycle in each phase
workload-sweep-spare-cycle:
	$(PYTHON) scripts/workload_sweep.py --simulator "$(SIMULATE_SINGLE)" --sources $(BENCH_FILES) \
	    --top tb_shuffle_top --seeds $(WORKLOAD_SWEEP_SEEDS) --rounds $(WORKLOAD_SWEEP_ROUNDS) \
	    --workload tests/cases/workload_spare_cycle.hex \
	    --jobs $(BENCH_JOBS) --out $(CHECKS_OUT)/workload_sweep_spare_cycle

.PHONY: workload-sweep workload-sweep-spare-cycle
