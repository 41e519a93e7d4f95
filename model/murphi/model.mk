# Murphi models: bank context pipeline and ring handshakes

model_default_goal := $(.DEFAULT_GOAL)

MODEL_NAMES := bank_pipeline ring_handshake
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model model-variants model-tools

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'No error found|error\(s\) found|states, [0-9]+ rules fired in' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*/  /'; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: stopped after $(MODEL_TIMEOUT) s" >&2; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: FAILED, trace in $(MODEL_BUILD)/$$name.log" >&2; exit 1; \
	  fi; \
	done

# Each setting that breaks a rule must still fail, which shows that the
# checks can fire.
model-variants: | model-tools
	@echo "model ring_handshake variants"
	@sh model/murphi/variants.sh $(MODEL_BUILD)/variants

model-tools:
	@dpkg-query -W -f='$${Status}\n' rumur 2>/dev/null | grep -q 'install ok installed' || \
	  { echo "make model: the Debian package rumur is not installed (apt-get install rumur)" >&2; exit 1; }
	@command -v gcc >/dev/null || { echo "make model: gcc not found" >&2; exit 1; }

# Deadlock detection stays at its default, so a state whose every rule
# leads back to itself is an error.
$(MODEL_BUILD)/%.c: model/murphi/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

.DEFAULT_GOAL := $(model_default_goal)
