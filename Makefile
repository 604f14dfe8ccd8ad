BUILD ?= build/cft
LOG_FOLDER ?= $(BUILD)/logs
RTL ?= $(sort $(wildcard rtl/*.v))
THREADS ?= 8
PLATFORM := $(FLOW_HOME)/platforms/asap7

export BUILD RTL THREADS
export TMPDIR := /tmp

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -no_splash -exit -threads $(THREADS)

.PHONY: all signoff synth floorplan pdn scan place stitch dplace cts grt droute eco finish ir picture ci signoff-ci ci-flow check-floorplan check-floorplan-case early FORCE
all: dplace ir

# run-time copies of the kit's slow and fast Liberty, uncompressed for ABC
$(BUILD)/lib/.done:
	mkdir -p $(BUILD)/lib
	for file in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_{[SF][SF],TT}_nldm_*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) zcat $$file > $(BUILD)/lib/$$name ;; *) cp $$file $(BUILD)/lib/$$name ;; esac; \
	done
	touch $@

# Each stage runs when the hash of its inputs changes, not their time stamps, so that a fresh
# checkout of unchanged sources reuses the databases in the build folder. A stage's inputs are its
# files, its section of flow/settings.tcl and the previous stage's hash.
define stage_hash
	@mkdir -p $(@D)
	@new=$@.$$$$; { echo $(BUILD) $(RTL); sha256sum $(1); sed -n '1,/^$$/p; /^# $(2)$$/,/^$$/p' flow/settings.tcl; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

define run_stage
	@echo "== $(1)"
	@mkdir -p $(LOG_FOLDER) $(BUILD)/reports; start=$$(date +%s); \
	$(2) > $(LOG_FOLDER)/$(1).log 2>&1 || { tail -40 $(LOG_FOLDER)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(LOG_FOLDER)/$(1).time
endef

FLOW_COMMON := flow/load.tcl flow/rc.tcl flow/read_constraints.tcl flow/check_macros.tcl flow/fanout_trees.tcl
# the A0 constraints; the B0 files change no A0 stage
SDC := $(filter-out constraints/cft_b0_%,$(wildcard constraints/*.sdc))

$(BUILD)/stamps/synth.hash: FORCE
	$(call stage_hash,flow/synth.tcl $(RTL),synthesis)
$(BUILD)/synth.v: $(BUILD)/stamps/synth.hash $(BUILD)/lib/.done
	$(call run_stage,synth,yosys -c flow/synth.tcl)

$(BUILD)/stamps/floorplan.hash: FORCE $(BUILD)/synth.v
	$(call stage_hash,$(BUILD)/stamps/synth.hash flow/floorplan.tcl $(FLOW_COMMON),floorplan)
$(BUILD)/1_floorplan.odb: $(BUILD)/stamps/floorplan.hash
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/stamps/pdn.hash: FORCE $(BUILD)/1_floorplan.odb
	$(call stage_hash,$(BUILD)/stamps/floorplan.hash flow/pdn.tcl $(FLOW_COMMON),power grid)
$(BUILD)/2_pdn.odb: $(BUILD)/stamps/pdn.hash
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/stamps/scan.hash: FORCE $(BUILD)/2_pdn.odb
	$(call stage_hash,$(BUILD)/stamps/pdn.hash flow/scan.tcl $(FLOW_COMMON),scan)
$(BUILD)/3_scan.odb: $(BUILD)/stamps/scan.hash
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/stamps/place.hash: FORCE $(BUILD)/3_scan.odb
	$(call stage_hash,$(BUILD)/stamps/scan.hash flow/place.tcl $(FLOW_COMMON) $(SDC),placement)
$(BUILD)/4_gpl.odb: $(BUILD)/stamps/place.hash
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

$(BUILD)/stamps/stitch.hash: FORCE $(BUILD)/4_gpl.odb
	$(call stage_hash,$(BUILD)/stamps/place.hash flow/stitch.tcl $(FLOW_COMMON),scan)
$(BUILD)/5_stitch.odb: $(BUILD)/stamps/stitch.hash
	$(call run_stage,stitch,$(OPENROAD) flow/stitch.tcl)

$(BUILD)/stamps/dplace.hash: FORCE $(BUILD)/5_stitch.odb
	$(call stage_hash,$(BUILD)/stamps/stitch.hash flow/dplace.tcl flow/split_clock_gates.tcl $(FLOW_COMMON) $(SDC),placement)
$(BUILD)/6_dpl.odb: $(BUILD)/stamps/dplace.hash
	$(call run_stage,dplace,$(OPENROAD) flow/dplace.tcl)

$(BUILD)/stamps/cts.hash: FORCE $(BUILD)/6_dpl.odb
	$(call stage_hash,$(BUILD)/stamps/dplace.hash flow/cts.tcl flow/macro_lead.tcl flow/restitch.tcl flow/repair_hold.tcl $(FLOW_COMMON) $(SDC),clock tree)
$(BUILD)/7_cts.odb: $(BUILD)/stamps/cts.hash
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/stamps/grt.hash: FORCE $(BUILD)/7_cts.odb
	$(call stage_hash,$(BUILD)/stamps/cts.hash flow/grt.tcl flow/repair_hold.tcl $(FLOW_COMMON) $(SDC),global route)
$(BUILD)/8_grt.odb: $(BUILD)/stamps/grt.hash
	$(call run_stage,grt,$(OPENROAD) flow/grt.tcl)

$(BUILD)/stamps/droute.hash: FORCE $(BUILD)/8_grt.odb
	$(call stage_hash,$(BUILD)/stamps/grt.hash flow/droute.tcl $(FLOW_COMMON),detailed route)
$(BUILD)/9_route.odb: $(BUILD)/stamps/droute.hash
	$(call run_stage,droute,$(OPENROAD) flow/droute.tcl)

# The post-route repair times the routed wires with sign-off's own extraction of them.
$(BUILD)/route_parasitics/parasitics/SS.spef: $(BUILD)/stamps/droute.hash $(BUILD)/9_route.odb
	signoff run signoff/cft.toml --only parasitics -D routed=$(BUILD)/9_route.odb --out $(BUILD)/route_parasitics \
	  > $(BUILD)/logs/route_parasitics.log 2>&1 || { tail -20 $(BUILD)/logs/route_parasitics.log; exit 1; }
	test -s $@

$(BUILD)/stamps/eco.hash: FORCE $(BUILD)/9_route.odb
	$(call stage_hash,$(BUILD)/stamps/droute.hash flow/eco.tcl flow/repair_hold.tcl $(FLOW_COMMON) $(SDC),post-route repair)
$(BUILD)/10_eco_placed.odb: $(BUILD)/stamps/eco.hash $(BUILD)/route_parasitics/parasitics/SS.spef
	$(call run_stage,eco,ECO_PARASITICS=$(BUILD)/route_parasitics/parasitics $(OPENROAD) flow/eco.tcl)

# The repair's route. A route that stops on a pin without access (DRT-1231) lists the pin and is
# run again in a new session, at most six times in all: B0's route stopped on three pins in turn.
eco_route = { rm -f $(1).retry; routed=1; for attempt in 1 2 3 4 5 6; do \
  if BUILD=$(3) ECO_PLACED=$(1) ECO_OUTPUT=$(2) $(OPENROAD) flow/eco_route.tcl; then routed=0; break; fi; \
  test -f $(1).retry || break; done; test $$routed = 0; }

$(BUILD)/stamps/eco_route.hash: FORCE $(BUILD)/10_eco_placed.odb
	$(call stage_hash,$(BUILD)/stamps/eco.hash flow/eco_route.tcl flow/load.tcl,detailed route)
$(BUILD)/10_eco.odb: $(BUILD)/stamps/eco_route.hash
	$(call run_stage,eco_route,$(call eco_route,$(BUILD)/10_eco_placed.odb,$@,$(BUILD)))

$(BUILD)/stamps/finish.hash: FORCE $(BUILD)/10_eco.odb
	$(call stage_hash,$(BUILD)/stamps/eco_route.hash flow/finish.tcl $(FLOW_COMMON),detailed route)
$(BUILD)/final.odb: $(BUILD)/stamps/finish.hash
	$(call run_stage,finish,$(OPENROAD) flow/finish.tcl)

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/4_gpl.odb
stitch: $(BUILD)/5_stitch.odb
dplace: $(BUILD)/6_dpl.odb
cts: $(BUILD)/7_cts.odb
grt: $(BUILD)/8_grt.odb
droute: $(BUILD)/9_route.odb
eco: $(BUILD)/10_eco.odb
finish: $(BUILD)/final.odb

# static drop estimate on the placed design
$(BUILD)/reports/ir_summary.txt: $(BUILD)/6_dpl.odb flow/ir.tcl flow/settings.tcl
	$(call run_stage,ir,$(OPENROAD) flow/ir.tcl)
ir: $(BUILD)/reports/ir_summary.txt

FORCE:

# CI: the flow through detailed placement, whose stages stop on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply pin, then sign-off's
# lock, design, bench, coverage and mutant checks with its placement check on the legalized
# database (which measures the outline for the goals), the floorplan check, the early sign-off
# run and the four-state reset simulation, each own check with its failing case
ci: ci-flow signoff-ci check-floorplan check-floorplan-case early reset-x reset-x-case
ci-flow: dplace

signoff-ci: $(BUILD)/6_dpl.odb
	signoff run signoff/cft.toml --only lock,design,bench,coverage,mutants,placement,goals -D routed=$(BUILD)/6_dpl.odb \
	  -j $(THREADS) --out build/signoff/ci

CHECK_DB ?= $(BUILD)/6_dpl.odb
check-floorplan: $(CHECK_DB)
	FLOORPLAN_DB=$(BUILD)/1_floorplan.odb DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# the floorplan check must fail on a floorplan with an ingress pin on the east edge
check-floorplan-case: $(BUILD)/1_floorplan.odb
	mkdir -p $(BUILD)/cases
	DB=$(BUILD)/1_floorplan.odb BAD_DB=$(BUILD)/cases/ingress_pin_on_east_edge.odb \
	  $(OPENROAD) tests/cases/ingress_pin_on_east_edge.tcl > $(BUILD)/cases/ingress_pin_on_east_edge.log 2>&1
	if FLOORPLAN_DB=$(BUILD)/1_floorplan.odb DB=$(BUILD)/cases/ingress_pin_on_east_edge.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/cases/check.log 2>&1; then \
	  echo "floorplan check passed a floorplan with an ingress pin on the east edge"; exit 1; fi
	grep "FAIL: ingress pins west" $(BUILD)/cases/check.log

EARLY_DB ?= $(BUILD)/4_gpl.odb
early: $(EARLY_DB)
	signoff run signoff/cft.toml --early $(EARLY_DB)

include flow/views.mk
include flow/b0.mk
include tb/sims.mk
include scripts/targets.mk

# Everything from a clean checkout: A0's flow to GDS and the hand-off views, its full sign-off run
# and the project's own checks of what sign-off does not measure, and the same for B0, whose ECO
# starts from A0's final database. Once that database is written, B0's chain runs beside A0's
# views and sign-off run, and A0's own checks start once that run has extracted the parasitics.
# B0's sign-off run starts once B0's GDS is written, beside B0's views. The threads of the parts
# that run side by side add up to at most 15. Every part runs, and the target fails if any of them
# failed. SIGNOFF_ARGS=--release applies the release bars to both runs.
SIGNOFF_ARGS ?=
SIGNOFF_THREADS ?= 5
B0_SIGNOFF_THREADS ?= 6
VIEW_THREADS ?= 2

# waits until the sign-off log $(1) lists the parasitics check, and fails if the run $(2) ends first
wait_for_parasitics = until grep -qE '^[A-Z/]+ +parasitics ' $(1); do \
  kill -0 $(2) 2>/dev/null || grep -qE '^[A-Z/]+ +parasitics ' $(1) || { echo "no parasitics in $(1)"; exit 1; }; \
  sleep 20; done

signoff: $(BUILD)/final.odb
	mkdir -p $(LOG_FOLDER) $(B0)/logs
	rm -f $(LOG_FOLDER)/signoff.log $(LOG_FOLDER)/checks.log $(B0)/logs/release.log
	status=0; \
	$(MAKE) --no-print-directory b0-signoff > $(B0)/logs/release.log 2>&1 & b0=$$!; \
	{ $(MAKE) --no-print-directory gds views THREADS=$(VIEW_THREADS) && \
	  signoff run signoff/cft.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS); } > $(LOG_FOLDER)/signoff.log 2>&1 & a0=$$!; \
	( $(call wait_for_parasitics,$(LOG_FOLDER)/signoff.log,$$a0) && $(MAKE) --no-print-directory a0-checks ) \
	  > $(LOG_FOLDER)/checks.log 2>&1 & checks=$$!; \
	wait $$a0 || status=1; wait $$checks || status=1; wait $$b0 || status=1; \
	tail -3 $(LOG_FOLDER)/checks.log; \
	grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $(LOG_FOLDER)/signoff.log || status=1; \
	grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|b0-)' $(B0)/logs/release.log || status=1; \
	exit $$status

.PHONY: a0-checks
a0-checks:
	status=0; \
	for target in a0-identity scan-shift reset-x check-targets clock-report clock-net-slew; do \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "a0-checks: $$target failed"; }; \
	done; \
	test $$status = 0 && echo "a0-checks: all passed"; exit $$status

ifneq ($(wildcard tb/bench.mk),)
include tb/bench.mk
endif
ifneq ($(wildcard protocol/model.mk),)
include protocol/model.mk
endif

# layout picture for the README, of the final database unless PICTURE_DB names another
PICTURE_DB ?= $(BUILD)/final.odb
PICTURE ?= runs/cft_routed.png
picture: $(PICTURE_DB)
	DB=$(PICTURE_DB) RECTS=$(BUILD)/reports/layout.rects $(OPENROAD) scripts/layout_rects.tcl > $(BUILD)/logs/picture.log 2>&1
	RECTS=$(BUILD)/reports/layout.rects PNG=$(PICTURE) python3 scripts/layout_picture.py
