# B0: the hold and transition rules of the second revision, applied by an ECO on A0's final
# database. A0's flow and sources are not changed by it.
B0 := build/cft_b0
B0_SDC := constraints/cft_b0_func.sdc constraints/cft_b0_shift.sdc

.PHONY: b0 b0-gds b0-views b0-targets b0-signoff b0-clock-net-slew

$(B0)/a0_parasitics/parasitics/SS.spef: $(BUILD)/final.odb
	mkdir -p $(B0)/logs
	signoff run signoff/cft.toml --only parasitics -j $(THREADS) -D routed=$(BUILD)/final.odb --out $(B0)/a0_parasitics \
	  > $(B0)/logs/a0_parasitics.log 2>&1 || { tail -20 $(B0)/logs/a0_parasitics.log; exit 1; }
	test -s $@

# The repair runs in one round on sign-off's extraction of A0's final database, and its route is
# A0's. The route changes the capacitance of nets beside the ones that it routes, and a few pins
# end over the limit: their drivers are swapped to SLVT cells of the same layout on sign-off's
# extraction of the routed database (runs/b0_eco.rst). The trimmed database is the one that the
# finish stage reads, 10_eco.odb as in A0.
B0_ECO_INPUTS := flow/eco_b0.tcl flow/eco.tcl flow/repair_hold.tcl flow/settings.tcl $(B0_SDC) $(SDC)
b0_repair = BUILD=$(B0) ECO_REVISION=B0 ECO_FROZEN_CLOCKS=1 ECO_INPUT=$(1) ECO_PLACED=$(2) \
  CONSTRAINTS=constraints/cft_b0_func.sdc ECO_PARASITICS=$(3) $(OPENROAD) flow/eco_b0.tcl

# the stages rerun when their sources' content changes, not their dates
$(B0)/stamps/eco.hash: FORCE
	$(call stage_hash,$(B0_ECO_INPUTS) $(FLOW_COMMON),post-route repair)
$(B0)/stamps/eco_route.hash: FORCE
	$(call stage_hash,flow/eco_route.tcl flow/load.tcl,detailed route)
$(B0)/stamps/trim.hash: FORCE
	$(call stage_hash,flow/eco_trim.tcl $(B0_SDC) $(SDC) $(FLOW_COMMON),post-route repair)
$(B0)/stamps/finish.hash: FORCE
	$(call stage_hash,flow/finish.tcl $(FLOW_COMMON),detailed route)

$(B0)/lib:
	mkdir -p $(B0)/reports $(B0)/logs
	ln -sfn $(realpath $(BUILD)/lib) $@

$(B0)/10_eco1_placed.odb $(B0)/10_eco1.odb $(B0)/10_eco.odb: private LOG_FOLDER := $(B0)/logs
$(B0)/10_eco1_placed.odb: $(BUILD)/final.odb $(B0)/a0_parasitics/parasitics/SS.spef $(B0)/stamps/eco.hash | $(B0)/lib
	$(call run_stage,eco1,$(call b0_repair,$(BUILD)/final.odb,$@,$(B0)/a0_parasitics/parasitics))
$(B0)/10_eco1.odb: $(B0)/10_eco1_placed.odb $(B0)/stamps/eco_route.hash
	$(call run_stage,eco1_route,$(call eco_route,$<,$@,$(B0)))

$(B0)/eco1_parasitics/parasitics/SS.spef: $(B0)/10_eco1.odb
	signoff run signoff/cft.toml --only parasitics -j $(THREADS) -D routed=$< --out $(B0)/eco1_parasitics \
	  > $(B0)/logs/eco1_parasitics.log 2>&1 || { tail -20 $(B0)/logs/eco1_parasitics.log; exit 1; }
	test -s $@

$(B0)/10_eco.odb: $(B0)/10_eco1.odb $(B0)/eco1_parasitics/parasitics/SS.spef $(B0)/stamps/trim.hash
	$(call run_stage,trim,BUILD=$(B0) ECO_INPUT=$< ECO_OUTPUT=$@ CONSTRAINTS=constraints/cft_b0_func.sdc \
	  ECO_PARASITICS=$(B0)/eco1_parasitics/parasitics $(OPENROAD) flow/eco_trim.tcl)

$(B0)/final.odb: $(B0)/10_eco.odb $(B0)/stamps/finish.hash
	$(MAKE) --no-print-directory b0-stage STAGE=finish LOG_FOLDER=$(B0)/logs COMMAND="BUILD=$(B0) $(OPENROAD) flow/finish.tcl"

.PHONY: b0-stage
b0-stage:
	$(call run_stage,$(STAGE),$(COMMAND))

b0: $(B0)/final.odb

B0_VIEWS = CONSTRAINTS=constraints/cft_b0_func.sdc $(MAKE) --no-print-directory VIEW_DB=$(B0)/final.odb \
  VIEW_FOLDER=$(B0)/views GDS_FILE=$(B0)/final.gds LOG_FOLDER=$(B0)/logs VIEW_SDC="$(B0_SDC)"
b0-gds: $(B0)/final.odb
	$(B0_VIEWS) gds
b0-views: b0-gds
	$(B0_VIEWS) views

# the targets that sign-off does not measure, the hold-buffer share among them, on B0's database;
# check-targets-case shows the same script failing on added hold buffers
b0-targets: $(B0)/final.odb
	$(MAKE) --no-print-directory check-targets TARGETS_DB=$(B0)/final.odb TARGETS_FOLDER=$(B0)/targets

# the clock-network transition check on B0's database and sign-off's parasitics of it
b0-clock-net-slew: $(B0)/final.odb
	CONSTRAINTS=constraints/cft_b0_func.sdc $(MAKE) --no-print-directory clock-net-slew CLOCK_NET_DB=$(B0)/final.odb \
	  CLOCK_NET_SPEF=build/signoff/cft_b0/parasitics TARGETS_FOLDER=$(B0)/targets

# B0's sign-off run starts once its GDS is written, beside its views; its own checks follow the
# views, and the clock-network check waits for the run's parasitics
b0-signoff: b0-gds
	status=0; \
	signoff run signoff/cft_b0.toml -j $(B0_SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(B0)/logs/signoff.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory b0-views THREADS=$(VIEW_THREADS) || { status=1; echo "b0-views failed"; }; \
	$(MAKE) --no-print-directory b0-targets || { status=1; echo "b0-targets failed"; }; \
	( $(call wait_for_parasitics,$(B0)/logs/signoff.log,$$run) && $(MAKE) --no-print-directory b0-clock-net-slew ) \
	  || { status=1; echo "b0-clock-net-slew failed"; }; \
	wait $$run || status=1; \
	cat $(B0)/logs/signoff.log; \
	exit $$status
