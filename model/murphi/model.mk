MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
RUMUR_FLAGS := --threads 4 --deadlock-detection off --pack-state off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

MODEL_RUNS := dgu_messages dgu_pipeline dgu_pipeline_return
MODEL_FAULTS := dgu_messages_decode_at_sram dgu_messages_enable_before_write dgu_messages_keep_hits \
                dgu_pipeline_decode_at_sram dgu_pipeline_return_skip_credit

MODEL_WIDE_RUNS := dgu_messages_3lanes dgu_pipeline_3lanes dgu_pipeline_return_3lanes
MODEL_WIDE_FAULTS := dgu_messages_3lanes_decode_at_sram
MODEL_WIDE_TIMEOUT := 14400

.PHONY: model model-faults model-three-lanes model-three-lanes-faults

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.fail)

# three lanes, so that a lane can lose to both the bank and the mirror winner; hours, not
# minutes (see README.rst), and not part of make model
model-three-lanes: $(MODEL_WIDE_RUNS:%=$(MODEL_BUILD)/%.wide)

model-three-lanes-faults: $(MODEL_WIDE_FAULTS:%=$(MODEL_BUILD)/%.widefail)

$(MODEL_BUILD)/dgu_messages.m: $(MODEL_SOURCE)/dgu_messages.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/dgu_pipeline.m: $(MODEL_SOURCE)/dgu_pipeline.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# the return side runs with fixed map and no loads, see README.rst
$(MODEL_BUILD)/dgu_pipeline_return.m: $(MODEL_SOURCE)/dgu_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  RETURN_SIDE: false;/  RETURN_SIDE: true;/' \
	    -e 's/^  LOAD_CHOICES: .*;/  LOAD_CHOICES: 0;/' \
	    -e 's/^  MAP_CHOICES: .*;/  MAP_CHOICES: 0;/' \
	    -e 's/^  MIRROR_AT_START: false;/  MIRROR_AT_START: true;/' $< > $@

$(MODEL_BUILD)/dgu_messages_decode_at_sram.m: $(MODEL_SOURCE)/dgu_messages.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  DECODE_AT_SRAM: false;/  DECODE_AT_SRAM: true;/' $< > $@

$(MODEL_BUILD)/dgu_messages_enable_before_write.m: $(MODEL_SOURCE)/dgu_messages.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  ENABLE_BEFORE_WRITE: false;/  ENABLE_BEFORE_WRITE: true;/' $< > $@

$(MODEL_BUILD)/dgu_messages_keep_hits.m: $(MODEL_SOURCE)/dgu_messages.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  KEEP_HITS_ON_APPLY: false;/  KEEP_HITS_ON_APPLY: true;/' $< > $@

$(MODEL_BUILD)/dgu_pipeline_return_skip_credit.m: $(MODEL_BUILD)/dgu_pipeline_return.m
	sed 's/^  SKIP_CREDIT_CHECK: false;/  SKIP_CREDIT_CHECK: true;/' $< > $@

$(MODEL_BUILD)/dgu_pipeline_decode_at_sram.m: $(MODEL_SOURCE)/dgu_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  DECODE_AT_SRAM: false;/  DECODE_AT_SRAM: true;/' $< > $@

$(MODEL_BUILD)/dgu_messages_3lanes.m: $(MODEL_SOURCE)/dgu_messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  LANES: 2;/  LANES: 3;/' -e 's/^  GROUP_CHOICES: 20;/  GROUP_CHOICES: 84;/' $< > $@
	grep -q '^  LANES: 3;' $@ && grep -q '^  GROUP_CHOICES: 84;' $@

# groups of one to three lanes: 4 + 16 + 64 codes, and two choices without lanes
$(MODEL_BUILD)/dgu_pipeline_3lanes.m: $(MODEL_SOURCE)/dgu_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  LANES: 2;/  LANES: 3;/' -e 's/^  GROUP_CHOICES: 22;/  GROUP_CHOICES: 86;/' $< > $@
	grep -q '^  LANES: 3;' $@ && grep -q '^  GROUP_CHOICES: 86;' $@

$(MODEL_BUILD)/dgu_pipeline_return_3lanes.m: $(MODEL_BUILD)/dgu_pipeline_return.m
	sed -e 's/^  LANES: 2;/  LANES: 3;/' -e 's/^  GROUP_CHOICES: 22;/  GROUP_CHOICES: 86;/' $< > $@
	grep -q '^  LANES: 3;' $@ && grep -q '^  GROUP_CHOICES: 86;' $@ && grep -q '^  RETURN_SIDE: true;' $@

$(MODEL_BUILD)/%_3lanes_decode_at_sram.m: $(MODEL_BUILD)/%_3lanes.m
	sed 's/^  DECODE_AT_SRAM: false;/  DECODE_AT_SRAM: true;/' $< > $@
	grep -q '^  DECODE_AT_SRAM: true;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	timeout 300 ./$< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -a "states," $(MODEL_BUILD)/$*.log | tee $@

$(MODEL_BUILD)/%.wide: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_WIDE_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -a "states," $(MODEL_BUILD)/$*.log | tee $@

$(MODEL_BUILD)/%.widefail: $(MODEL_BUILD)/%.bin
	! timeout $(MODEL_WIDE_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1
	grep -a -A2 "error trace for the error" $(MODEL_BUILD)/$*.log | tee $@

# a fault model passes when the checker reports its error
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.bin
	! timeout 300 ./$< > $(MODEL_BUILD)/$*.log 2>&1
	grep -a -A2 "error trace for the error" $(MODEL_BUILD)/$*.log | tee $@
