SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

NUM_THREADS ?= 4

PARTITIONS := check_partition symbol_partition
LEVELS := $(PARTITIONS) ldpc_decoder
STAGES := floorplan place clock global_route route eco finish

# SETTINGS BY STAGE
# Views
VIEW_MACROS := fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64
VIEWS := $(VIEW_MACROS:%=build/views/%.lib)
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Synthesis
# The first flavour also gives the flops. SLVT stays out, so every level keeps
# under its 25% share of SLVT cells for the repairs that follow.
SYNTH_VT := LVT RVT
SYNTH_LIBS := $(foreach flavour,$(SYNTH_VT),$(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*)))
BLOCKS_check_partition :=
BLOCKS_symbol_partition :=
BLOCKS_ldpc_decoder := $(PARTITIONS)

# Each long step adds its name, start, end and wall time to build/times.txt.
TIMED := $(CURDIR)/flow/timed.sh
export TIMES_FILE := $(CURDIR)/build/times.txt

# Keep TMPDIR short, since Yosys's abc hangs under a long one.
export TMPDIR := /tmp

# Place and route
# The top reads the partitions' abstracts and views from this stage on.
BLOCK_STAGE ?= finish

TOOL_VERSIONS := $(shell yosys -V; sta -version; openroad -version 2>/dev/null)

.PHONY: all views synth lint cases bench four_state reset_depth reset_depth_test early targets spares_test resize_fit_test place_repeat channels_test flat_timing scan_shift scan_netlists signoff ci ci_flow clean FORCE \
	$(foreach level,$(LEVELS),$(level)-synth $(level)-early $(level)-targets $(level)-signoff $(level)-picture \
	$(foreach stage,$(STAGES),$(level)-$(stage) $(level)-$(stage)-timing))
all: $(foreach level,$(LEVELS),$(level)-finish)

# CONTENT STAMPS
# A stage depends on a stamp that holds the hash of its inputs and settings.
# The stamp is rewritten only when that hash changes, so a stage is redone
# for new content and never for a new file date. Each make writes the hash to
# a file of its own and renames it, so two makes may check one stamp at once.
define stamp
	@mkdir -p $(@D)
	@t=$@.new.$$$$; { echo '$(1)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $$t; \
		if cmp -s $$t $@; then rm $$t; else mv $$t $@; fi
endef

FORCE:

# VIEWS
views: $(VIEWS)

build/stamps/views: FORCE flow/views.tcl $(VIEW_MACROS:%=$(KIT_LIB)/%.lib)
	$(call stamp,views)

$(VIEWS) &: build/stamps/views
	tclsh flow/views.tcl build/views

# SYNTHESIS
list_rtl := python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
rtl_files = $(shell $(list_rtl) designs/$(1).json)

synth: $(LEVELS:%=build/%/synth_timing.txt)

$(LEVELS:%=%-synth): %-synth: build/%/synth_timing.txt

# Synthesis reads only the file list of designs/LEVEL.json, so the list and
# not the whole file goes into the stamp.
$(LEVELS:%=build/stamps/%-synth): build/stamps/%-synth: FORCE flow/synth.tcl $$(call rtl_files,$$*) $(VIEWS) $(SYNTH_LIBS)
	$(call stamp,$(call rtl_files,$*) / $(SYNTH_VT) / $(BLOCKS_$*) / $(TOOL_VERSIONS))

build/%/synth.v: build/stamps/%-synth
	@mkdir -p build/$*/logs
	$(TIMED) $*-synth env LEVEL=$* BLOCKS='$(BLOCKS_$*)' SYNTH_VT='$(SYNTH_VT)' NUM_THREADS=$(NUM_THREADS) \
		yosys -q -l build/$*/logs/synth.log -c flow/synth.tcl > /dev/null
	@grep -m1 'cells$$' build/$*/synth_stat.txt

$(LEVELS:%=build/stamps/%-synth-timing): build/stamps/%-synth-timing: FORCE flow/synth_timing.tcl build/%/synth.v \
		constraints/%.func.sdc $(VIEWS) $(SYNTH_LIBS)
	$(call stamp,$(SYNTH_VT) / $(TOOL_VERSIONS))

build/%/synth_timing.txt: build/stamps/%-synth-timing
	LEVEL=$* SYNTH_VT='$(SYNTH_VT)' sta -no_init -no_splash -threads $(NUM_THREADS) -exit flow/synth_timing.tcl \
		> $@ 2> build/$*/logs/synth_timing.log
	@grep '^wns' $@

# PLACE AND ROUTE
# Each stage runs flow/LEVEL/STAGE.tcl on the previous stage's output and
# writes build/LEVEL/STAGE.odb.
PREVIOUS_floorplan := synth.v
PREVIOUS_place := floorplan.odb
PREVIOUS_clock := place.odb
PREVIOUS_global_route := clock.odb
PREVIOUS_route := global_route.odb
PREVIOUS_eco := route.odb
PREVIOUS_finish := eco.odb

# Scripts that a stage starts in sessions of their own, or sources
SESSIONS_eco := flow/partition/extract.tcl flow/partition/eco_check.tcl flow/fence.tcl
SESSIONS_finish := flow/partition/view.tcl
SESSIONS_ldpc_decoder_global_route := flow/ldpc_decoder/one_corner.tcl
SESSIONS_ldpc_decoder_eco := flow/partition/extract.tcl flow/ldpc_decoder/eco_budgets.tcl flow/ldpc_decoder/budgets.tcl

stage_inputs = build/$(1)/$(PREVIOUS_$(2)) $(wildcard flow/lib.tcl flow/spares.tcl flow/scan.tcl flow/route_lib.tcl flow/pins/* flow/$(1)/setup.tcl flow/$(1)/lib.tcl flow/partition/$(2).tcl) \
	flow/$(1)/$(2).tcl $(wildcard constraints/$(1).*.sdc) $(VIEWS) \
	$(if $(filter ldpc_decoder,$(1)),$(SESSIONS_$(1)_$(2)),$(SESSIONS_$(2)))
# The partitions' views are named, not found by wildcard: a wildcard is read when make starts, so in a
# clean build the top's stamps hashed no view, and the next make, which found them, built the top again.
PARTITION_VIEWS := $(foreach partition,$(PARTITIONS),build/$(partition)/$(partition).lef \
	$(foreach corner,fast slow typical,build/$(partition)/$(partition)_$(corner).lib))
block_views = $(if $(filter ldpc_decoder,$(1)),$(PARTITIONS:%=build/%/$(BLOCK_STAGE).odb) \
	$(PARTITION_VIEWS) $(PARTITION_LATENCIES))

# PARTITION CLOCK LATENCY
# The mean clock arrival at each finished partition's registers from its clock pin, one corner a
# session, over a range of transitions at the pin. The top's tree balances against it
# (flow/partition/clock_latency.tcl). It reads the partition and changes none of its stages.
PARTITION_LATENCIES := $(foreach partition,$(PARTITIONS),$(foreach corner,slow fast,build/$(partition)/$(partition)_$(corner).latency))

define partition_latency
build/stamps/$(1)-latency: FORCE build/$(1)/finish.odb build/$(1)/eco.spef flow/partition/clock_latency.tcl flow/lib.tcl flow/spares.tcl flow/route_lib.tcl \
		$(wildcard constraints/$(1).*.sdc)
	$$(call stamp,$(TOOL_VERSIONS))

# The partition's ECO stage writes its extraction beside its database, and the finish stage its views.
build/$(1)/eco.spef: build/$(1)/eco.odb ;
build/$(1)/$(1).lef $(foreach corner,fast slow typical,build/$(1)/$(1)_$(corner).lib): build/$(1)/finish.odb ;

build/$(1)/$(1)_slow.latency build/$(1)/$(1)_fast.latency &: build/stamps/$(1)-latency
	for corner in slow fast; do \
		$(TIMED) $(1)-latency.$$$$corner env LEVEL=$(1) CORNER=$$$$corner openroad -no_init -no_splash -exit \
			-threads $(NUM_THREADS) -log build/$(1)/logs/clock_latency.$$$$corner.log flow/partition/clock_latency.tcl; \
	done
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_latency,$(partition))))

# A partition's ECO stage asks for a second round on its own routed database by leaving eco.round2.
eco_second_round = if [ -f build/$(1)/eco.round2 ]; then \
		$(TIMED) $(1)-eco.round2 env LEVEL=$(1) ECO_ROUND=2 openroad -no_init -no_splash -exit -threads $(NUM_THREADS) \
			-log build/$(1)/logs/eco.round2.log flow/$(1)/eco.tcl; \
	fi

define level_stage
$(1)-$(2): build/$(1)/$(2).odb

build/stamps/$(1)-$(2): FORCE $(call stage_inputs,$(1),$(2)) $(call block_views,$(1))
	$$(call stamp,$(TOOL_VERSIONS))

build/$(1)/$(2).odb: build/stamps/$(1)-$(2)
	@mkdir -p build/$(1)/logs build/$(1)/reports
	$(TIMED) $(1)-$(2) env LEVEL=$(1) NUM_THREADS=$(NUM_THREADS) openroad -no_init -no_splash -exit \
		-threads $(NUM_THREADS) -log build/$(1)/logs/$(2).log flow/$(1)/$(2).tcl
	$(if $(and $(filter eco,$(2)),$(filter $(PARTITIONS),$(1))),$(call eco_second_round,$(1)))

# Timing of the stage, one corner a session
$(1)-$(2)-timing: build/$(1)/$(2).odb
	for corner in slow fast; do \
		LEVEL=$(1) STAGE=$(2) CORNER=$$$$corner openroad -no_init -no_splash -exit -threads $(NUM_THREADS) \
			-log build/$(1)/logs/$(2).$$$$corner.timing.log flow/timing.tcl; \
	done
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call level_stage,$(level),$(stage)))))

# LATE CHANGE
# The pair offset goes in as an ECO on the frozen check partition. Its RTL, model, bench and
# specification changes are patches in eco/, applied to a copy of the sources, so that the frozen
# files stay as they are and every target above still rebuilds the frozen design.
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/doc.patch
ECO_SOURCES := rtl tb model tests doc designs flow constraints
ECO_TREE := build/eco/tree
ECO_FROZEN_DIR ?= build/check_partition
ECO_OUT := build/check_partition_eco

.PHONY: eco-tree check_partition_eco-synth check_partition_eco check_partition_eco-signoff pair_stage_slack pair_stage_slack_eco

eco-tree: $(ECO_TREE)/designs/check_partition.json

# The copy's flow and constraints serve only its synthesis, so of them only the synthesis script
# counts; the flow's other scripts change without a new ECO netlist.
ECO_STAMPED := $(shell git ls-files $(filter-out flow constraints,$(ECO_SOURCES))) flow/synth.tcl flow/eco_design.py

build/stamps/eco-tree: FORCE $(ECO_PATCHES) $(ECO_STAMPED)
	$(call stamp,eco-tree)

# The test cases are written again in the copy, since the patched model gives the offset case and
# new expected results for the config case.
$(ECO_TREE)/designs/check_partition.json: build/stamps/eco-tree
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/build
	cp -r $(ECO_SOURCES) $(ECO_TREE)/
	ln -s $(CURDIR)/build/views $(ECO_TREE)/build/views
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_TREE) < $$patch; done
	cd $(ECO_TREE) && python3 -m model.gen_cases && python3 -m model.gen_cases --check
	python3 flow/eco_design.py $(ECO_TREE) build/eco/check_partition.json

# The top's design description in the copy, for the decoder with the ECO partition
build/eco/ldpc_decoder.json: $(ECO_TREE)/designs/check_partition.json flow/eco_design.py
	python3 flow/eco_design.py $(ECO_TREE) $@ ldpc_decoder

check_partition_eco-synth: $(ECO_OUT)/synth.v

$(ECO_OUT)/synth.v: $(ECO_TREE)/designs/check_partition.json $(VIEWS) $(SYNTH_LIBS)
	@mkdir -p $(ECO_OUT)/logs
	cd $(ECO_TREE) && LEVEL=check_partition BLOCKS= SYNTH_VT='$(SYNTH_VT)' NUM_THREADS=$(NUM_THREADS) \
		yosys -q -l $(CURDIR)/$(ECO_OUT)/logs/synth.log -c flow/synth.tcl > /dev/null
	cp $(ECO_TREE)/build/check_partition/synth.v $@
	@grep -m1 'cells$$' $(ECO_TREE)/build/check_partition/synth_stat.txt

# ECO stage on the frozen database
check_partition_eco: $(ECO_OUT)/finish.odb

# The stage runs the frozen flow's extraction, ECO check and finish scripts in a scratch root that
# late_eco.tcl makes, so that they read and write the ECO's folder. The placed ECO is routed from no
# wires, as the frozen flow routes (late_eco_full_route.tcl); repair, where it is needed, ends in an
# incremental detailed route of the repaired nets.
ECO_SESSION = openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
# Detailed route of the ECO from FROM.odb to TO.odb, at most three sessions: one that stops with DRT-1231
# names its cell in TO.destroy, whose wires the next session destroys first.
eco_route = rm -f $(ECO_OUT)/reports/$(2).destroy; \
	for attempt in 1 2 3; do \
		if $(TIMED) late_eco-$(3).$$attempt env ECO_DIR=$(ECO_OUT) FROM=$(1) TO=$(2) $(ECO_SESSION) \
			-log $(ECO_OUT)/logs/late_eco.$(3).$$attempt.log flow/check_partition/late_eco_route.tcl; then break; fi; \
		if [ $$attempt = 3 ] || [ ! -f $(ECO_OUT)/reports/$(2).destroy ]; then exit 1; fi; \
	done
ECO_IN_ROOT = cd $(ECO_OUT)/root && env LEVEL=check_partition

$(ECO_OUT)/finish.odb: $(ECO_FROZEN_DIR)/finish.odb $(ECO_FROZEN_DIR)/synth.v $(ECO_OUT)/synth.v \
		flow/eco_patch.py flow/eco_except.py $(wildcard flow/check_partition/late_eco*.tcl) flow/partition/extract.tcl \
		flow/partition/eco_check.tcl flow/partition/finish.tcl flow/partition/view.tcl flow/check_partition/finish.tcl \
		flow/lib.tcl flow/spares.tcl flow/route_lib.tcl flow/fence.tcl flow/resize_fit.tcl constraints/check_partition.func.sdc constraints/check_partition.view.sdc $(VIEWS)
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	rm -f $(ECO_OUT)/repaired.odb $@
	python3 flow/eco_patch.py --frozen $(ECO_FROZEN_DIR)/synth.v --changed $(ECO_OUT)/synth.v \
		--out $(ECO_OUT)/patch.json
	$(TIMED) late_eco-patch env FROZEN_DIR=$(ECO_FROZEN_DIR) ECO_DIR=$(ECO_OUT) $(ECO_SESSION) \
		-log $(ECO_OUT)/logs/late_eco.log flow/check_partition/late_eco.tcl
	python3 flow/eco_except.py $(ECO_OUT)/reports/removed_cells.txt signoff/check_partition_eco.frozen.toml
	$(TIMED) late_eco-full_route env ECO_DIR=$(ECO_OUT) FROM=placed TO=routed $(ECO_SESSION) \
		-log $(ECO_OUT)/logs/late_eco.route.log flow/check_partition/late_eco_full_route.tcl
	$(TIMED) late_eco-ports env ECO_DIR=$(ECO_OUT) FROM=routed TO=ported $(ECO_SESSION) \
		-log $(ECO_OUT)/logs/late_eco.ports.log flow/check_partition/late_eco_ports.tcl
	$(call eco_route,ported,route,route)
	$(ECO_IN_ROOT) STAGE=route SPEF=build/check_partition/route.spef $(ECO_SESSION) \
		-log build/check_partition/logs/late_eco.extract.log flow/partition/extract.tcl
	$(TIMED) late_eco-repair env ECO_DIR=$(ECO_OUT) $(ECO_SESSION) -log $(ECO_OUT)/logs/late_eco.repair.log \
		flow/check_partition/late_eco_repair.tcl
	if [ -f $(ECO_OUT)/repaired.odb ]; then \
		$(call eco_route,repaired,eco,eco); \
	fi
	ECO_DIR=$(ECO_OUT) FROM=eco TO=eco $(ECO_SESSION) -log $(ECO_OUT)/logs/late_eco.names.log \
		flow/check_partition/late_eco_names.tcl
	$(ECO_IN_ROOT) STAGE=eco SPEF=build/check_partition/eco.spef $(ECO_SESSION) \
		-log build/check_partition/logs/late_eco.extract_eco.log flow/partition/extract.tcl
	rm -f $(ECO_OUT)/repaired.odb
	$(TIMED) late_eco-repair2 env ECO_DIR=$(ECO_OUT) FROM=eco $(ECO_SESSION) -log $(ECO_OUT)/logs/late_eco.repair2.log \
		flow/check_partition/late_eco_repair.tcl
	if [ -f $(ECO_OUT)/repaired.odb ]; then \
		$(call eco_route,repaired,eco,eco2); \
		$(ECO_IN_ROOT) STAGE=eco SPEF=build/check_partition/eco.spef $(ECO_SESSION) \
			-log build/check_partition/logs/late_eco.extract_eco2.log flow/partition/extract.tcl; \
	fi
	$(ECO_IN_ROOT) STAGE=eco SPEF=build/check_partition/eco.spef $(ECO_SESSION) \
		-log build/check_partition/logs/late_eco.eco_check.log flow/partition/eco_check.tcl
	$(ECO_IN_ROOT) $(TIMED) late_eco-finish $(ECO_SESSION) -log build/check_partition/logs/late_eco.finish.log \
		flow/check_partition/finish.tcl
	cat $(ECO_OUT)/reports/late_eco.rpt $(ECO_OUT)/reports/eco.rpt $(ECO_OUT)/reports/finish.rpt

check_partition_eco-signoff: $(ECO_OUT)/finish.odb
	$(TIMED) check_partition_eco-signoff signoff run signoff/check_partition_eco.toml -j $(SIGNOFF_THREADS) -D frozen_dir=$(ECO_FROZEN_DIR) $(SIGNOFF_FLAGS) \
		--out build/signoff/check_partition_eco

# The decoder with the ECO partition in all four places: the top's frozen database with the ECO's views,
# scan shift through the ECO netlist's chains, and flat timing from the sign-off outputs.
.PHONY: ldpc_decoder_eco-signoff check_partition_eco-scan_shift flat_timing_eco
ECO_TOP := build/ldpc_decoder_eco
$(ECO_TOP)/finish.odb: $(ECO_OUT)/finish.odb build/ldpc_decoder/finish.odb flow/ldpc_decoder/eco_top.tcl flow/spares.tcl \
		flow/ldpc_decoder/eco_top_core.tcl
	@mkdir -p $(ECO_TOP)/abstracts
	ln -sfn $(CURDIR)/$(ECO_OUT) $(ECO_TOP)/abstracts/check_partition
	ln -sfn $(CURDIR)/build/symbol_partition $(ECO_TOP)/abstracts/symbol_partition
	$(TIMED) ldpc_decoder_eco-finish env LEVEL=ldpc_decoder OUT=$(ECO_TOP) FLOW_ABSTRACTS=$(ECO_TOP)/abstracts \
		openroad -no_init -no_splash -exit -threads $(NUM_THREADS) -log $(ECO_TOP)/eco_top.log flow/ldpc_decoder/eco_top.tcl

ldpc_decoder_eco-signoff: $(ECO_TOP)/finish.odb build/eco/ldpc_decoder.json
	$(TIMED) ldpc_decoder_eco-signoff signoff run signoff/ldpc_decoder_eco.toml -j $(ECO_TOP_SIGNOFF_THREADS) -D check_dir=$(ECO_OUT) -D top_dir=$(ECO_TOP) \
		-D check_report=build/signoff/check_partition_eco/report.json \
		-D design_file=build/eco/ldpc_decoder.json $(SIGNOFF_FLAGS) \
		--out build/signoff/ldpc_decoder_eco

check_partition_eco-scan_shift: $(ECO_OUT)/finish.odb
	tb/scan_shift/run.sh check_partition build/scan_shift_eco $(ECO_OUT)/finish.v

flat_timing_eco: $(VIEWS)
	python3 flow/flat_timing.py --threads 1 --sessions 4 --reports build/flat_timing_eco \
		--check_partition build/signoff/check_partition_eco --symbol_partition build/signoff/symbol_partition \
		--ldpc_decoder build/signoff/ldpc_decoder_eco

# HAND-OFF
# Each design's views in build/handoff/frozen and build/handoff/eco, from the finished levels and their
# sign-off runs (flow/handoff/build.sh); nothing of it is committed.
.PHONY: handoff handoff_frozen handoff_eco
handoff: handoff_frozen handoff_eco

handoff_frozen:
	NUM_THREADS=$(NUM_THREADS) flow/handoff/build.sh frozen

handoff_eco:
	NUM_THREADS=$(NUM_THREADS) flow/handoff/build.sh eco

# Slack of the stage after the pair minimum, at SS on extracted wires: the frozen database against the
# 350 ps reserve, the ECO's against 0 (pair_stage_slack_eco).
pair_stage_slack: $(ECO_FROZEN_DIR)/finish.odb
	FROZEN_DIR=$(ECO_FROZEN_DIR) openroad -no_init -no_splash -exit -threads $(NUM_THREADS) \
		-log build/eco/pair_stage_slack.log flow/check_partition/pair_stage_slack.tcl

pair_stage_slack_eco: $(ECO_OUT)/finish.odb
	FROZEN_DIR=$(ECO_OUT) RESERVE_PS=0 OUT=build/eco/pair_stage_slack_eco.rpt openroad -no_init -no_splash -exit \
		-threads $(NUM_THREADS) -log build/eco/pair_stage_slack_eco.log flow/check_partition/pair_stage_slack.tcl

# CHECKS
cases:
	python3 -m model.gen_cases

lint:
	@failed=0; for level in $(LEVELS); do \
		echo "lint $$level"; \
		verilator --lint-only -Wall -Wno-SPECIFYIGN --top-module $$level flow/lint.vlt \
			$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v rtl/macros/*.v \
			$$($(list_rtl) designs/$$level.json) || failed=1; \
	done; exit $$failed

bench:
	signoff run signoff/ldpc_decoder.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) \
		--out build/signoff/ldpc_decoder.bench

# Four-state reset simulation in Icarus
four_state:
	tb/four_state/run.sh build/four_state

# The core_reset run with a clean codeword decoded after every unpaired reset, outside sign-off's
# bench (tb/reset_depth/run.sh), and the same run seen to fail on an RTL copy whose LLR port keeps
# receiving through a core reset.
reset_depth:
	tb/reset_depth/run.sh build/reset_depth

reset_depth_test:
	rm -rf build/reset_depth_test && mkdir -p build/reset_depth_test
	cp -r rtl build/reset_depth_test/rtl
	sed -i '/if (reset) begin/,/end else begin/{/receiving *<= 1.b0;/d}' build/reset_depth_test/rtl/llr_staging.sv
	! diff -q rtl/llr_staging.sv build/reset_depth_test/rtl/llr_staging.sv > /dev/null
	if tb/reset_depth/run.sh build/reset_depth_test build/reset_depth_test/rtl > build/reset_depth_test/run.log; then \
		echo "reset_depth_test: the run passed an LLR port that ignores the core reset"; exit 1; fi
	grep '^RESET DEPTH FAIL' build/reset_depth_test/run.log
	@echo "reset_depth_test: the run failed the changed RTL, as it must"

# Scan shift simulation of each level's gate netlist, the top flat with the partitions' own netlists.
# An earlier stage serves too: make scan_netlists scan_shift SCAN_STAGE=clock
SCAN_LEVELS ?= $(LEVELS)
SCAN_STAGE ?= finish
ifneq ($(filter-out $(LEVELS),$(SCAN_LEVELS)),)
$(error SCAN_LEVELS holds $(filter-out $(LEVELS),$(SCAN_LEVELS)), which is no level)
endif
scan_netlist = $(if $(filter finish,$(SCAN_STAGE)),build/$(1)/finish.v,build/scan_shift/netlists/$(1).$(SCAN_STAGE).v)
$(foreach level,$(LEVELS),$(eval SCAN_NETLIST_$(level) ?= $(call scan_netlist,$(level))))
SCAN_NETLISTS_check_partition = $(SCAN_NETLIST_check_partition)
SCAN_NETLISTS_symbol_partition = $(SCAN_NETLIST_symbol_partition)
SCAN_NETLISTS_ldpc_decoder = $(SCAN_NETLIST_ldpc_decoder) $(foreach partition,$(PARTITIONS),$(SCAN_NETLIST_$(partition)))

scan_shift:
	@failed=0; \
	$(foreach level,$(SCAN_LEVELS),tb/scan_shift/run.sh $(level) build/scan_shift $(SCAN_NETLISTS_$(level)) || failed=1;) \
	exit $$failed

scan_netlists:
	@mkdir -p build/scan_shift/netlists
	$(foreach level,$(LEVELS),SCAN_DB=build/$(level)/$(SCAN_STAGE).odb SCAN_NETLIST=$(call scan_netlist,$(level)) \
		openroad -no_init -no_splash -exit -threads $(NUM_THREADS) tb/scan_shift/write_netlist.tcl > /dev/null;)

# A partition that CI has placed is judged on its database, every other level
# on its synthesized netlist.
$(foreach level,$(LEVELS),$(eval EARLY_FROM_$(level) ?= build/$(level)/synth.v))

early: $(LEVELS:%=%-early)

$(LEVELS:%=%-early): %-early: $$(EARLY_FROM_$$*) views
	signoff run signoff/$*.toml --early $(EARLY_FROM_$*) --out build/signoff/$*.early

# PROJECT TARGETS
# Utilization, outline, SLVT and top channels of each level's database, the static IR drop summed over
# the levels from the sign-off reports, and the spares of every finished database of both designs
# (flow/spares_check.tcl). Every level is judged before the recipe fails.
TARGETS_STAGE ?= finish
SPARE_DATABASES := $(foreach level,$(LEVELS),$(level):build/$(level)/finish.odb) check_partition:$(ECO_OUT)/finish.odb \
	ldpc_decoder:$(ECO_TOP)/finish.odb

targets:
	@failed=0; for level in $(PARTITIONS); do \
		LEVEL=$$level STAGE=floorplan openroad -no_init -no_splash -exit -threads $(NUM_THREADS) \
			flow/targets.tcl || failed=1; \
	done; \
	for level in $(LEVELS); do \
		LEVEL=$$level STAGE=$(TARGETS_STAGE) openroad -no_init -no_splash -exit -threads $(NUM_THREADS) \
			flow/targets.tcl || failed=1; \
	done; \
	python3 flow/ir_sum.py || failed=1; \
	for entry in $(SPARE_DATABASES); do \
		if [ ! -f $${entry#*:} ]; then echo "FAIL spares $${entry%%:*}: $${entry#*:} is missing"; failed=1; continue; fi; \
		LEVEL=$${entry%%:*} DATABASE=$${entry#*:} openroad -no_init -no_splash -exit -threads $(NUM_THREADS) \
			flow/spares_check.tcl | grep -E '^(PASS|FAIL) spares' || failed=1; \
	done; \
	exit $$failed

# Two more runs of each level's placement stage on the build's floorplan, which must give the build's
# database byte for byte. Each takes four threads, so the levels run one after another.
place_repeat:
	@failed=0; for level in $(LEVELS); do flow/place_repeat.sh $$level 2 || failed=1; done; exit $$failed

# The spare check seen to fail: the placed check partition with one spare gate removed
spares_test:
	@mkdir -p build/spares_test
	DATABASE=build/check_partition/place.odb OUT=build/spares_test/removed.odb REMOVE=spare_00_xor2_1 \
		openroad -no_init -no_splash -exit -threads $(NUM_THREADS) -log build/spares_test/remove.log \
		flow/spares_test.tcl > /dev/null
	if LEVEL=check_partition DATABASE=build/spares_test/removed.odb SPARE_FLOPS_FREE=1 openroad -no_init -no_splash \
			-exit -threads $(NUM_THREADS) flow/spares_check.tcl > build/spares_test/check.log; then \
		echo "spares_test: the check passed a database without spare_00_xor2_1"; exit 1; fi
	grep '^FAIL spares check_partition: spare_00_xor2_1 is missing' build/spares_test/check.log
	@echo "spares_test: the check failed the database without spare_00_xor2_1, as it must"

# The late ECO's step that gives a frozen cell its old master back where a wider one does not fit,
# seen to act on a buffer widened against its neighbour and to leave one with room.
resize_fit_test:
	@mkdir -p build/resize_fit_test
	DATABASE=build/check_partition/eco.odb openroad -no_init -no_splash -exit -threads $(NUM_THREADS) \
		-log build/resize_fit_test/test.log flow/resize_fit_test.tcl > /dev/null
	grep '^PASS resize_fit_test' build/resize_fit_test/test.log

# The channel target seen to fail: the top with the symbol partition moved 2.016 um east.
channels_test:
	@mkdir -p build/channels_test
	LEVEL=ldpc_decoder STAGE=$(TARGETS_STAGE) OUT=build/channels_test/wide.odb openroad -no_init -no_splash -exit \
		-threads $(NUM_THREADS) -log build/channels_test/write.log flow/channels_test.tcl > /dev/null
	if LEVEL=ldpc_decoder DATABASE=build/channels_test/wide.odb openroad -no_init -no_splash -exit \
		-threads $(NUM_THREADS) flow/targets.tcl > build/channels_test/targets.log; then \
		echo "channels_test: targets passed the wide channel"; exit 1; fi
	grep '^FAIL channels ldpc_decoder  *widest 14.004 um' build/channels_test/targets.log
	@echo "channels_test: targets failed the 14.004 um channel, as it must"

$(LEVELS:%=%-targets): %-targets:
	LEVEL=$* STAGE=$(TARGETS_STAGE) openroad -no_init -no_splash -exit -threads $(NUM_THREADS) flow/targets.tcl

# LAYOUT PICTURES
$(PARTITIONS:%=%-picture): %-picture: %-finish
	klayout -zz -r flow/layout_picture.py -rd gds=build/$*/finish.gds -rd png=build/$*/reports/finish.png

# The top's picture draws its floorplan and its own signal wires, since the supply mesh covers the GDS.
ldpc_decoder-picture: ldpc_decoder-finish
	PNG=build/ldpc_decoder/reports/readme.png openroad -no_init -no_splash -exit -threads $(NUM_THREADS) \
		flow/ldpc_decoder/readme_picture.tcl

# SIGN-OFF
# Each level's run reads its finished database and GDS. The partitions go first, since the top's run
# needs their verdicts. SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
# Workers of each signoff run. Its verdicts and figures do not depend on them; the top's DRC, most of
# its run, took three hours with 4 on the release run's machine.
SIGNOFF_THREADS ?= $(NUM_THREADS)

# SCHEDULE
# The late ECO's chain after the check partition, the ECO partition's sign-off and the ECO top's set the
# length of a release run (7 h 11 min for release 1.0, when the chain shared the cores with four other
# jobs). The frozen design's sign-off and checks therefore run at a lower priority beside them, and the
# ECO top's sign-off, which starts last, takes more workers.
LATER := nice -n 10
ECO_TOP_SIGNOFF_THREADS ?= 12

$(LEVELS:%=%-signoff): %-signoff: %-finish
	$(TIMED) $*-signoff $(LATER) signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
		--out build/signoff/$*

ldpc_decoder-signoff: $(PARTITIONS:%=%-signoff)

# The frozen design's checks start once the top is signed off, and the ECO design's top once the ECO
# partition is, so the two designs' runs go on side by side (make -k -j4 signoff). A release run of
# every level took longer than one session when they ran one after the other.
.PHONY: frozen_checks eco_signoff eco_checks
frozen_checks: ldpc_decoder-signoff
	$(TIMED) frozen_checks $(LATER) $(MAKE) -k flat_timing scan_shift pair_stage_slack

eco_signoff: check_partition_eco-signoff build/ldpc_decoder/finish.odb
	$(MAKE) ldpc_decoder_eco-signoff

eco_checks: eco_signoff
	$(TIMED) eco_checks $(MAKE) -k flat_timing_eco check_partition_eco-scan_shift pair_stage_slack_eco

# The project targets read every finished database of both designs.
signoff: frozen_checks eco_checks
	$(TIMED) targets $(MAKE) -k targets

# Flat timing of the whole decoder from every level's sign-off output. A
# development run (FLAT_DEVELOPMENT=1) takes placed databases from
# FLAT_PLACED/LEVEL/place.odb instead, with estimated parasitics and ideal
# clocks, and always fails.
$(foreach level,$(LEVELS),$(eval FLAT_OUT_$(level) ?= build/signoff/$(level)))
FLAT_DEVELOPMENT ?= 0
FLAT_PLACED ?= build

ifeq ($(FLAT_DEVELOPMENT),1)
$(foreach level,$(LEVELS),$(eval FLAT_OUT_$(level) := build/flat_development/$(level)))
flat_timing: $(LEVELS:%=build/flat_development/%/layout/final.v)
endif

build/flat_development/%/layout/final.v: $(FLAT_PLACED)/%/place.odb flow/flat_development.tcl $(VIEWS)
	@mkdir -p build/flat_development
	LEVEL=$* DATABASE=$< OUT=build/flat_development/$* openroad -no_init -no_splash -exit -threads $(NUM_THREADS) \
		-log build/flat_development/$*.log flow/flat_development.tcl

flat_timing: $(VIEWS)
	python3 flow/flat_timing.py --threads 1 --sessions 4 $(if $(filter 1,$(FLAT_DEVELOPMENT)),--development) \
		$(foreach level,$(LEVELS),--$(level) $(FLAT_OUT_$(level)))

# The bench and the placement run side by side (make -j3 ci).
ci: lint bench four_state ci_flow

ci_flow:
	$(MAKE) check_partition-place
	$(MAKE) early EARLY_FROM_check_partition=build/check_partition/place.odb
	LEVEL=check_partition openroad -no_init -no_splash -exit -threads $(NUM_THREADS) flow/check_floorplan.tcl
	$(MAKE) check_partition-targets TARGETS_STAGE=floorplan
	LEVEL=check_partition DATABASE=build/check_partition/place.odb SPARE_FLOPS_FREE=1 openroad -no_init -no_splash \
		-exit -threads $(NUM_THREADS) flow/spares_check.tcl | grep -E '^(PASS|FAIL) spares'
	$(MAKE) spares_test

clean:
	rm -rf build/views build/stamps build/synth $(LEVELS:%=build/%)

include flow/digest.mk
include tb/scan_shift/spare_test.mk
include flow/spare_trial.mk
