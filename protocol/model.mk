model_source := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
model_build := build/model
model_names := cft_messages cft_pipeline
model_threads := 2
model_seconds := 300

.PHONY: model
model: $(addprefix $(model_build)/,$(model_names))
	@for name in $(model_names); do \
	  echo "model $$name"; \
	  status=0; \
	  timeout $(model_seconds) $(model_build)/$$name > $(model_build)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name did not finish within $(model_seconds) s"; \
	    exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(model_build)/$$name.log; then \
	    grep -v 'states explored' $(model_build)/$$name.log | tail -n 60 || true; \
	    echo "model $$name failed, see $(model_build)/$$name.log"; \
	    exit 1; \
	  fi; \
	  grep -A 2 'State Space Explored' $(model_build)/$$name.log | tail -n 1; \
	done

# scalarset schedules are off for speed, so row names in a trace may be permuted
$(model_build)/%.c: $(model_source)/%.m
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	mkdir -p $(model_build)
	rumur --threads $(model_threads) --pack-state off --scalarset-schedules off \
	  --value-type int32_t --output $@ $<

$(model_build)/%: $(model_build)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
