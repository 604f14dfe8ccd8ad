# B0: the hold and transition rules of the second revision, applied by an ECO on A0's final
# database. A0's flow and sources are not changed by it.
B0 := build/cft_b0
B0_SDC := constraints/cft_b0_func.sdc constraints/cft_b0_shift.sdc

.PHONY: b0 b0-views b0-targets b0-signoff b0-clock-net-slew

$(B0)/a0_parasitics/parasitics/SS.spef: $(BUILD)/final.odb
	mkdir -p $(B0)/logs
	signoff run signoff/cft.toml --only parasitics -D routed=$(BUILD)/final.odb --out $(B0)/a0_parasitics \
	  > $(B0)/logs/a0_parasitics.log 2>&1 || { tail -20 $(B0)/logs/a0_parasitics.log; exit 1; }
	test -s $@

# The repair runs in three rounds. Each later round repairs again on sign-off's extraction of the
# round before's routed database: a route moves the wires of nets beside the ones it changed. In a
# single round sign-off read 12 signal pins on 7 such nets 7 to 14 ps above their figure on A0's
# extraction, as their capacitance rose by 12 to 20%; after a second round, which changed 115
# nets, it read 3 pins at 75.1 to 75.8 ps (runs/b0_eco.rst). The last round's routed database is
# the one that the finish stage reads, 10_eco.odb as in A0.
B0_ECO_INPUTS := flow/eco_b0.tcl flow/eco.tcl flow/repair_hold.tcl flow/settings.tcl $(B0_SDC) $(SDC)
b0_repair = BUILD=$(B0) ECO_REVISION=B0 ECO_FROZEN_CLOCKS=1 ECO_INPUT=$(1) ECO_PLACED=$(2) \
  CONSTRAINTS=constraints/cft_b0_func.sdc ECO_PARASITICS=$(3) $(OPENROAD) flow/eco_b0.tcl

# the rounds rerun when their sources' content changes, not their dates
$(B0)/stamps/eco.hash: FORCE
	$(call stage_hash,$(B0_ECO_INPUTS) $(FLOW_COMMON),post-route repair)
$(B0)/stamps/eco_route.hash: FORCE
	$(call stage_hash,flow/eco_route.tcl flow/load.tcl,detailed route)
$(B0)/stamps/finish.hash: FORCE
	$(call stage_hash,flow/finish.tcl $(FLOW_COMMON),detailed route)

$(B0)/lib:
	mkdir -p $(B0)/reports $(B0)/logs
	ln -sfn $(realpath $(BUILD)/lib) $@

# round $(1): the repair of database $(2) with the parasitics in folder $(3), routed into $(4)
define b0_round
$(B0)/10_eco$(1)_placed.odb $(4): private LOG_FOLDER := $(B0)/logs
$(B0)/10_eco$(1)_placed.odb: $(2) $(3)/SS.spef $(B0)/stamps/eco.hash | $(B0)/lib
	$$(call run_stage,eco$(1),$$(call b0_repair,$(2),$$@,$(3)))
$(4): $(B0)/10_eco$(1)_placed.odb $(B0)/stamps/eco_route.hash
	$$(call run_stage,eco$(1)_route,$$(call eco_route,$$<,$$@,$(B0)))
endef
$(eval $(call b0_round,1,$(BUILD)/final.odb,$(B0)/a0_parasitics/parasitics,$(B0)/10_eco1.odb))
$(eval $(call b0_round,2,$(B0)/10_eco1.odb,$(B0)/eco1_parasitics/parasitics,$(B0)/10_eco2.odb))
$(eval $(call b0_round,3,$(B0)/10_eco2.odb,$(B0)/eco2_parasitics/parasitics,$(B0)/10_eco.odb))

$(B0)/eco%_parasitics/parasitics/SS.spef: $(B0)/10_eco%.odb
	signoff run signoff/cft.toml --only parasitics -D routed=$< --out $(B0)/eco$*_parasitics \
	  > $(B0)/logs/eco$*_parasitics.log 2>&1 || { tail -20 $(B0)/logs/eco$*_parasitics.log; exit 1; }
	test -s $@

$(B0)/final.odb: $(B0)/10_eco.odb $(B0)/stamps/finish.hash
	$(MAKE) --no-print-directory b0-stage STAGE=finish LOG_FOLDER=$(B0)/logs COMMAND="BUILD=$(B0) $(OPENROAD) flow/finish.tcl"

.PHONY: b0-stage
b0-stage:
	$(call run_stage,$(STAGE),$(COMMAND))

b0: $(B0)/final.odb

b0-views: $(B0)/final.odb
	CONSTRAINTS=constraints/cft_b0_func.sdc $(MAKE) --no-print-directory gds views VIEW_DB=$(B0)/final.odb VIEW_FOLDER=$(B0)/views GDS_FILE=$(B0)/final.gds \
	  LOG_FOLDER=$(B0)/logs VIEW_SDC="$(B0_SDC)"

# the targets that sign-off does not measure, the hold-buffer share among them, on B0's database;
# check-targets-case shows the same script failing on added hold buffers
b0-targets: $(B0)/final.odb
	$(MAKE) --no-print-directory check-targets TARGETS_DB=$(B0)/final.odb TARGETS_FOLDER=$(B0)/targets

# the clock-network transition check on B0's database and sign-off's parasitics of it
b0-clock-net-slew: $(B0)/final.odb
	CONSTRAINTS=constraints/cft_b0_func.sdc $(MAKE) --no-print-directory clock-net-slew CLOCK_NET_DB=$(B0)/final.odb \
	  CLOCK_NET_SPEF=build/signoff/cft_b0/parasitics TARGETS_FOLDER=$(B0)/targets

b0-signoff: b0-views
	status=0; \
	signoff run signoff/cft_b0.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory b0-targets || status=1; \
	$(MAKE) --no-print-directory b0-clock-net-slew || status=1; \
	exit $$status
