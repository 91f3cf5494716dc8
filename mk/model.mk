# MODEL CHECKING

# slice_messages_three_lines is slice_messages.m with THREE_LINES set, and
# bank_pipeline_rtl_hold is bank_pipeline.m with RTL_SET_HOLD set.
MODEL_RUNS := slice_messages slice_messages_three_lines bank_pipeline bank_pipeline_rtl_hold
MODEL_WORK ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
# MODEL_BROKEN=VICTIM_CHECK (or another BROKEN_ name without its prefix)
# checks the broken variant instead, which must fail.
MODEL_BROKEN ?=

.PHONY: model

model:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler (cc) found"; exit 1; }
	@mkdir -p $(MODEL_WORK)
	@status=0; \
	for name in $(MODEL_RUNS); do \
	  size=''; \
	  case $$name in \
	    *_three_lines) source=model/murphi/$${name%_three_lines}.m; size='s/^\( *THREE_LINES :\) false;/\1 true;/' ;; \
	    *_rtl_hold) source=model/murphi/$${name%_rtl_hold}.m; size='s/^\( *RTL_SET_HOLD :\) false;/\1 true;/' ;; \
	    *) source=model/murphi/$$name.m ;; \
	  esac; \
	  copy=$(MODEL_WORK)/$$name.m; \
	  sed -e "$$size" -e 's/^\( *BROKEN_$(MODEL_BROKEN) :\) false;/\1 true;/' $$source > $$copy; \
	  rumur --colour off --pack-state off --threads $(MODEL_THREADS) $$copy -o $(MODEL_WORK)/$$name.c || { echo "model: $$name: rumur failed"; status=1; continue; }; \
	  cc -O2 -mcx16 -o $(MODEL_WORK)/$$name $(MODEL_WORK)/$$name.c -lpthread || { echo "model: $$name: C compile failed"; status=1; continue; }; \
	  timeout $(MODEL_SECONDS) $(MODEL_WORK)/$$name > $(MODEL_WORK)/$$name.log 2>&1; \
	  code=$$?; \
	  awk -f model/murphi/trace.awk $(MODEL_WORK)/$$name.log > $(MODEL_WORK)/$$name.trace; \
	  if [ $$code -eq 124 ]; then \
	    echo "model: $$name: FAIL, no result within $(MODEL_SECONDS) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q "No error found" $(MODEL_WORK)/$$name.log; then \
	    echo "model: $$name: FAIL, see $(MODEL_WORK)/$$name.trace"; \
	    grep 'not hit' $(MODEL_WORK)/$$name.log; \
	    sed -n '1,3p' $(MODEL_WORK)/$$name.trace; status=1; \
	  else \
	    echo "model: $$name: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_WORK)/$$name.log)"; \
	  fi; \
	done; \
	exit $$status
