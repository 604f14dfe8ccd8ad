SIMS_DIR := build/sims
SCAN_DB ?= $(or $(DB),$(BUILD)/final.odb)
SCAN_CELLS := $(SIMS_DIR)/cells/cells.v
SCAN_SHIFT = python3 scripts/scan_shift.py --cells $(SCAN_CELLS) --threads $(THREADS)
RESET_X_BENCH = $(sort $(wildcard tb/macros/*.v)) $(sort $(wildcard tb/cells/*.v)) tb/reset_x/reset_x_tb.sv

.PHONY: scan-shift scan-shift-case reset-x reset-x-case

# Functional models of the standard cells, made from the slow Liberty files at run time. Yosys
# leaves out the clock gates, whose model is the project's own.
$(SCAN_CELLS): $(BUILD)/lib/.done
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "$$(for file in $(BUILD)/lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_SS_nldm_*.lib; \
	  do echo "read_liberty -ignore_miss_func $$file;"; done) write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# chain trace and shift simulation of the stitched database, DB=... to choose another
scan-shift: $(SCAN_DB) $(SCAN_CELLS)
	$(SCAN_SHIFT) --db $(SCAN_DB) --folder $(SIMS_DIR)/scan

# the scan check must fail on a database whose chains 3 and 5 are cross-linked
scan-shift-case: $(SCAN_DB) $(SCAN_CELLS)
	mkdir -p $(SIMS_DIR)/cases
	DB=$(SCAN_DB) BAD_DB=$(SIMS_DIR)/cases/scan_chain_cross_link.odb \
	  $(OPENROAD) tests/cases/scan_chain_cross_link.tcl > $(SIMS_DIR)/cases/scan_chain_cross_link.log 2>&1
	if $(SCAN_SHIFT) --db $(SIMS_DIR)/cases/scan_chain_cross_link.odb --folder $(SIMS_DIR)/cases/scan \
	  > $(SIMS_DIR)/cases/scan_shift.log 2>&1; then \
	  echo "scan check passed cross-linked chains"; exit 1; fi
	grep 'FAIL: chain 3: scan_in\[3\] reaches 0 scan inputs' $(SIMS_DIR)/cases/scan_shift.log
	grep 'SCAN SHIFT FAIL: chain 3,' $(SIMS_DIR)/cases/scan_shift.log

# four-state simulation of the RTL from both resets, in which no control output may be unknown
define reset_x_run
	mkdir -p $(2)
	iverilog -g2012 -o $(2)/reset_x_tb -s reset_x_tb $(1) $(RESET_X_BENCH) > $(2)/build.log 2>&1 \
	  || { cat $(2)/build.log; exit 1; }
	start=$$(date +%s.%N); vvp -n $(2)/reset_x_tb > $(2)/reset_x.log 2>&1; \
	grep -E '^(RESET X|core cycles)' $(2)/reset_x.log || true; \
	printf 'reset-x: %.1f s\n' "$$(echo "$$(date +%s.%N) - $$start" | bc)"
endef

reset-x:
	$(call reset_x_run,$(RTL),$(SIMS_DIR)/reset_x)
	grep -qx 'RESET X PASS' $(SIMS_DIR)/reset_x/reset_x.log && ! grep -q 'RESET X FAIL' $(SIMS_DIR)/reset_x/reset_x.log

# the check must fail on a copy of the RTL whose initial credit count has no reset
RESET_X_CASE := $(SIMS_DIR)/cases/reset_x
reset-x-case:
	rm -rf $(RESET_X_CASE)
	mkdir -p $(RESET_X_CASE)/rtl
	cp $(RTL) $(RESET_X_CASE)/rtl/
	sed -f tests/cases/in_buffer_credit_count_unreset.sed rtl/cft_in_buffer.v > $(RESET_X_CASE)/rtl/cft_in_buffer.v
	if cmp -s rtl/cft_in_buffer.v $(RESET_X_CASE)/rtl/cft_in_buffer.v; then \
	  echo "the case left cft_in_buffer.v unchanged"; exit 1; fi
	$(call reset_x_run,$(addprefix $(RESET_X_CASE)/,$(RTL)),$(RESET_X_CASE))
	if grep -qx 'RESET X PASS' $(RESET_X_CASE)/reset_x.log; then \
	  echo "reset check passed an unreset credit count"; exit 1; fi
	grep 'RESET X FAIL: in_credit is unknown' $(RESET_X_CASE)/reset_x.log
