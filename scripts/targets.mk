TARGETS_FOLDER := build/targets
TARGETS_THREADS := 2
TARGETS_OPENROAD := THREADS=$(TARGETS_THREADS) openroad -no_splash -exit -threads $(TARGETS_THREADS)

.PHONY: check-targets check-targets-case clock-report clock-net-slew

# the specification's targets that sign-off does not measure
TARGETS_DB ?= $(BUILD)/final.odb
check-targets: $(TARGETS_DB) $(BUILD)/1_floorplan.odb
	mkdir -p $(TARGETS_FOLDER)
	DB=$(TARGETS_DB) FLOORPLAN_DB=$(BUILD)/1_floorplan.odb SUMMARY=$(TARGETS_FOLDER)/targets_summary.txt \
	  $(TARGETS_OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(TARGETS_FOLDER)/check_targets.log

# run-time copies of the kit's typical Liberty, beside the slow and fast copies
$(TARGETS_FOLDER)/lib/.done: $(BUILD)/lib/.done
	mkdir -p $(TARGETS_FOLDER)/lib
	for file in $(BUILD)/lib/asap7sc7p5t_*.lib; do ln -sf $$(realpath $$file) $(TARGETS_FOLDER)/lib/; done
	for file in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) zcat $$file > $(TARGETS_FOLDER)/lib/$$name ;; *) cp $$file $(TARGETS_FOLDER)/lib/$$name ;; esac; \
	done
	touch $@

# clock insertion delay and skew by group at SS, FF and TT
CLOCK_DB ?= $(BUILD)/final.odb
clock-report: $(CLOCK_DB) $(TARGETS_FOLDER)/lib/.done
	mkdir -p $(TARGETS_FOLDER)
	DB=$(CLOCK_DB) TT_LIBRARIES=$(TARGETS_FOLDER)/lib REPORT=$(TARGETS_FOLDER)/clock_report.txt \
	  $(TARGETS_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(TARGETS_FOLDER)/clock_report.log

# Transition on every clock-network pin, tree buffers and gates included, at SS, TT and FF on
# sign-off's parasitics, against the 75 ps for clock nets. Sign-off's clock check reads only the
# registers' and macros' clock pins, and its electrical check holds the other clock-network pins
# to the signal limit, so this check stands in for them.
CLOCK_NET_DB ?= $(BUILD)/final.odb
CLOCK_NET_SPEF ?= build/signoff/cft/parasitics
clock-net-slew: $(CLOCK_NET_DB) $(TARGETS_FOLDER)/lib/.done
	mkdir -p $(TARGETS_FOLDER)
	DB=$(CLOCK_NET_DB) SPEF_FOLDER=$(CLOCK_NET_SPEF) TT_LIBRARIES=$(TARGETS_FOLDER)/lib REPORT=$(TARGETS_FOLDER)/clock_net_slew.txt \
	  $(TARGETS_OPENROAD) scripts/clock_net_slew.tcl 2>&1 | tee $(TARGETS_FOLDER)/clock_net_slew.log

# Each target must fail on a database made wrong for it. A case is the script in tests/cases, the
# database that it spoils and the line that the check must print.
CASE_FOLDER := $(TARGETS_FOLDER)/cases
define target_case
	@echo "== $(1)"
	DB=$(2) BAD_DB=$(CASE_FOLDER)/$(1).odb $(TARGETS_OPENROAD) tests/cases/targets_$(1).tcl > $(CASE_FOLDER)/$(1)_make.log 2>&1
	if DB=$(if $(4),$(BUILD)/6_dpl.odb,$(CASE_FOLDER)/$(1).odb) FLOORPLAN_DB=$(if $(4),$(CASE_FOLDER)/$(1).odb,$(BUILD)/1_floorplan.odb) \
	  SUMMARY=$(CASE_FOLDER)/$(1)_summary.txt $(TARGETS_OPENROAD) scripts/check_targets.tcl > $(CASE_FOLDER)/$(1).log 2>&1; then \
	  echo "target check passed the case $(1)"; exit 1; fi
	grep -E '$(3)' $(CASE_FOLDER)/$(1).log
endef

check-targets-case: $(BUILD)/1_floorplan.odb $(BUILD)/6_dpl.odb
	mkdir -p $(CASE_FOLDER)
	$(call target_case,utilization_above_target,$(BUILD)/1_floorplan.odb,^FAIL  utilization_pct +4[7-9]\.,floorplan)
	$(call target_case,outline_too_wide,$(BUILD)/6_dpl.odb,^FAIL  outline_ratio +1\.2)
	$(call target_case,egress_pin_on_west_edge,$(BUILD)/6_dpl.odb,^FAIL  misplaced_pins +1 of)
	$(call target_case,signal_wire_on_m8,$(BUILD)/6_dpl.odb,^FAIL  nets_above_m7 +1 nets above M7)
	$(call target_case,power_without_m9,$(BUILD)/6_dpl.odb,^FAIL  missing_power_layers +missing VDD M9)
	$(call target_case,slvt_en_masse,$(BUILD)/6_dpl.odb,^FAIL  slvt_share_pct +3[0-9]\.)
	$(call target_case,hold_buffers_added,$(BUILD)/6_dpl.odb,^FAIL  hold_buffer_share_pct )
	grep -E '^FAIL  placed_cells +(9[6-9][0-9]{3}|[1-9][0-9]{5}) ' $(CASE_FOLDER)/hold_buffers_added.log
	$(call target_case,weak_buffers,$(BUILD)/6_dpl.odb,^FAIL  b0_headroom_pct )
	@echo "== clock report without a clock tree"
	if DB=$(BUILD)/6_dpl.odb REPORT=$(CASE_FOLDER)/clock_report.txt $(TARGETS_OPENROAD) scripts/clock_report.tcl \
	  > $(CASE_FOLDER)/clock_report.log 2>&1; then \
	  echo "clock report ran without a clock tree"; exit 1; fi
	grep "FAIL: no clock tree" $(CASE_FOLDER)/clock_report.log

# Extracted against estimated wire capacitance on a routed database, the source of the post-route
# repair's eco_wire_cap_scale. EXTRACTED is sign-off's SS extraction of the same database.
RATIO_DB ?= $(BUILD)/final.odb
EXTRACTED ?= build/signoff/cft/parasitics/SS.spef
.PHONY: wire-cap-ratio
wire-cap-ratio: $(RATIO_DB)
	mkdir -p $(TARGETS_FOLDER)
	DB=$(RATIO_DB) SPEF=$(TARGETS_FOLDER)/estimate_SS.spef $(TARGETS_OPENROAD) scripts/estimate_spef.tcl \
	  > $(TARGETS_FOLDER)/estimate_spef.log 2>&1 || { tail -20 $(TARGETS_FOLDER)/estimate_spef.log; exit 1; }
	python3 scripts/wire_cap_ratio.py $(TARGETS_FOLDER)/estimate_SS.spef $(EXTRACTED) | tee $(TARGETS_FOLDER)/wire_cap_ratio.txt

# A0 has been released, so its databases, netlists, views and GDS must equal release 1.0's, listed
# in runs/a0_release.sha256 (written by a0-release-hashes from a build of the A0 sources of release
# 1.0, unchanged since 723e422). SPEF files are compared without their *DATE line and GDS without
# its time stamps.
A0_RELEASE_FILES = $(sort $(wildcard $(BUILD)/*.odb)) $(BUILD)/synth.v $(sort $(wildcard $(BUILD)/views/cft*)) $(BUILD)/final.gds
.PHONY: a0-identity a0-identity-case a0-release-hashes
a0-identity:
	python3 scripts/release_hashes.py --check runs/a0_release.sha256

a0-release-hashes:
	{ echo "# generated by make a0-release-hashes (scripts/release_hashes.py)"; \
	  python3 scripts/release_hashes.py $(A0_RELEASE_FILES); } > runs/a0_release.sha256

# the identity check must fail on a list with one hash changed
a0-identity-case:
	mkdir -p $(TARGETS_FOLDER)/cases
	sed '0,/^[0-9a-f]/s/^[0-9a-f]/x/' runs/a0_release.sha256 > $(TARGETS_FOLDER)/cases/a0_release_changed.sha256
	if python3 scripts/release_hashes.py --check $(TARGETS_FOLDER)/cases/a0_release_changed.sha256 \
	  > $(TARGETS_FOLDER)/cases/a0_identity.log; then echo "identity check passed a changed hash"; exit 1; fi
	grep -m1 '^DIFFERS' $(TARGETS_FOLDER)/cases/a0_identity.log
