# MODEL CHECKING

# slice_messages_three_lines is slice_messages.m with THREE_LINES set, and
# bank_pipeline_rtl_hold is bank_pipeline.m with RTL_SET_HOLD set.
MODEL_RUNS := slice_messages slice_messages_three_lines bank_pipeline bank_pipeline_rtl_hold
MODEL_WORK ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

# BROKEN VARIANTS
# MODEL_BROKEN=VICTIM_CHECK (or another BROKEN_ name without its prefix) sets
# that constant in every model that has it. Each such run must fail, and with
# the message given here, or the variant has not shown what it was written for.
MODEL_BROKEN ?=
MODEL_VARIANTS := VICTIM_CHECK UPDATE_ENTRY WAITER_CHECK SET_HOLD WRITE_SLOT REPLAY_ORDER REPLAY_SLOT \
                  FILL_HOLD HOLD_PLACE HOLD_CREDITS FILL_PLACE REPLAY_DEPTH
MODEL_FAILS_VICTIM_CHECK := answered MISS while the slice held a dirty copy
MODEL_FAILS_UPDATE_ENTRY := answered MISS while the slice held a dirty copy
MODEL_FAILS_WAITER_CHECK := answered MISS while the slice held a dirty copy
MODEL_FAILS_SET_HOLD := same-set read before the older tag write landed
MODEL_FAILS_WRITE_SLOT := read and tag write on the SRAM port in one cycle
MODEL_FAILS_REPLAY_ORDER := younger operation read its set ahead of a replay
MODEL_FAILS_REPLAY_SLOT := younger operation read its set ahead of a replay
MODEL_FAILS_FILL_HOLD := fill state write in the bank while its fill write is held
MODEL_FAILS_HOLD_PLACE := channel queue overflow
MODEL_FAILS_HOLD_CREDITS := channel queue and hold register over the queue depth
MODEL_FAILS_FILL_PLACE := channel queue overflow
MODEL_FAILS_REPLAY_DEPTH := replay slots overflow

.PHONY: model model-broken

model:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler (cc) found"; exit 1; }
	@mkdir -p $(MODEL_WORK)
	@status=0; ran=0; \
	expected='$(MODEL_FAILS_$(MODEL_BROKEN))'; \
	if [ -n '$(MODEL_BROKEN)' ] && [ -z "$$expected" ]; then echo "model: no variant BROKEN_$(MODEL_BROKEN)"; exit 1; fi; \
	for name in $(MODEL_RUNS); do \
	  size=''; \
	  case $$name in \
	    *_three_lines) source=model/murphi/$${name%_three_lines}.m; size='s/^\( *THREE_LINES :\) false;/\1 true;/' ;; \
	    *_rtl_hold) source=model/murphi/$${name%_rtl_hold}.m; size='s/^\( *RTL_SET_HOLD :\) false;/\1 true;/' ;; \
	    *) source=model/murphi/$$name.m ;; \
	  esac; \
	  run=$$name; \
	  if [ -n '$(MODEL_BROKEN)' ]; then \
	    grep -q '^ *BROKEN_$(MODEL_BROKEN) :' $$source || continue; \
	    run=$${name}_$(MODEL_BROKEN); \
	  fi; \
	  ran=1; \
	  copy=$(MODEL_WORK)/$$run.m; \
	  log=$(MODEL_WORK)/$$run.log; \
	  sed -e "$$size" -e 's/^\( *BROKEN_$(MODEL_BROKEN) :\) false;/\1 true;/' $$source > $$copy; \
	  rumur --colour off --pack-state off --threads $(MODEL_THREADS) $$copy -o $(MODEL_WORK)/$$run.c || { echo "model: $$run: rumur failed"; status=1; continue; }; \
	  cc -O2 -mcx16 -o $(MODEL_WORK)/$$run $(MODEL_WORK)/$$run.c -lpthread || { echo "model: $$run: C compile failed"; status=1; continue; }; \
	  timeout $(MODEL_SECONDS) $(MODEL_WORK)/$$run > $$log 2>&1; \
	  code=$$?; \
	  awk -f model/murphi/trace.awk $$log > $(MODEL_WORK)/$$run.trace; \
	  if [ $$code -eq 124 ]; then \
	    echo "model: $$run: FAIL, no result within $(MODEL_SECONDS) s"; status=1; \
	  elif [ -n '$(MODEL_BROKEN)' ]; then \
	    if ! grep -q "No error found" $$log && grep -qF "$$expected" $$log; then \
	      echo "model: $$run: fails as it must, $$(grep -F "$$expected" $$log | head -1 | sed -e 's/^[[:space:]]*//' -e 's/: [^ ]*[.]m:[0-9.-]*:/:/'), $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$log)"; \
	    else \
	      echo "model: $$run: FAIL, the variant did not report \"$$expected\", see $$log"; status=1; \
	    fi; \
	  elif [ $$code -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "model: $$run: FAIL, see $(MODEL_WORK)/$$run.trace"; \
	    grep 'not hit' $$log; \
	    sed -n '1,3p' $(MODEL_WORK)/$$run.trace; status=1; \
	  else \
	    echo "model: $$run: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$log)"; \
	  fi; \
	done; \
	if [ $$ran -eq 0 ]; then echo "model: no model in MODEL_RUNS has BROKEN_$(MODEL_BROKEN)"; status=1; fi; \
	exit $$status

# Every variant in turn, each in the models that have it
model-broken:
	@status=0; \
	for variant in $(MODEL_VARIANTS); do \
	  $(MAKE) --no-print-directory model MODEL_BROKEN=$$variant || status=1; \
	done; \
	exit $$status
