SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := haboob_ecr
RTL_DIR ?= rtl
BUILD ?= build
NUM_TAPS ?=
PYTHON ?= python3

# Thread counts are pinned so that a run repeats exactly
OPENROAD := openroad -threads 8 -no_init -no_splash -exit
YOSYS := yosys

export FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
# Yosys's ABC hangs with a long TMPDIR
export TMPDIR := /tmp

RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))

# The layout is the compact strip of release 1.3, whose settings replace
# some of flow/settings.tcl in every stage.
DERIVATIVE ?= compact
ifneq ($(DERIVATIVE),)
export DERIVATIVE_SETTINGS := flow/$(DERIVATIVE)/settings.tcl
endif
HASHES := $(BUILD)/flow/hashes
LOGS := $(BUILD)/flow/logs

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb
PDN_DB := $(BUILD)/pdn/$(TOP).odb
PLACE_DB := $(BUILD)/place/$(TOP).odb
SCAN_DB := $(BUILD)/scan/$(TOP).odb
SPARE_DB := $(BUILD)/spares/$(TOP).odb
CTS_DB := $(BUILD)/cts/$(TOP).odb
HOLD_DB := $(BUILD)/hold/$(TOP).odb
ROUTE_DB := $(BUILD)/route/$(TOP).odb
ECO_DB := $(BUILD)/eco/$(TOP).odb
FINAL_DIR := $(BUILD)/final
FINAL_DB := $(FINAL_DIR)/$(TOP).odb
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
# Spare cells are added ahead of scan, so that the spare flops are stitched
# into the chains like any other register.
SPARES_INPUT_DB ?= $(PLACE_DB)
SCAN_INPUT_DB ?= $(SPARE_DB)
CTS_INPUT_DB ?= $(SCAN_DB)
CORNERS := slow typ fast
MODES := func8 func7 shift
VIEW_DIR := $(BUILD)/views
MODEL_MODES := func8 func7
MODELS := $(foreach mode,$(MODEL_MODES),$(foreach corner,$(CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEWS := $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(MODELS) $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).pg.v \
	$(foreach corner,$(CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(MODES),$(VIEW_DIR)/$(TOP).$(mode).sdc)

.PHONY: all synth floorplan pdn place scan spares cts hold route eco final views views-update gds signoff clocks-cts clocks-route switch-test switch-sweep antenna antenna-cases ci unit cases proofs shift-gates clean FORCE
all: final views
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
scan: $(SCAN_DB)
spares: $(SPARE_DB)
cts: $(CTS_DB) clocks-cts
hold: $(HOLD_DB)
route: $(ROUTE_DB) clocks-route
eco: $(ECO_DB)
final: $(FINAL_DB) $(FINAL_GDS)
gds: $(FINAL_GDS)
views: $(VIEWS)

# Stage hashes
# A stage reruns when the content of its inputs changes: its script, its
# section of the settings, the tool, and the previous stage's result. Each
# hash file is rewritten only when it differs, so the new file dates of a
# fresh checkout rebuild nothing.
settings = awk '/^\# (Kit|Synthesis|Floorplan|Power grid|Placement|Spare cells|Clock tree|Routing|Derivative)$$/ { keep = ($$0 == "\# Kit" || $$0 == "\# $(1)") } keep' flow/settings.tcl $(DERIVATIVE_SETTINGS)

# Each make gets its own scratch file, since sign-off runs two at once.
define hash
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; echo "$(@F) inputs changed"; fi
endef

define run
	@mkdir -p $(LOGS) $(@D)
	@echo "$(1): $(LOGS)/$(1).log"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -25 $(LOGS)/$(1).log; exit 1; }
endef

$(HASHES)/synth: FORCE
	$(call hash,cd $(RTL_DIR) && sha256sum $(notdir $(RTL)); cd $(CURDIR) && sha256sum flow/synth.tcl; $(call settings,Synthesis); yosys -V; echo "NUM_TAPS=$(NUM_TAPS)")

$(HASHES)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call hash,sha256sum $(SYNTH_NETLIST) flow/floorplan.tcl; $(call settings,Floorplan); openroad -version)

$(HASHES)/pdn: $(FLOORPLAN_DB) FORCE
	$(call hash,sha256sum $(FLOORPLAN_DB) flow/pdn.tcl; $(call settings,Power grid); openroad -version)

$(HASHES)/place: $(PDN_DB) FORCE
	$(call hash,sha256sum $(PDN_DB) flow/place.tcl constraints/*.sdc; $(call settings,Placement); openroad -version)

$(HASHES)/scan: $(SCAN_INPUT_DB) FORCE
	$(call hash,sha256sum $(SCAN_INPUT_DB) $(wildcard flow/scan.tcl); openroad -version)

$(HASHES)/spares: $(SPARES_INPUT_DB) FORCE
	$(call hash,sha256sum $(SPARES_INPUT_DB) flow/spares.tcl; $(call settings,Spare cells); openroad -version)

$(HASHES)/cts: $(CTS_INPUT_DB) FORCE
	$(call hash,sha256sum $(CTS_INPUT_DB) flow/cts.tcl flow/delay_chain.tcl constraints/*.sdc; $(call settings,Clock tree); openroad -version)

$(HASHES)/hold: $(CTS_DB) FORCE
	$(call hash,sha256sum $(CTS_DB) flow/hold.tcl flow/delay_chain.tcl constraints/shift.sdc; $(call settings,Clock tree); openroad -version)

$(HASHES)/route: $(HOLD_DB) FORCE
	$(call hash,sha256sum $(HOLD_DB) flow/route.tcl; $(call settings,Routing); openroad -version)

$(HASHES)/eco: $(ROUTE_DB) FORCE
	$(call hash,sha256sum $(ROUTE_DB) flow/eco.tcl constraints/shift.sdc; $(call settings,Routing); openroad -version)

$(HASHES)/final: $(ECO_DB) FORCE
	$(call hash,sha256sum $(ECO_DB) flow/finish.tcl scripts/stream_gds.py; openroad -version)

# Stages
$(SYNTH_NETLIST): $(HASHES)/synth
	$(call run,synth,RTL_DIR=$(RTL_DIR) OUT_DIR=$(@D) NUM_TAPS=$(NUM_TAPS) $(YOSYS) -c flow/synth.tcl)
	@grep -A3 "Chip area" $(@D)/cells.rpt | head -2

$(FLOORPLAN_DB): $(HASHES)/floorplan
	$(call run,floorplan,NETLIST=$(SYNTH_NETLIST) OUT_DIR=$(@D) $(OPENROAD) flow/floorplan.tcl)
	@grep -E "^(cells|core) " $(LOGS)/floorplan.log

$(PDN_DB): $(HASHES)/pdn
	$(call run,pdn,FLOORPLAN_DB=$(FLOORPLAN_DB) OUT_DIR=$(@D) $(OPENROAD) flow/pdn.tcl)

$(PLACE_DB): $(HASHES)/place
	$(call run,place,PDN_DB=$(PDN_DB) OUT_DIR=$(@D) REPORT_DIR=$(@D)/reports $(OPENROAD) flow/place.tcl)
	@cat $(@D)/reports/worst_slack.rpt

$(SCAN_DB): $(HASHES)/scan
	$(call run,scan,PLACE_DB=$(SCAN_INPUT_DB) OUT_DIR=$(@D) $(OPENROAD) flow/scan.tcl)

$(SPARE_DB): $(HASHES)/spares
	$(call run,spares,SCAN_DB=$(SPARES_INPUT_DB) OUT_DIR=$(@D) REPORT_DIR=$(@D)/reports $(OPENROAD) flow/spares.tcl)
	@cat $(@D)/reports/spares.rpt

$(CTS_DB): $(HASHES)/cts
	$(call run,cts,INPUT_DB=$(CTS_INPUT_DB) OUT_DIR=$(@D) REPORT_DIR=$(@D)/reports $(OPENROAD) flow/cts.tcl)
	@cat $(@D)/reports/worst_slack.rpt

$(HOLD_DB): $(HASHES)/hold
	$(call run,hold,CTS_DB=$(CTS_DB) OUT_DIR=$(@D) REPORT_DIR=$(@D)/reports $(OPENROAD) flow/hold.tcl)
	@cat $(@D)/reports/shift_slack.rpt

$(ROUTE_DB): $(HASHES)/route
	$(call run,route,CTS_DB=$(HOLD_DB) OUT_DIR=$(@D) REPORT_DIR=$(@D)/reports $(OPENROAD) flow/route.tcl)
	@tail -3 $(@D)/reports/drc.rpt 2>/dev/null || true

$(ECO_DB): $(HASHES)/eco
	$(call run,eco,ROUTE_DB=$(ROUTE_DB) OUT_DIR=$(@D) REPORT_DIR=$(@D)/reports $(OPENROAD) flow/eco.tcl)
	@grep "^eco:" $(LOGS)/eco.log

$(FINAL_DB): $(HASHES)/final
	$(call run,finish,ROUTE_DB=$(ECO_DB) OUT_DIR=$(@D) $(OPENROAD) flow/finish.tcl)

$(FINAL_GDS): $(FINAL_DB)
	$(call run,gds,klayout -zz -r scripts/stream_gds.py -rd def_file=$(FINAL_DIR)/$(TOP).def -rd out=$@ \
		-rd lefs="$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef" \
		-rd gds="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds")

# Hand-off views
# Every timing view is written in a session that holds one corner. The LEF
# and the timing models are also committed in views/, and sign-off checks
# that they equal the ones built here. After a new layout, make views-update
# copies the built ones over them.
$(VIEW_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).pg.v: $(VIEW_DIR)/%: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$* $@

PIN_SECTION ?= Outline and pins
$(VIEW_DIR)/$(TOP).lef: $(FINAL_DB) flow/abstract.tcl scripts/pin_antenna.py scripts/check_lef_pins.py doc/integration.rst
	$(call run,lef,FINAL_DB=$(FINAL_DB) LEF=$@ $(OPENROAD) flow/abstract.tcl)
	$(PYTHON) scripts/check_lef_pins.py $@ doc/integration.rst "$(PIN_SECTION)"

$(VIEW_DIR)/$(TOP)_%.spef: $(FINAL_DB) flow/views.tcl
	$(call run,spef_$*,FINAL_DIR=$(FINAL_DIR) VIEW_DIR=$(VIEW_DIR) VIEW=spef CORNER=$* $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/$(TOP).%.sdc: $(FINAL_DB) $(VIEW_DIR)/$(TOP)_slow.spef flow/views.tcl constraints/%.sdc constraints/functional.sdc
	$(call run,sdc_$*,FINAL_DIR=$(FINAL_DIR) VIEW_DIR=$(VIEW_DIR) VIEW=sdc MODE=$* CORNER=slow $(OPENROAD) flow/views.tcl)

# With several threads the model writer gave the forwarded clocks' arcs from
# a rising oscillator edge to a falling output different values from one run
# to the next (-0.00046 or 2.63890 ns in func7 at the slow corner). These
# arcs have no path and flow/views.tcl now removes them, but the models are
# still written with one thread, so that every run gives the same file.
OPENROAD_MODEL := openroad -threads 1 -no_init -no_splash -exit

define timing_model
$(VIEW_DIR)/$(TOP)_$(1)_$(2).lib: $(FINAL_DB) $(VIEW_DIR)/$(TOP)_$(2).spef flow/views.tcl constraints/$(1).sdc constraints/functional.sdc
	$$(call run,lib_$(1)_$(2),FINAL_DIR=$(FINAL_DIR) VIEW_DIR=$(VIEW_DIR) VIEW=lib MODE=$(1) CORNER=$(2) $$(OPENROAD_MODEL) flow/views.tcl)
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

VIEWS_COMMITTED ?= views
views-update: $(VIEW_DIR)/$(TOP).lef $(MODELS)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# Clock reports
# Insertion, skew and the difference of rise and fall, in both functional
# modes at every corner. Every report is written even when one fails.
define clock_reports
	@mkdir -p $(2)
	@status=0; \
	for mode in func8 func7; do for corner in $(CORNERS); do \
		MODE=$$mode CORNER=$$corner INPUT_DB=$(1) SPEF=$(3) REPORT=$(2)/$$mode.$$corner.rpt \
			$(OPENROAD) scripts/clock_report.tcl > $(2)/$$mode.$$corner.log 2>&1 || status=1; \
		sed "s/^/$$mode $$corner: /" $(2)/$$mode.$$corner.rpt | grep -E "insertion|skew|rise|FAIL" || true; \
	done; done; \
	exit $$status
endef

clocks-cts: $(CTS_DB)
	$(call clock_reports,$(CTS_DB),$(BUILD)/cts/clocks,)

clocks-route: $(FINAL_DB)
	$(call clock_reports,$(FINAL_DB),$(BUILD)/final/clocks,$(FINAL_DIR)/$(TOP).spef)

# Netlist switch test
# Each corner's delays come from their own OpenROAD session, and the two
# corners simulate at once.
SWITCH_SDF := $(foreach corner,slow fast,$(BUILD)/switch/$(TOP)_$(corner).sdf)

$(BUILD)/switch/$(TOP)_%.sdf: $(FINAL_DB)
	$(call run,sdf_$*,FINAL_DIR=$(FINAL_DIR) CORNER=$* SDF=$@ $(OPENROAD) scripts/write_sdf.tcl)

switch-test: $(SWITCH_SDF)
	@BUILD=$(BUILD) tests/switch/run slow > $(BUILD)/switch/slow.log 2>&1 & slow=$$!; \
	BUILD=$(BUILD) tests/switch/run fast > $(BUILD)/switch/fast.log 2>&1 & fast=$$!; \
	status=0; \
	wait $$slow || status=1; \
	wait $$fast || status=1; \
	cat $(BUILD)/switch/slow.log $(BUILD)/switch/fast.log; \
	exit $$status

# Switch test at eight osc_b offsets, not part of sign-off
# Each simulation takes one core and about half an hour. SWEEP_JOBS of the
# slow corner's simulations run at once, then the fast corner runs at the
# offset with the shortest phase. SWEEP_OFFSETS, a list in ns separated by
# commas, runs other offsets than the eight.
SWEEP_JOBS ?= 8
SWEEP_OFFSETS ?=
switch-sweep: $(SWITCH_SDF)
	@BUILD=$(BUILD) $(PYTHON) tests/switch/sweep --jobs $(SWEEP_JOBS) $(if $(SWEEP_OFFSETS),--offsets $(SWEEP_OFFSETS)) \
		| tee $(BUILD)/switch/sweep.log

# Strict antenna check of the final layout, with the SRAMs' own metal and
# gates. It takes most of an hour on one core.
antenna: $(FINAL_GDS)
	scripts/antenna_strict $(FINAL_GDS) $(TOP) $(BUILD)/antenna

antenna-cases:
	BUILD=$(BUILD) tests/antenna/run

# Sign-off
# The layout and its views are built first, then the clock reports and own
# scripts run on it, then the complete sign-off run with --record, with the
# two switch simulations and the strict antenna check beside it.
SIGNOFF_CORES ?= 8
signoff:
	@status=0; \
	$(MAKE) final views || exit 1; \
	mkdir -p $(BUILD)/switch; \
	$(MAKE) switch-test > $(BUILD)/switch/make.log 2>&1 & switch=$$!; \
	$(MAKE) antenna > $(BUILD)/antenna.log 2>&1 & antenna=$$!; \
	$(MAKE) clocks-route || status=1; \
	tests/fourstate/run || status=1; \
	tests/proofs/run || status=1; \
	tests/shift_gates/run || status=1; \
	openroad -python -exit scripts/check_floorplan.py $(PLACE_DB) || status=1; \
	INPUT_DB=$(FINAL_DB) $(OPENROAD) scripts/spare_report.tcl > $(FINAL_DIR)/spares.rpt 2>&1 || status=1; \
	tail -12 $(FINAL_DIR)/spares.rpt; \
	INPUT_DB=$(FINAL_DB) $(OPENROAD) scripts/decap_report.tcl > $(FINAL_DIR)/decap.rpt 2>&1 || status=1; \
	grep -A30 "^cell " $(FINAL_DIR)/decap.rpt || tail -5 $(FINAL_DIR)/decap.rpt; \
	tests/scan/run $(FINAL_DIR)/$(TOP).v $(BUILD)/scan/chains.txt || status=1; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff || status=1; \
	wait $$switch || status=1; \
	cat $(BUILD)/switch/make.log; \
	wait $$antenna || status=1; \
	cat $(BUILD)/antenna.log; \
	exit $$status

# Continuous integration
# The parts run in three lines side by side, each part with its own log in
# build/ci. Every part runs even when another fails, and the target fails
# if any part failed. The lines take 8, 4 and 3 of the 15 cores: the flow's
# OpenROAD runs, the SHORT_SYMBOL mutants and sign-off's checks.
CI := $(BUILD)/ci
CI_PART := scripts/ci_part run $(CI)
CI_CHECKS := lock,design,bench,coverage,mutants
CI_PARTS := place early floorplan fourstate proofs shift-gates antenna-cases short-symbol-mutants signoff

ci:
	@rm -rf $(CI)
	@{ $(CI_PART) place "$(MAKE) place"; \
		$(CI_PART) early "signoff run signoff/$(TOP).toml --early $(PLACE_DB) -j 2 --out $(BUILD)/signoff-early"; \
		$(CI_PART) floorplan "openroad -python -exit scripts/check_floorplan.py $(PLACE_DB)"; } & \
	{ $(CI_PART) fourstate tests/fourstate/run; \
		$(CI_PART) proofs tests/proofs/run; \
		$(CI_PART) shift-gates tests/shift_gates/run; \
		$(CI_PART) antenna-cases "BUILD=$(BUILD) tests/antenna/run"; \
		$(CI_PART) short-symbol-mutants "BUILD=$(BUILD) tests/short_symbol/run"; } & \
	{ $(CI_PART) signoff "signoff run signoff/$(TOP).toml --only $(CI_CHECKS) -j 3 --out $(BUILD)/signoff-ci"; } & \
	wait
	@scripts/ci_part summary $(CI) $(CI_PARTS)

# Unit benches and test cases
unit:
	@status=0; \
	for bench in tests/unit/*/run; do echo "$$bench"; $$bench || status=1; done; \
	exit $$status

cases:
	$(PYTHON) model/make_cases.py

proofs:
	tests/proofs/run

shift-gates:
	tests/shift_gates/run

short-symbol-mutants:
	BUILD=$(BUILD) tests/short_symbol/run

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/scan $(BUILD)/spares $(BUILD)/cts $(BUILD)/hold \
		$(BUILD)/route $(BUILD)/final $(BUILD)/signoff $(HASHES) $(LOGS)
