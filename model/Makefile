# Reference model tests and Murphi model checks

BUILD ?= ../build/model/murphi
RUMUR ?= rumur
CC = gcc
THREADS = 4
TIME_LIMIT = 300

MODELS = handshake pipeline_tag pipeline_data pipeline_map pipeline_map_firmware pipeline_map_progress \
         pipeline_map_reserve pipeline_map_reserve_reads
MAP_VARIANTS = pipeline_map_firmware pipeline_map_progress pipeline_map_reserve pipeline_map_reserve_reads

.PHONY: all model test buffer-bound model-counterexamples clean

all: test model

test:
	python3 run_tests.py

model: buffer-bound $(MODELS:%=check-%)

buffer-bound:
	python3 buffer_bound.py
	python3 buffer_bound.py --lanes 4

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: murphi/%.m | $(BUILD)
	cp $< $@

# the map path with firmware commands, on two rows and one general entry
$(BUILD)/pipeline_map_firmware.m: murphi/pipeline_map.m | $(BUILD)
	sed -e 's/^  ROWS: 3;/  ROWS: 2;/' -e 's/^  GENERAL: 2;/  GENERAL: 1;/' \
	    -e 's/^  COMMANDS: false;/  COMMANDS: true;/' $< > $@
	grep -q '^  ROWS: 2;' $@
	grep -q '^  GENERAL: 1;' $@
	grep -q '^  COMMANDS: true;' $@

# the same with one version, since completion does not depend on the entries, checking that firmware commands and
# the buffer always complete
$(BUILD)/pipeline_map_progress.m: $(BUILD)/pipeline_map_firmware.m | $(BUILD)
	sed -e 's/^  VERSIONS: 2;/  VERSIONS: 1;/' -e 's/^  PROGRESS: false;/  PROGRESS: true;/' $< > $@
	grep -q '^  VERSIONS: 1;' $@
	grep -q '^  PROGRESS: true;' $@

# the four-lane accept stage, which holds a general entry for every command, with firmware commands on three rows
# and two general entries, and the same without firmware commands for the counterexample of its rule
$(BUILD)/pipeline_map_reserve.m: murphi/pipeline_map.m | $(BUILD)
	sed -e 's/^  COMMANDS: false;/  COMMANDS: true;/' -e 's/^  RESERVE: false;/  RESERVE: true;/' $< > $@
	grep -q '^  COMMANDS: true;' $@
	grep -q '^  RESERVE: true;' $@

$(BUILD)/pipeline_map_reserve_reads.m: murphi/pipeline_map.m | $(BUILD)
	sed -e 's/^  RESERVE: false;/  RESERVE: true;/' $< > $@
	grep -q '^  RESERVE: true;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only with a zero exit, the verifier's own "No error found" and no time-out.
check-%: $(BUILD)/%.verifier
	@rm -f $(BUILD)/$*.log
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.out 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: FAILED, time-out after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.out; then \
	  grep -A 3 'following is the error' $(BUILD)/$*.out; echo "$*: FAILED (exit $$status), see $(BUILD)/$*.out"; exit 1; fi; \
	mv $(BUILD)/$*.out $(BUILD)/$*.log; \
	echo "$*: passed, $$(grep 'states,' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//;s/\.$$//'), $$seconds s wall"

# Every RULE_ constant switched off in turn must give a counterexample, the buffer bound must fail when DRD may
# read in cycles of both parities, and at LANES = 4 with ten general entries or without the reservation. The
# firmware rules are switched off only in the model that has firmware commands, and the reservation only in the
# model that has the accept stage.
model-counterexamples: $(BUILD)/handshake.m $(BUILD)/pipeline_tag.m $(BUILD)/pipeline_data.m $(BUILD)/pipeline_map.m \
                       $(BUILD)/pipeline_map_firmware.m $(BUILD)/pipeline_map_reserve_reads.m
	@mkdir -p $(BUILD)/counterexamples
	@failed=0; \
	if bound=$$(python3 buffer_bound.py --any-parity); then \
	  echo "buffer_bound with both parities: FAILED, $$bound"; failed=1; \
	else echo "buffer_bound with both parities: $${bound#buffer_bound: FAILED, }"; fi; \
	for options in "--general 10" "--no-reservation"; do \
	  if bound=$$(python3 buffer_bound.py --lanes 4 $$options); then \
	    echo "buffer_bound --lanes 4 $$options: FAILED, $$bound"; failed=1; \
	  else echo "buffer_bound --lanes 4 $$options: $$(echo "$$bound" | head -n 1 | sed 's/^.*FAILED, //')"; fi; \
	done; \
	for model in handshake pipeline_tag pipeline_data pipeline_map pipeline_map_firmware pipeline_map_reserve_reads; do \
	  rules=$$(sed -n 's/^  \(RULE_[A-Z_]*\): true;.*/\1/p' $(BUILD)/$$model.m); \
	  [ "$$model" = pipeline_map ] && rules=$$(echo $$rules | tr ' ' '\n' | grep -v '^RULE_FIRMWARE_'); \
	  [ "$$model" = pipeline_map ] || [ "$$model" = pipeline_map_firmware ] && \
	    rules=$$(echo $$rules | tr ' ' '\n' | grep -v '^RULE_RESERVE_'); \
	  [ "$$model" = pipeline_map_reserve_reads ] && rules=$$(echo $$rules | tr ' ' '\n' | grep '^RULE_RESERVE_'); \
	  [ -n "$$rules" ] || { echo "$$model: no rules found"; failed=1; }; \
	  for rule in $$rules; do \
	    variant=$(BUILD)/counterexamples/$$model-$$rule; \
	    sed "s/^  $$rule: true;/  $$rule: false;/" $(BUILD)/$$model.m > $$variant.m; \
	    $(RUMUR) --quiet --threads $(THREADS) --output $$variant.c $$variant.m && \
	    $(CC) -O2 -mcx16 -o $$variant $$variant.c -lpthread || { echo "$$model $$rule: build failed"; failed=1; continue; }; \
	    timeout $(TIME_LIMIT) $$variant > $$variant.log 2>&1; \
	    if grep -q 'error(s) found' $$variant.log; then \
	      echo "$$model $$rule off: $$(grep -A 2 'following is the error' $$variant.log | tail -n 1 | sed 's/^[[:space:]]*//;s/^.*: //'), $$(grep -c '^Rule' $$variant.log) steps"; \
	    else \
	      echo "$$model $$rule off: FAILED, no counterexample"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)

.SECONDARY:
