VIEW_DB ?= $(BUILD)/final.odb
VIEW_FOLDER ?= $(BUILD)/views
GDS_FILE ?= $(BUILD)/final.gds
VIEW_CORNERS := SS TT FF
# the constraints the views are written under; B0 names its own here and leaves SDC, which A0's
# stage hashes read, as it is
VIEW_SDC ?= $(SDC)
VIEW_INPUTS := flow/views.tcl flow/settings.tcl flow/load.tcl flow/rc.tcl flow/read_constraints.tcl $(VIEW_SDC)
PYTHON_EXE ?= python3

.PHONY: gds views

# as in the flow's stages, the views are written again when their sources' content changes, and a
# fresh checkout of the same sources reuses them
$(VIEW_FOLDER)/stamps/views.hash: FORCE
	$(call stage_hash,$(VIEW_INPUTS),views)
$(VIEW_FOLDER)/stamps/gds.hash: FORCE
	$(call stage_hash,scripts/gds_merge.py flow/settings.tcl,views)

# layout, netlists, abstract and constraints
$(VIEW_FOLDER)/cft.def $(VIEW_FOLDER)/cft.v $(VIEW_FOLDER)/cft_power.v $(VIEW_FOLDER)/cft.lef $(VIEW_FOLDER)/cft_func.sdc &: $(VIEW_DB) $(VIEW_FOLDER)/stamps/views.hash
	$(call run_stage,views,DB=$(VIEW_DB) VIEWS=$(VIEW_FOLDER) $(OPENROAD) flow/views.tcl)

# timing model and parasitics, one corner per session
$(VIEW_FOLDER)/cft_%.lib $(VIEW_FOLDER)/cft_%.spef: $(VIEW_DB) $(VIEW_FOLDER)/stamps/views.hash
	$(call run_stage,views_$*,DB=$(VIEW_DB) VIEWS=$(VIEW_FOLDER) CORNER=$* $(OPENROAD) flow/views.tcl)

$(VIEW_FOLDER)/cft_shift.sdc: $(VIEW_DB) $(VIEW_FOLDER)/stamps/views.hash
	$(call run_stage,views_shift,DB=$(VIEW_DB) VIEWS=$(VIEW_FOLDER) VIEW_MODE=shift $(OPENROAD) flow/views.tcl)

views: $(addprefix $(VIEW_FOLDER)/,cft.v cft_power.v cft.lef cft_func.sdc cft_shift.sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_FOLDER)/cft_$(corner).lib $(VIEW_FOLDER)/cft_$(corner).spef)

# The stream takes the technology's, cells' and macros' LEF and the cells' GDS of every flavor in
# the settings. The platform has no GDS for the fake macros, so they stay empty.
flow_setting = $(shell echo 'source flow/settings.tcl; puts [set $(1)]' | tclsh)
$(GDS_FILE): $(VIEW_FOLDER)/cft.def $(VIEW_FOLDER)/stamps/gds.hash
	$(call run_stage,gds,$(PYTHON_EXE) scripts/gds_merge.py --def $< --top cft \
	  --technology $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(call flow_setting,tech_lef) $(call flow_setting,cell_lefs) $(call flow_setting,macro_lefs) \
	  --gds $(foreach flavor,$(call flow_setting,flavors),$(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  --allow-empty 'fake.*' --out $@)

gds: $(GDS_FILE)

# The pin table of the integration notes, written from the final database.
PIN_ORDER_DB ?= $(BUILD)/final.odb
.PHONY: pin-order
pin-order: $(PIN_ORDER_DB)
	DB=$(PIN_ORDER_DB) CSV=doc/pin_order.csv $(OPENROAD) scripts/pin_order.tcl > $(LOG_FOLDER)/pin_order.log 2>&1 \
	  || { tail -20 $(LOG_FOLDER)/pin_order.log; exit 1; }
